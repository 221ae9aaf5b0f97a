# source: rtl/rfc_lane_rd_unpack.sv
# rst_n inverted on the write of 7 into buffer 1's age. In the mutated netlist that write then also happens
# while rst_n is high, at lower priority than the start and count writes, where it only stores the 7 that
# the age already holds; the line below renders the part that differs, the age of buffer 1 kept in reset.
92s/^        tile_age\[buffer\] <= 3'd7;$/        if (buffer == 0) tile_age[buffer] <= 3'd7;/
