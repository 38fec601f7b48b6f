# ==============================================================================
# scan_trace.tcl
# Scan chains traced in a database against the chain file
# ==============================================================================

# Run by scripts/scan_shift.sh with SCAN_DB, SCAN_DIR and CHAIN_FILE set.

set db_file    $::env(SCAN_DB)
set scan_dir   $::env(SCAN_DIR)
set chain_file $::env(CHAIN_FILE)

read_db $db_file
set block [ord::get_db_block]

# ---------------------------------------------------------------- netlist

write_verilog $scan_dir/clic_scan.v

# ---------------------------------------------------------------- net tracing

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# Instance name without escapes, as the chain file may give it either way.
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB)} $master]
}

proc is_inverter {master} {
    return [string match INV* $master]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan loads of a net through buffers and inverters: SI pins and scan_out
# ports, each as {kind object inverters}.
proc scan_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inversions
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [master_of $inst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list si $iterm $inversions]
            } elseif {[is_buffer $master]} {
                lappend pending [list [output_net $inst] $inversions]
            } elseif {[is_inverter $master]} {
                lappend pending [list [output_net $inst] [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

# Source of a net back through buffers and inverters: a port name, an
# instance output pin, or "".
proc net_source {net} {
    for {set depth 0} {$depth < 256} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [master_of $inst]
        if {![is_buffer $master] && ![is_inverter $master]} {
            return [list iterm $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Clock port of a flip-flop through buffers and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set source [net_source $net]
        if {[lindex $source 0] eq "port"} {
            return [lindex $source 1]
        }
        if {[lindex $source 0] ne "iterm"} {
            return "none"
        }
        set gate [[lindex $source 1] getInst]
        if {![string match ICG* [master_of $gate]]} {
            return "[master_of $gate]"
        }
        set net [[$gate findITerm CLK] getNet]
    }
    return "none"
}

# ---------------------------------------------------------------- checks

set failures 0
proc item {ok name detail} {
    global failures
    puts [format "%-6s %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# ---------------------------------------------------------------- flip-flops

set scan_flops {}
set clock_of [dict create]
set other_flops {}
foreach inst [$block getInsts] {
    set master [master_of $inst]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
        dict set clock_of [plain_name $inst] [clock_port $inst]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        lappend other_flops $inst
    }
}

set bad_enable 0
foreach inst $scan_flops {
    if {[net_source [[$inst findITerm SE] getNet]] ne {port scan_en}} {
        incr bad_enable
    }
}
set gates 0
set bad_gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [master_of $inst]]} {
        incr gates
        if {[net_source [[$inst findITerm SE] getNet]] ne {port scan_en}} {
            incr bad_gates
        }
    }
}
item [expr {$bad_enable == 0}] "flop SE from scan_en" "[llength $scan_flops] scan flip-flops, $bad_enable not on scan_en"
item [expr {$bad_gates == 0}] "clock gate SE from scan_en" "$gates clock gates, $bad_gates not on scan_en"

# ---------------------------------------------------------------- synchronizers

# A first stage is found by its D input, driven from a flip-flop of the other
# clock, and by its name, since the two must agree.
set first_stages [dict create]
set by_structure 0
foreach inst $scan_flops {
    set source [net_source [[$inst findITerm D] getNet]]
    if {[lindex $source 0] ne "iterm"} {
        continue
    }
    set driver [[lindex $source 1] getInst]
    if {[dict exists $clock_of [plain_name $driver]]
        && [dict get $clock_of [plain_name $driver]] ne [dict get $clock_of [plain_name $inst]]} {
        dict set first_stages [plain_name $inst] structure
        incr by_structure
    }
}
set by_name 0
foreach inst $scan_flops {
    if {[string match *first_stage* [plain_name $inst]]} {
        incr by_name
        if {![dict exists $first_stages [plain_name $inst]]} {
            dict set first_stages [plain_name $inst] name
        }
    }
}
set reset_flops {}
foreach inst $other_flops {
    if {[string match DFFASR* [master_of $inst]]} {
        lappend reset_flops [$inst getName]
    }
}
set name_only [llength [lsearch -all [dict values $first_stages] name]]
item [expr {$by_structure == $by_name && $name_only == 0}] "synchronizer first stages" \
    "$by_structure by D input, $by_name by name, $name_only by name alone"
item [expr {[llength $reset_flops] == 4 && [llength $other_flops] == 4}] "reset synchronizers unscanned" \
    "[llength $reset_flops] with asynchronous clear, [llength $other_flops] flip-flops without scan"

# ---------------------------------------------------------------- chain file

set expected [dict create]
set file_clock [dict create]
set file_length [dict create]
set chain -1
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)} $line -> chain clock length]} {
        dict set expected $chain {}
        dict set file_clock $chain $clock
        dict set file_length $chain $length
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && $chain >= 0} {
        dict lappend expected $chain [string map {\\ ""} $name]
    }
}
close $handle

# ---------------------------------------------------------------- chains

set in_chain [dict create]
set expect [open $scan_dir/chains.txt w]
puts $expect "# chain clock length inversions"
for {set index 0} {$index < 16} {incr index} {
    set port_in [$block findBTerm "scan_in\[$index\]"]
    set port_out [$block findBTerm "scan_out\[$index\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL" || ![dict exists $expected $index]} {
        item 0 "chain $index" "missing port or chain file entry"
        continue
    }

    set names {}
    set inverters 0
    set problem ""
    set net [$port_in getNet]
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set targets {}
            foreach load $loads {
                lassign $load kind object
                lappend targets [expr {$kind eq "si" ? [plain_name [$object getInst]] : [$object getName]}]
            }
            set problem "[llength $loads] scan loads after [llength $names] flip-flops: [join $targets {, }]"
            break
        }
        lassign [lindex $loads 0] kind object path_inverters
        incr inverters $path_inverters
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$index\]"} {
                set problem "ends on [$object getName]"
            }
            break
        }
        set inst [$object getInst]
        if {[dict exists $in_chain [plain_name $inst]]} {
            set problem "[plain_name $inst] is reached twice"
            break
        }
        dict set in_chain [plain_name $inst] $index
        lappend names [plain_name $inst]
        set net [[$inst findITerm QN] getNet]
    }

    set clock [dict get $file_clock $index]
    set wrong_clock 0
    foreach name $names {
        if {[dict get $clock_of $name] ne $clock} {
            incr wrong_clock
        }
    }
    set last [lindex $names end]
    set length [llength $names]
    set file_names [dict get $expected $index]

    if {$problem ne ""} {
        item 0 "chain $index traced" $problem
    } elseif {$names ne $file_names || $length != [dict get $file_length $index]} {
        set position 0
        while {[lindex $names $position] eq [lindex $file_names $position]} {
            incr position
        }
        item 0 "chain $index traced" "$length flip-flops traced, [llength $file_names] in the chain file,\
            first difference at position $position"
    } elseif {$wrong_clock} {
        item 0 "chain $index traced" "$wrong_clock of $length flip-flops not on $clock"
    } elseif {[dict exists $first_stages $last]} {
        item 0 "chain $index traced" "ends on synchronizer first stage $last"
    } else {
        item 1 "chain $index traced" "$clock, $length flip-flops, [expr {$length + $inverters}] inversions"
    }

    # The simulation expects the length that the chain file states, with one
    # inversion a flip-flop and the inverters of the netlist, so that it
    # judges the file as well.
    set file_length_here [dict get $file_length $index]
    puts $expect "$index $clock $file_length_here [expr {$file_length_here + $inverters}]"
}
close $expect

set unchained [expr {[llength $scan_flops] - [dict size $in_chain]}]
item [expr {$unchained == 0}] "every scan flip-flop chained" "$unchained outside the chains"

# ---------------------------------------------------------------- shift netlist

# In shift mode a flip-flop depends only on its SI, SE and CLK pins, so the
# shift simulation keeps just the cells that drive those pins, the clock gates
# and scan_out. The rest is removed from this session's copy, never saved.
set keep [dict create]
set pending {}
foreach inst $scan_flops {
    dict set keep [$inst getName] 1
    foreach pin {SI SE CLK} {
        lappend pending [[$inst findITerm $pin] getNet]
    }
}
for {set index 0} {$index < 16} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port ne "NULL"} {
        lappend pending [$port getNet]
    }
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[dict exists $keep [$inst getName]]} {
        continue
    }
    dict set keep [$inst getName] 1
    set master [master_of $inst]
    if {[string match ICG* $master]} {
        set inputs {CLK SE}
    } elseif {[[$inst getMaster] isBlock]} {
        set inputs {}
    } else {
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}
        }]
    }
    foreach pin $inputs {
        lappend pending [[$inst findITerm $pin] getNet]
    }
}

set removed 0
foreach inst [$block getInsts] {
    if {![dict exists $keep [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
write_verilog $scan_dir/clic_shift.v
puts "shift netlist: [dict size $keep] cells kept, $removed removed"

if {$failures} {
    puts "SCAN_TRACE FAIL: $failures failed"
    exit 1
}
puts "SCAN_TRACE PASS"
