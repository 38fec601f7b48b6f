# ==============================================================================
# eco1.tcl
# ECO 1 cones placed and routed on the released block
# ==============================================================================

# Run as: ECO_EDIT=EDIT.tcl ECO_SPEF=SPEF ECO_OUTPUT=DB openroad -exit eco/eco1.tcl, from the
# project's root. The edit comes from eco/eco1_cones.py; the router runs in
# sessions of eco/eco1_route.py.

source flow/corners.tcl

set eco_input   final.odb
set eco_output  $::env(ECO_OUTPUT)
set eco_reports [file dirname $eco_output]/../reports
set fill_window 4.0
# A held net with a shape this near a router marker is rerouted in the next
# attempt (um): a few M2 and M3 tracks.
set route_marker_margin 0.2
# The router sees the rerouted nets' guides and pins and this much around
# them (um), ten times the cell row height.
set route_region_margin 10.0
# Each attempt's router stops after this many passes. On ECO 1 its markers
# fell from 160 to 1 in six passes, and the one left lay against a held wire,
# which only the next attempt frees; later passes took up to a minute each.
set eco_route_end_iter 16
set eco_hold_margin $hold_margin
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffer_delay 10.0
file mkdir $eco_reports

load_corners $eco_input
set block [ord::get_db_block]
set db [ord::get_db]

# ---------------------------------------------------------------- snapshot

set placed_before {}
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

set terms_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set terms_before [$net getName] [net_terms $net]
    }
}

# The database keeps a netlist name's brackets escaped.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc slack_at {pin side} {
    set value [get_property [get_pins $pin] [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $value]} {
        error "no $side slack at $pin"
    }
    return $value
}

foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
source $::env(ECO_EDIT)

set timing_before {}
foreach sink $eco_sinks {
    lassign $sink register pin
    dict set timing_before $register/$pin [list [slack_at [db_name $register]/$pin max] [slack_at [db_name $register]/$pin min]]
}

global_route -start_incremental

# ---------------------------------------------------------------- leaves

# Each leaf of a new cone is a register's output, an input port or a
# constant. An input port is taken behind its port buffer, so that the port
# keeps its single load.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

set leaf_nets {}
set tie_cells {}
foreach leaf $eco_leaves {
    lassign $leaf key kind name pin
    switch $kind {
        register {
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL"} {
                error "leaf register $name is not in the database"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "leaf register $name has no net on $pin ([[$inst getMaster] getName])"
            }
            set net [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm [db_name $name]]
            if {$bterm eq "NULL"} {
                error "leaf port $name is not in the database"
            }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [output_net [[lindex $loads 0] getInst]]
            }
        }
        constant {
            set master [expr {$name ? [lindex $tie_high 0] : [lindex $tie_low 0]}]
            set tie [odb::dbInst_create $block [$db findMaster $master] eco1_tie_$key]
            set net [odb::dbNet_create $block eco1_tie_net_$key]
            [$tie findITerm [expr {$name ? [lindex $tie_high 1] : [lindex $tie_low 1]}]] connect $net
            lappend tie_cells $tie
        }
    }
    dict set leaf_nets $key $net
}

# ---------------------------------------------------------------- cones

proc edit_net {name} {
    global block leaf_nets
    if {[dict exists $leaf_nets $name]} {
        return [dict get $leaf_nets $name]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

set new_cells $tie_cells
foreach cell $eco_cells {
    lassign $cell name master connections
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $block $master_object $name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        $iterm connect [edit_net $net]
    }
    lappend new_cells $inst
}

# Each changed register input leaves its old net for the new cone.
set old_nets {}
foreach sink $eco_sinks {
    lassign $sink register pin net
    set inst [$block findInst [db_name $register]]
    if {$inst eq "NULL"} {
        error "register $register is not in the database"
    }
    set iterm [$inst findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [edit_net $net]
}

# ---------------------------------------------------------------- dead gates

# The old cones' gates that now drive nothing are removed, back to the first
# gate that still has a load.
proc has_load {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
set queue $old_nets
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[has_load $net]} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
                set live 1
            }
        }
        set type [[$inst getMaster] getType]
        if {$live || $type ne "CORE" || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        lappend queue {*}$inputs
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "[llength $new_cells] cells added, [llength $removed] dead cells removed"
foreach cell $removed {
    puts [format "  removed %-28s %s" {*}$cell]
}
global_connect

# ---------------------------------------------------------------- placement

# The new cells start at the centre of the cells they connect to. Fill goes
# from a window there, and every released cell stays LOCKED, so that only the
# new cells move in legalization.
set x_sum 0.0
set y_sum 0.0
set count 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {[dict exists $placed_before [$owner getName]]} {
                lassign [$owner getLocation] x y
                set x_sum [expr {$x_sum + $x}]
                set y_sum [expr {$y_sum + $y}]
                incr count
            }
        }
    }
}
if {!$count} {
    error "the new cells connect to no released cell"
}
set centre_x [expr {round($x_sum / $count)}]
set centre_y [expr {round($y_sum / $count)}]
puts [format "new cells centred at %.2f %.2f um" [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]

proc remove_fill {x y} {
    global block fill_window fill_removed
    set window [ord::microns_to_dbu $fill_window]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $x - $window && [$box xMin] < $x + $window
            && [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
            lappend fill_removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
}

set fill_removed {}
remove_fill $centre_x $centre_y
puts "[llength $fill_removed] fill cells removed"

foreach inst $new_cells {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[dict exists $placed_before [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {20 10}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name]} {
        $inst setPlacementStatus [lindex [dict get $placed_before $name] 3]
    }
}
check_placement -verbose

# ---------------------------------------------------------------- hold

# A new cone lacks the hold buffers of the old one. Its register input is
# brought to the hold margin by buffers in front of it, where setup allows.
estimate_parasitics -placement
set hold_buffers {}
foreach sink $eco_sinks {
    lassign $sink register pin
    set hold [slack_at [db_name $register]/$pin min]
    set need [expr {$eco_hold_margin - $hold}]
    if {$need <= 0} {
        continue
    }
    set count [expr {int(ceil($need / $hold_buffer_delay))}]
    if {[slack_at [db_name $register]/$pin max] < 2 * $need} {
        error "hold at $register/$pin needs $count buffers, which setup cannot take"
    }
    for {set index 0} {$index < $count} {incr index} {
        set name eco1_hold_[llength $hold_buffers]
        insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins [db_name $register]/$pin] \
            -buffer_name $name -net_name ${name}_net
        lappend hold_buffers $name
    }
    puts [format "hold at %s/%s, %.1f ps: %d buffers" $register $pin $hold $count]
}
if {[llength $hold_buffers]} {
    foreach name $hold_buffers {
        set inst [$block findInst $name]
        lappend new_cells $inst
        remove_fill {*}[$inst getLocation]
    }
    puts "[llength $fill_removed] fill cells removed in all"
    foreach inst [$block getInsts] {
        if {[dict exists $placed_before [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement -max_displacement {20 10}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed_before $name]} {
            $inst setPlacementStatus [lindex [dict get $placed_before $name] 3]
        }
    }
    check_placement -verbose
}

# ---------------------------------------------------------------- moved cells

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name]} {
        lassign [dict get $placed_before $name] master location orient
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            incr moved
            puts "  moved $name"
        }
    }
}
if {$moved} {
    error "$moved released cells moved in legalization"
}

# ---------------------------------------------------------------- reroute

set dirty {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne [net_terms $net]} {
        dict set dirty $name $net
    }
}
global_route -end_incremental
foreach net [dict values $dirty] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {![llength [$net getGuides]]} {
        error "[$net getName] has no global route guide"
    }
}
puts "[dict size $dirty] nets with new or changed pins"

# ---------------------------------------------------------------- fill

set fillers {}
foreach cell $fill_cells {
    foreach vt $vt_logic {
        lappend fillers [regsub {_R$} $cell _$vt]
    }
}
set fill_count [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getType}] CORE_SPACER]]
filler_placement $fillers
set fill_added [expr {[llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getType}] CORE_SPACER]] - $fill_count}]
global_connect
check_placement -verbose

if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)]} {
    write_db $::env(ECO_STOP_BEFORE_ROUTE)
    exit
}

# ---------------------------------------------------------------- routing

# The router runs in sessions of eco/eco1_route.py, which hold every routed
# net as it is and route only the nets that this stage lists. The first
# attempt routes the nets whose pins changed. A later attempt also reroutes
# the held nets beside the last attempt's markers, or the net of a pin that
# had no access point (DRT-1231), up to four attempts in all.
set edited [file rootname $eco_output]_edited.odb
write_db $edited
set route_dir $eco_reports/eco1_route
file delete -force $route_dir
file mkdir $route_dir

set extra_nets {}
set attempts 0
set markers -1
set attempt_log {}
while {$attempts < 4} {
    incr attempts
    set free_file $route_dir/free_$attempts.txt
    set handle [open $free_file w]
    foreach name [lsort -unique $extra_nets] {
        puts $handle $name
    }
    close $handle
    set drc_report $route_dir/drc_$attempts.rpt
    set next_file $route_dir/next_$attempts.txt
    set freed_file $route_dir/freed_$attempts.txt
    set log_file $route_dir/route_$attempts.log
    set region_file $route_dir/region_$attempts.txt
    file delete $eco_output $drc_report $next_file $freed_file $region_file
    set started [clock seconds]
    set failed [catch {exec env ECO_ROUTE_DB=$edited ECO_ROUTE_OUTPUT=$eco_output \
        ECO_ROUTE_DRC=$drc_report ECO_ROUTE_FREE=$free_file \
        ECO_ROUTE_FREED=$freed_file ECO_ROUTE_NEXT=$next_file \
        ECO_ROUTE_MARGIN=$route_marker_margin ECO_ROUTE_END_ITER=$eco_route_end_iter \
        ECO_ROUTE_THREADS=$route_threads ECO_ROUTE_REGION_MARGIN=$route_region_margin \
        ECO_ROUTE_REGION_OUT=$region_file \
        openroad -python -no_splash -threads $route_threads -exit eco/eco1_route.py > $log_file 2>@1}]
    set log [exec cat $log_file]
    set seconds [expr {[clock seconds] - $started}]
    if {!$failed && [file exists $eco_output]} {
        set markers [regexp -all -line {^violation type:} [exec cat $drc_report]]
        set freed [split [string trim [exec cat $freed_file]] \n]
        lappend attempt_log [format "attempt %d: %d nets routed, %d markers, %d s" \
            $attempts [llength $freed] $markers $seconds]
        puts [lindex $attempt_log end]
        if {!$markers} {
            break
        }
        set next [split [string trim [exec cat $next_file]] \n]
        if {![llength $next]} {
            break
        }
        lappend extra_nets {*}$next
        continue
    }
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
        error "ECO router failed:\n[join [lrange [split $log \n] end-20 end] \n]"
    }
    foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "DRT-1231 on $pin, which has no net"
        }
        lappend extra_nets [[$iterm getNet] getName]
    }
    lappend attempt_log [format "attempt %d: DRT-1231 on %d pins, %d s" $attempts [expr {[llength $pins] / 2}] $seconds]
    puts [lindex $attempt_log end]
}
if {$markers < 0 || ![file exists $eco_output]} {
    error "ECO router failed in $attempts attempts"
}
set rerouted [lsort $freed]

# ---------------------------------------------------------------- rule check

# The router's region of the last attempt is checked with every net regular,
# as sign-off's routing check sees the block, in the released database and in
# the ECO's, side by side. A marker between nets that the released database
# lacks stops the stage (eco/eco1_check.py).
set check_box [string trim [exec cat $region_file]]
set check_threads [expr {max(1, $route_threads / 2)}]
set check_commands {}
foreach {name database} [list release $build/$eco_input eco $eco_output] {
    lappend check_commands "ECO_CHECK_DB=$database ECO_CHECK_BOX='$check_box'\
        ECO_CHECK_OUTPUT=$route_dir/check_$name.rpt openroad -no_splash -no_init -threads $check_threads\
        -exit eco/eco1_check.tcl > $route_dir/check_$name.log 2>&1 &"
}
exec bash -c "[join $check_commands \n]\nwait"
foreach name {release eco} {
    if {![regexp -line {^ECO check: (\d+) markers} [exec cat $route_dir/check_$name.log] -> count]} {
        error "the rule check of the $name database did not finish:\n[exec tail -20 $route_dir/check_$name.log]"
    }
}
set check_failed [catch {exec python3 eco/eco1_check.py $route_dir/check_release.rpt $route_dir/check_eco.rpt} check_result]
puts $check_result

# ---------------------------------------------------------------- report

set report [open $eco_reports/eco1.rpt w]
puts $report "ECO 1 on the released $eco_input\n"
puts $report [format "%-28s %d" "cone cells added" [llength $eco_cells]]
puts $report [format "%-28s %d" "tie cells added" [llength $tie_cells]]
puts $report [format "%-28s %d" "hold buffers added" [llength $hold_buffers]]
puts $report [format "%-28s %d" "dead cells removed" [llength $removed]]
foreach cell $removed {
    puts $report [format "  %-26s %s" {*}$cell]
}
puts $report [format "%-28s %d" "released cells moved" $moved]
puts $report [format "%-28s %d" "fill cells removed" [llength $fill_removed]]
puts $report [format "%-28s %d" "fill cells added" $fill_added]
puts $report [format "%-28s %d" "nets with changed pins" [dict size $dirty]]
puts $report [format "%-28s %d" "nets rerouted" [llength $rerouted]]
foreach name $rerouted {
    puts $report "  $name"
}
puts $report [format "%-28s %d" "router attempts" $attempts]
foreach line $attempt_log {
    puts $report "  $line"
}
puts $report [format "%-28s %d" "router markers" $markers]
puts $report "rule check, every net regular, over [lmap value $check_box {format %.3f [expr {$value / 1000.0}]}] um"
foreach line [split $check_result \n] {
    puts $report "  $line"
}
close $report
puts [exec cat $eco_reports/eco1.rpt]
if {$markers} {
    error "ECO 1: $markers router markers"
}
if {$check_failed} {
    error "ECO 1: the rule check with every net regular found markers that the released database lacks"
}
