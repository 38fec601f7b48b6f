# ==============================================================================
# port_skew.tcl
# Clock arrival at the port registers by port group
# ==============================================================================

# Run as: DB=FILE SPEF=FILE openroad -no_splash -no_init -threads 4 -exit scripts/port_skew.tcl
# Arrivals are the latest rising clock arrival at each port register's clock
# pin at SS, with the extracted parasitics, in the functional mode, against
# the mean over all registers of the clock.

set threads_given [thread_count]
source flow/corners.tcl
set_thread_count $threads_given

proc fail {message} {
    puts "PORT_SKEW FAIL: $message"
    exit 1
}

foreach name {DB SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "$name names no file"
    }
}

read_corner_libraries
read_db $::env(DB)
read_constraints 1
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(SPEF)
}
set block [ord::get_db_block]

# ---------------------------------------------------------------- port registers

# The register search is the ECO stage's.
source flow/port_registers.tcl

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Group by the port's interface: the name up to its first bracket.
set groups {}
set clock_of {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $clock_ports || [string match scan_* $name] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    regsub {\[.*} $name {} group
    foreach inst [eco_registers_behind [$bterm getNet] $direction] {
        set root [clock_root $inst]
        if {$root eq ""} {
            fail "no clock port behind [$inst getName]"
        }
        dict set groups $root $group [$inst getName] $inst
    }
}
if {![dict size $groups]} {
    fail "no port register found"
}

# ---------------------------------------------------------------- report

# Offsets count from the clock's mean arrival over all its registers, as the
# specification's port skew does; the mean of the port registers alone is
# printed beside it.
puts [format "%-10s %-16s %9s %9s %9s %9s" clock group registers mean_ps low_ps high_ps]
# A register behind ports of two groups counts once in the port mean.
dict for {root by_group} $groups {
    set sinks [eco_clock_sinks $root]
    if {![llength $sinks]} {
        fail "no register clock pin on $root"
    }
    set mean [eco_mean_arrival $sinks]
    set arrivals {}
    dict for {group registers} $by_group {
        dict for {name inst} $registers {
            dict set arrivals $name [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
    }
    set sum 0.0
    foreach arrival [dict values $arrivals] {
        set sum [expr {$sum + $arrival}]
    }
    set count [dict size $arrivals]
    set port_mean [expr {$sum / $count}]
    set clock_low 1e9
    set clock_high -1e9
    dict for {group registers} $by_group {
        set low 1e9
        set high -1e9
        set group_sum 0.0
        dict for {name inst} $registers {
            set offset [expr {[dict get $arrivals $name] - $mean}]
            set low [expr {min($low, $offset)}]
            set high [expr {max($high, $offset)}]
            set group_sum [expr {$group_sum + $offset}]
        }
        set clock_low [expr {min($clock_low, $low)}]
        set clock_high [expr {max($clock_high, $high)}]
        puts [format "%-10s %-16s %9d %+9.1f %+9.1f %+9.1f" $root $group [dict size $registers] \
            [expr {$group_sum / [dict size $registers]}] $low $high]
    }
    puts [format "%-10s %-16s %9d %+9.1f %+9.1f %+9.1f" $root ports $count [expr {$port_mean - $mean}] $clock_low $clock_high]
    puts [format "%-10s %-16s %9d %9.1f" $root "all registers" [llength $sinks] $mean]
}
