# source: rtl/rfc_lane_rd_rebuild.sv
# The index comparison beside it stuck at 0 instead.
253s/= (seen_read != queue_read) || /= 1'b0 || /
