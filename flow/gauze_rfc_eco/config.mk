include flow/gauze_rfc/config.mk

# PARTITIONS AND SENSOR
# The top's own layout stays as routed, with the patched rate partition.
export ADDITIONAL_LEFS = views/rfc_tsensor.lef $(BUILD_DIR)/pnr/rfc_lane/rfc_lane.lef $(BUILD_DIR)/pnr/rfc_rate_eco/rfc_rate.lef
export ADDITIONAL_LIBS = views/rfc_tsensor_ss.lib $(BUILD_DIR)/pnr/rfc_lane/rfc_lane_slow.lib \
    $(BUILD_DIR)/pnr/rfc_rate_eco/rfc_rate_slow.lib
