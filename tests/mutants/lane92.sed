# source: rtl/rfc_lane_wr_encoder.sv
# Pin A of the increment's mux at line 90 is the value kept, set at line 86. Its bit 1 is stuck at 1.
86s/^    beat_next = beat_q;$/    beat_next = {1'b1, beat_q[0]};/
