# source: rtl/rfc_lane_wr_encoder.sv
# Pin B of the same mux (the incremented count) has bit 1 stuck at 1, so rows are skipped.
90s/^      beat_next = beat_q + 1'b1;$/      beat_next = (beat_q + 1'b1) | 2'b10;/
