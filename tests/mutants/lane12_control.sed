# source: rtl/rfc_lane_wr_buffer.sv
# Pin B of the same mux (the value loaded) has bit 0 stuck at 0, so the length is wrong while valid.
146s/sw_aw_len <= queue_len_q\[send_index_q\];$/sw_aw_len <= queue_len_q[send_index_q] \& 2'b10;/
