# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ==============================================================================

source flow/load.tcl
load_stage 7_global_place.odb 0

set block [ord::get_db_block]

# Remove a net left without loads and its driver, back through buffers.
proc prune {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# ---------------------------------------------------------------- flip-flops

set domains [dict create clk {} ring_clk {}]
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set root [clock_root $inst]
        if {![dict exists $domains $root]} {
            error "[$inst getName] is clocked from '$root'"
        }
        dict lappend domains $root $inst
        dict set clock_of [$inst getName] $root
    }
}

# A flip-flop whose D comes straight from the other clock is a synchronizer's
# first stage, and no chain may end on one.
set first_stages [dict create]
foreach inst [concat [dict get $domains clk] [dict get $domains ring_clk]] {
    set found [driver_through [[$inst findITerm D] getNet]]
    if {[lindex $found 0] eq "iterm"} {
        set source [[lindex $found 1] getInst]
        set name [$source getName]
        if {[dict exists $clock_of $name] && [dict get $clock_of $name] ne [dict get $clock_of [$inst getName]]} {
            dict set first_stages [$inst getName] 1
        }
    }
}

# ---------------------------------------------------------------- order

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain runs east along the lower half of its band and back west along the
# upper half, so both ends lie near the west edge and the scan pins.
proc band_order {insts} {
    set points {}
    foreach inst $insts {
        lappend points [list $inst {*}[center $inst]]
    }
    set points [lsort -integer -index 2 $points]
    set half [expr {[llength $points] / 2}]
    set lower [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $points $half end]]
    return [lmap point [concat $lower $upper] {lindex $point 0}]
}

set core [lsort -integer -index 1 [lmap inst [dict get $domains clk] {list $inst [lindex [center $inst] 1]}]]
set core [lmap item $core {lindex $item 0}]
set count [llength $core]

set chains {}
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $clk_chains}]
    lappend chains [band_order [lrange $core $start [expr {$end - 1}]]]
    set start $end
}
lappend chains [band_order [dict get $domains ring_clk]]

# ---------------------------------------------------------------- stitch

set scan_file [open $reports/scan_chains.txt w]
puts $scan_file "# chain clock length scan_in scan_out, then one flip-flop a line from scan_in"
puts $scan_file "# Every SDFH cell shifts QN, so a bit is inverted once per cell."

set index 0
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    while {[dict exists $first_stages [[lindex $chain $last] getName]]} {
        incr last -1
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set clock [dict get $clock_of [[lindex $chain 0] getName]]
    puts $scan_file "chain $index $clock [llength $chain] scan_in\[$index\] scan_out\[$index\]"

    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set out [$inst findITerm QN]
        set net [$out getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$inst getName]"]
            $out connect $net
        }
        puts $scan_file "  [string map {\\\[ \[ \\\] \]} [$inst getName]]"
    }

    # The scan output leaves its tie-off for the last QN.
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    prune $old
    incr index
}
close $scan_file

# ---------------------------------------------------------------- record

set lengths [lmap chain $chains {llength $chain}]
puts "chains $index, lengths $lengths, first stages [dict size $first_stages]"
if {$index != $chain_count} {
    error "stitched $index chains"
}

save_stage 8_scan_stitch.odb
