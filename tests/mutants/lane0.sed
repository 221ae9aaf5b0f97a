# source: rtl/rfc_lane_wr_measure.sv
# Pin B bit 0 of the clamped candidate's magnitude xor inverted for column 1, whose sign bit is fields[5].
151s/\^ {MAGNITUDE_BITS{field\[FIELD_BITS-1\]}});$/^ ({MAGNITUDE_BITS{field[FIELD_BITS-1]}} ^ MAGNITUDE_BITS'(candidate == CAND_CLAMPED \&\& column == 1)));/
