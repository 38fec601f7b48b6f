# ==============================================================================
# gate.tcl
# CI gate on the globally placed database
# ==============================================================================

source flow/load.tcl

# Every object query in the constraints must find something. The queries are
# wrapped for this session only, so a name that matches nothing stops the read.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command gate_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [gate_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}

set failures 0
proc item {ok name detail} {
    global failures
    puts [format "%-6s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# ---------------------------------------------------------------- constraints

set read_error ""
if {[catch {load_stage 8_scan_stitch.odb} read_error]} {
    item 0 "constraints matched" $read_error
    exit 1
}
item 1 "constraints matched" constraints/clic_func.sdc

set block [ord::get_db_block]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_text [string trim [sta::redirect_string_end]]
item [expr {$setup_text eq ""}] "constrained endpoints" \
    [expr {$setup_text eq "" ? "check_setup clean" : [join [lrange [split $setup_text \n] 0 5] " | "]}]

# ---------------------------------------------------------------- macros

lassign [l_outline] width height notch_x notch_y
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
    set inside [expr {$x0 >= 0 && $y0 >= $core_bottom && $x1 <= $width && $y1 <= $height}]
    set in_notch [expr {$x1 > $notch_x && $y1 > $notch_y}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set overlaps {}
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] && \
            [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
            lappend overlaps [$other getName]
        }
    }
    set ok [expr {$inside && !$in_notch && $fixed && ![llength $overlaps]}]
    item $ok "macro $name" [format "(%.3f %.3f) (%.3f %.3f) %s %s%s%s%s" $x0 $y0 $x1 $y1 [$inst getOrient] [$inst getPlacementStatus] \
        [expr {$inside ? "" : " outside the core"}] [expr {$in_notch ? " in the notch" : ""}] \
        [expr {[llength $overlaps] ? " overlaps $overlaps" : ""}]]
}
item [expr {[llength $macros] == 6}] "macro count" "[llength $macros] of 6"

# ---------------------------------------------------------------- supply

set open_pins 0
set first ""
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
            incr open_pins
            if {$first eq ""} {
                set first "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
item [expr {$open_pins == 0}] "supply pins connected" [expr {$open_pins ? "$open_pins open, first $first" : "every pin on its net"}]

foreach net {VDD VSS} {
    set grid_error ""
    set ok [expr {![catch {check_power_grid -net $net -floorplanning} grid_error]}]
    item $ok "grid $net" [expr {$ok ? "check_power_grid clean" : $grid_error}]
}

# ---------------------------------------------------------------- verdict

if {$failures} {
    puts "gate: $failures failed"
    exit 1
}
puts "gate: passed"
