# ==============================================================================
# report.tcl
# Placed timing at SS, utilization and layout picture
# ==============================================================================

source flow/load.tcl
load_stage 10_detail_place.odb

set block [ord::get_db_block]
estimate_parasitics -placement

# ---------------------------------------------------------------- timing

set timing $reports/timing.rpt
report_worst_slack -max -digits 1 > $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -sort_by_slack -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_violations [regexp -all VIOLATED [sta::redirect_string_end]]
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set cap_violations [regexp -all VIOLATED [sta::redirect_string_end]]

# The flow times scan_en as a free input. Functional mode holds it low, as
# sign-off does, and its worst path is reported apart.
set flow_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set flow_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1 > $reports/timing_func.rpt
report_tns -digits 1 >> $reports/timing_func.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $reports/timing_func.rpt
set func_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set func_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# ---------------------------------------------------------------- area

set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
lassign [l_outline] width height notch_x notch_y
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set l_area [expr {$width * ($height - $core_bottom) - ($width - $notch_x) * ($height - $notch_y)}]

set summary [open $reports/summary.txt w]
puts $summary [format "%-24s %12.1f ps" "WNS, scan_en free" $flow_slack]
puts $summary [format "%-24s %12.1f ps" "TNS, scan_en free" $flow_tns]
puts $summary [format "%-24s %12.1f ps" "WNS, func mode" $func_slack]
puts $summary [format "%-24s %12.1f ps" "TNS, func mode" $func_tns]
puts $summary [format "%-24s %12d" "max slew violations" $slew_violations]
puts $summary [format "%-24s %12d" "max cap violations" $cap_violations]
puts $summary [format "%-24s %12d" "cells" $cells]
puts $summary [format "%-24s %12.1f um2" "cell area" $cell_area]
puts $summary [format "%-24s %12.1f um2" "macro area" $macro_area]
puts $summary [format "%-24s %12.1f um2" "L core area" $l_area]
puts $summary [format "%-24s %12.3f" "utilization" [expr {($cell_area + $macro_area) / $l_area}]]
puts $summary [format "%-24s %12.3f (cap %.2f)" "SLVT share" [expr {double($slvt) / $cells}] $slvt_share_max]
close $summary
puts [exec cat $reports/summary.txt]
puts [exec head -40 $timing]

# ---------------------------------------------------------------- picture

write_def $build/10_detail_place.def
