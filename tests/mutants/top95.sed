# source: rtl/rfc_lane_rd_rebuild.sv
# The lap comparison in the pop detection stuck at 0.
253s/ || (seen_read_lap != queue_read_lap);$/ || 1'b0;/
