# source: rtl/rfc_lane_wr_measure.sv
# The same inversion in candidate 4, whose 8-bit fields give widths up to 8 and sums that cross 14 and 30.
151s/\^ {MAGNITUDE_BITS{field\[FIELD_BITS-1\]}});$/^ ({MAGNITUDE_BITS{field[FIELD_BITS-1]}} ^ MAGNITUDE_BITS'(candidate == 4 \&\& column == 1)));/
