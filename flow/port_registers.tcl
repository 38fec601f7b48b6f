# ==============================================================================
# port_registers.tcl
# Port registers and the clock's mean arrival, for the ECO stage
# ==============================================================================

# The clock tree stage (flow/cts.tcl) keeps its own copy of the register
# search, since a change there would rebuild the tree.

# Registers reached from a port through logic alone, in either direction.
proc eco_registers_behind {net direction} {
    set found {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {$direction eq "in"} {
            set steps {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend steps [$iterm getInst]
                }
            }
        } else {
            set driver [$net getFirstOutput]
            set steps [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
        }
        foreach inst $steps {
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend found $inst
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set next [$iterm getNet]
                if {$next eq "NULL"} {
                    continue
                }
                if {($direction eq "in" && [$iterm isOutputSignal]) || ($direction eq "out" && [$iterm isInputSignal])} {
                    lappend nets $next
                }
            }
        }
    }
    return [lsort -unique $found]
}

# {clock port {register name inst}} for every port that is no clock or scan port.
proc eco_port_registers {block} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set groups {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in $clock_ports || [string match scan_* $name] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
        foreach inst [eco_registers_behind [$bterm getNet] $direction] {
            set root [clock_root $inst]
            if {$root eq ""} {
                error "no clock port behind [$inst getName]"
            }
            dict set groups $root [$inst getName] $inst
        }
    }
    return $groups
}

# Clock pins of every register of a clock: the flip-flops behind its port,
# through buffers and clock gates, not the gates themselves nor the SRAMs.
proc eco_clock_sinks {clock} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst findITerm CLK] eq "NULL" || [string match ICG* $master] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[clock_root $inst] eq $clock} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    return $pins
}

# Mean latest arrival over the given clock pins, in ps.
proc eco_mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Clock buffers from a register's clock pin up to the clock gate or port, the
# nearest first.
proc eco_clock_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set buffer [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$buffer getMaster] getName]] || [$buffer findITerm A] eq "NULL"} {
            break
        }
        lappend path $buffer
        set net [[$buffer findITerm A] getNet]
    }
    return $path
}
