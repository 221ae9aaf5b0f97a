# Repair buffers nets into and over hardened blocks against crosstalk, which no sign-off limit asks for. At the top
# that took 40,000 to 70,000 buffers after global routing and overflowed the routes. The database keeps the setting
# for the later stages.
read_db $::env(RESULTS_DIR)/floorplan.odb
set_signoff_parts -noise_cures 0
write_db $::env(RESULTS_DIR)/floorplan.odb
