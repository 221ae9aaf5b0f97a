# source: rtl/rfc_lane_rd_unpack.sv
# The same inversion on buffer 1's holding flag, so a buffer can come out of reset busy.
91s/^        holding\[buffer\] <= 1'b0;$/        if (buffer == 0) holding[buffer] <= 1'b0;/
