# ==============================================================================
# detail_route.tcl
# Fill, then detailed routing
# ==============================================================================

source flow/settings.tcl
source flow/settings_route.tcl
set_thread_count $route_threads
read_db $build/12_global_route.odb

# ---------------------------------------------------------------- keep-out at the notch

# win_b_lo stands 20 nm west of the notch, whose obstruction covers every
# routing layer, and over the memory M5 to M7 are free up to that edge. Run
# 10's ECO reroute ended there on one M6 spacing marker: a wire end 30 nm from
# the notch, between two channel pins. A strip keepout_width wide along the
# notch's vertical edge is therefore obstructed on the signal layers; on M6 it
# leaves each channel pin's track open, keepout_margin (M6's corner spacing)
# clear of the pin on either side, so that neighbouring tracks stay shut.
set keepout_width  0.2
set keepout_margin 0.048
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set notch_x [ord::microns_to_dbu [[odb::dbDoubleProperty_find $block notch_x] getValue]]
set notch_y [ord::microns_to_dbu [[odb::dbDoubleProperty_find $block notch_y] getValue]]
set keepout_x [expr {$notch_x - [ord::microns_to_dbu $keepout_width]}]
set die_top [[$block getDieArea] yMax]
set margin [ord::microns_to_dbu $keepout_margin]

# The channel bits tone_data[191:96] enter on M6 on this edge.
set spans {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M6" && [$box xMax] > $keepout_x
                    && [$box xMin] < $notch_x && [$box yMin] >= $notch_y} {
                lappend spans [list [$box yMin] [$box yMax]]
            }
        }
    }
}
if {[llength $spans] != 96} {
    error "keep-out: [llength $spans] M6 pins on the notch's vertical edge, 96 expected"
}
set m6_boxes 0
set bottom $notch_y
foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low - $margin > $bottom} {
        odb::dbObstruction_create $block [$tech findLayer M6] $keepout_x $bottom $notch_x [expr {$low - $margin}]
        incr m6_boxes
    }
    set bottom [expr {$high + $margin}]
}
odb::dbObstruction_create $block [$tech findLayer M6] $keepout_x $bottom $notch_x $die_top
incr m6_boxes
set other_layers {}
for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {[$layer getName] ne "M6"} {
        odb::dbObstruction_create $block $layer $keepout_x $notch_y $notch_x $die_top
        lappend other_layers [$layer getName]
    }
}
puts "keep-out: x [ord::dbu_to_microns $keepout_x] to [ord::dbu_to_microns $notch_x] um on [join $other_layers {, }], $m6_boxes boxes on M6 around [llength $spans] pins"

# ---------------------------------------------------------------- fill

# Fill and decap go in ahead of the router, so it sees their metal. Each
# threshold flavour needs fillers of its own implant.
set fillers {}
foreach cell $fill_cells {
    foreach vt $vt_logic {
        lappend fillers [regsub {_R$} $cell _$vt]
    }
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ---------------------------------------------------------------- routing

detailed_route \
    -output_drc $reports/route_drc.rpt \
    -droute_end_iter $droute_end_iter \
    -drc_report_iter_step 5 \
    -verbose 1
check_antennas -report_file $reports/antennas.rpt

write_db $build/13_detail_route.odb
