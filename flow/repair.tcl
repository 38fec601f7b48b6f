# ==============================================================================
# repair.tcl
# Electrical and setup repair after placement
# ==============================================================================

source flow/load.tcl
load_stage 8_scan_stitch.odb

estimate_parasitics -placement

# ---------------------------------------------------------------- electrical

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_design_area

# ---------------------------------------------------------------- setup

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

save_stage 9_repair.odb
