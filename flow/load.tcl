# ==============================================================================
# load.tcl
# Libraries, database and constraints for each stage
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads

proc read_libraries {} {
    global build platform vt_logic vt_flops lib_kinds lib_dates macro_masters
    source $platform/liberty_suppressions.tcl
    foreach vt $vt_logic {
        foreach kind $lib_kinds {
            read_liberty $build/lib/asap7sc7p5t_${kind}_${vt}VT_SS_nldm_[dict get $lib_dates $kind].lib
        }
    }
    read_liberty $build/lib/asap7sc7p5t_SEQ_${vt_flops}VT_SS_nldm_220123.lib
    foreach macro $macro_masters {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

proc read_lefs {} {
    global platform tech_lef vt_logic macro_masters
    read_lef $tech_lef
    foreach vt $vt_logic {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
}

# Stage start: the previous database, the SS views and the wire model.
proc load_stage {odb {constraints 1}} {
    global build platform m8_resistance m9_resistance signal_layers clock_layers dont_use
    read_libraries
    read_db $build/$odb
    set_dont_use $dont_use

    source $platform/setRC.tcl
    # The platform leaves M8 and M9 without resistance, which stops the grid analysis.
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

    # The flow leaves scan_en free. Held by case analysis, its net would get no
    # buffer tree from repair and the shift paths no hold repair.
    if {$constraints} {
        read_sdc constraints/clic_func.sdc
        unset_case_analysis [get_ports scan_en]
    }
}

proc save_stage {odb} {
    global build
    write_db $build/$odb
}

# Outline of the L: {width height notch_x notch_y} in um.
proc l_outline {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    return [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] \
        [[odb::dbDoubleProperty_find $block notch_x] getValue] [[odb::dbDoubleProperty_find $block notch_y] getValue]]
}

# Driver of a net through buffers and inverters, as an instance terminal or a port.
proc driver_through {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set source [$net getFirstOutput]
        if {$source eq "NULL"} { return "" }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list iterm $source]
    }
    return ""
}

# Clock port behind a clock pin, through clock gates and the buffers.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set found [driver_through $net]
        if {[lindex $found 0] eq "port"} { return [lindex $found 1] }
        if {[lindex $found 0] ne "iterm"} { return "" }
        set gate [[lindex $found 1] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} { return "" }
        set net [[$gate findITerm CLK] getNet]
    }
    return ""
}
