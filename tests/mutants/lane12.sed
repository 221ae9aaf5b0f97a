# source: rtl/rfc_lane_wr_buffer.sv
# Pin A of the 'if (send)' mux (the value held) has bit 0 stuck at 0.
147s/^    end$/    end else begin\
      sw_aw_len[0] <= 1'b0;\
    end/
