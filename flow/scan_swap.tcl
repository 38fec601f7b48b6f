# ==============================================================================
# scan_swap.tcl
# Flip-flops swapped to scan flip-flops
# ==============================================================================

source flow/load.tcl
load_stage 5_pdn.odb 0

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan_replace crashes on ASAP7, so each DFFHQN is rebuilt as the SDFH of the
# same drive under its own name. The reset synchronizers have an asynchronous
# clear, which no scan flip-flop offers, and keep their cells.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        if {[string match DFF* $master]} {
            lappend kept "[$inst getName] $master"
        }
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

global_connect

# ---------------------------------------------------------------- record

set report [open $reports/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
foreach line $kept {
    puts $report "  $line"
}
close $report
puts [exec cat $reports/scan_swap.txt]

foreach line $kept {
    if {![string match DFFASRHQN* [lindex $line 1]]} {
        error "[lindex $line 0] ([lindex $line 1]) has no scan equivalent"
    }
}
if {[llength $kept] != 4} {
    error "expected the four reset synchronizer flip-flops to stay, found [llength $kept]"
}

save_stage 6_scan_swap.odb
