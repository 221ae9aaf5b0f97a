# SCAN CONTROLS
# In functional mode scan shift is off. The flow's file below holds test_mode at 0.
set_case_analysis 0 [get_ports scan_en]
set scan_en_held 1

source [file join [file dirname [info script]] rfc_lane.sdc]
