# ==============================================================================
# slvt_share.tcl
# SLVT share of the standard cells in a database
# ==============================================================================

# Run as: [PLACED_DB=FILE] openroad -exit scripts/slvt_share.tcl
# The default is the latest placed stage in build/clic.

set share_limit 0.35

proc fail {message} {
    puts "SLVT_SHARE FAIL: $message"
    exit 1
}

# ---------------------------------------------------------------- database

# A later stage older than the one before it is left from an earlier run.
if {[info exists ::env(PLACED_DB)]} {
    set db_file $::env(PLACED_DB)
} else {
    set db_file ""
    foreach stage {7_global_place 8_scan_stitch 9_repair 10_detail_place} {
        set candidate build/clic/$stage.odb
        if {![file exists $candidate]} {
            break
        }
        if {$db_file ne "" && [file mtime $candidate] < [file mtime $db_file]} {
            break
        }
        set db_file $candidate
    }
}
if {$db_file eq "" || ![file exists $db_file]} {
    fail "no placed database"
}
if {[catch {read_db $db_file} message]} {
    fail "cannot read $db_file: $message"
}
set block [ord::get_db_block]

# ---------------------------------------------------------------- count

# Taps, fillers and decaps carry no logic and take no Vt choice, so they are
# left out of both counts.
set excluded_pattern {^(TAPCELL|FILLER|DECAP)}
set counts [dict create SL 0 L 0 R 0 other 0]
set excluded [dict create]
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
    } elseif {[regexp $excluded_pattern $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict incr excluded $name
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
}

set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R] + [dict get $counts other]}]
if {$cells == 0} {
    fail "no standard cells in $db_file"
}
set slvt [dict get $counts SL]
set share [expr {double($slvt) / $cells}]

# ---------------------------------------------------------------- report

set excluded_total 0
set excluded_list {}
foreach name [lsort [dict keys $excluded]] {
    incr excluded_total [dict get $excluded $name]
    lappend excluded_list "$name [dict get $excluded $name]"
}

puts [format "%-22s %s" "database" $db_file]
puts [format "%-22s %8d" "standard cells" $cells]
puts [format "%-22s %8d" "  SLVT (_SL)" $slvt]
puts [format "%-22s %8d" "  LVT (_L)" [dict get $counts L]]
puts [format "%-22s %8d" "  RVT (_R)" [dict get $counts R]]
puts [format "%-22s %8d" "  no Vt suffix" [dict get $counts other]]
puts [format "%-22s %8d   %s" "excluded" $excluded_total [join $excluded_list ", "]]
puts [format "%-22s %8d" "macros" $macros]
puts [format "%-22s %8.1f %%   limit %.1f %%" "SLVT share" [expr {100.0 * $share}] [expr {100.0 * $share_limit}]]

set summary [format "%d of %d standard cells SLVT, %.1f%% (limit %.0f%%), %s" \
    $slvt $cells [expr {100.0 * $share}] [expr {100.0 * $share_limit}] [file tail $db_file]]
if {$share > $share_limit} {
    fail $summary
}
puts "SLVT_SHARE PASS: $summary"
