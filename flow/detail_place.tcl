# ==============================================================================
# detail_place.tcl
# Legal placement of the repaired netlist
# ==============================================================================

source flow/load.tcl
load_stage 9_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 10_detail_place.odb
