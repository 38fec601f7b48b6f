# ==============================================================================
# views_readback.tcl
# Hand-off views read back as an integrator would
# ==============================================================================

# Run as: READBACK=top|netlist|power|grid openroad -threads 2 -exit flow/views_readback.tcl
# Any view may be replaced through its variable (VIEW_LEF, VIEW_SS_LIB and so on).

source flow/settings.tcl
source flow/settings_route.tcl

set views $build/views
proc view {variable default} {
    if {[info exists ::env($variable)]} {
        return $::env($variable)
    }
    return $default
}
set lef_file     [view VIEW_LEF $views/clic.lef]
set ss_lib       [view VIEW_SS_LIB $views/clic_ss.lib]
set ff_lib       [view VIEW_FF_LIB $views/clic_ff.lib]
set netlist      [view VIEW_NETLIST $views/clic.v]
set power_netlist [view VIEW_POWER_NETLIST $views/clic_power.v]
set spef         [view VIEW_SPEF $views/clic_ss.spef]
set func_sdc     [view VIEW_FUNC_SDC $views/clic_func.sdc]
set shift_sdc    [view VIEW_SHIFT_SDC $views/clic_shift.sdc]

# Runs a reader and fails on any warning or error that it prints, except
# lines matching the -allow pattern, whose count it returns.
proc clean_read {args} {
    set allow {}
    if {[lindex $args 0] eq "-allow"} {
        set allow [lindex $args 1]
        set args [lrange $args 2 end]
    }
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error "readback: [lindex $args end]: $message"
    }

    # The kit's fill, decap and tap cells have no Liberty, as expected.
    regsub -all -line {^.*ORD-2011\] LEF master (DECAP|FILLER|TAPCELL)\S* has no liberty cell\.$} $text {} text
    set allowed 0
    if {$allow ne ""} {
        set allowed [regsub -all -line $allow $text {} text]
    }
    if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $text line]} {
        error "readback: [lindex $args end]: $line"
    }
    return $allowed
}

# A hand-off SDC must stand alone: it may source no file.
proc read_standalone_sdc {sdc} {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*source\s.*$} $text line]} {
        error "readback: $sdc sources a file: $line"
    }
    clean_read read_sdc $sdc
}

proc read_kit_lefs {} {
    global platform tech_lef vt_logic macro_masters
    read_lef $tech_lef
    foreach vt $vt_logic {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
}

proc read_kit_liberty {corner dates {scene ""}} {
    global build platform vt_logic vt_flops lib_kinds macro_masters
    set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach vt $vt_logic {
        foreach kind $lib_kinds {
            read_liberty {*}$option $build/lib/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_[dict get $dates $kind].lib
        }
    }
    read_liberty {*}$option $build/lib/asap7sc7p5t_SEQ_${vt_flops}VT_${corner}_nldm_220123.lib
    foreach macro $macro_masters {
        read_liberty {*}$option $platform/lib/NLDM/$macro.lib
    }
}

source $platform/liberty_suppressions.tcl

switch $::env(READBACK) {

    top {
        # ---------------------------------------------------------------- block from LEF and Liberty

        read_kit_lefs
        clean_read read_lef $lef_file
        set master [[ord::get_db] findMaster clic]
        if {$master eq "NULL"} {
            error "readback: $lef_file defines no clic"
        }
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        set pins [llength [$master getMTerms]]

        # The notch must reach OpenROAD free of obstructions.
        set corner_x [expr {[$master getWidth] - 1}]
        set corner_y [expr {[$master getHeight] - 1}]
        set obstructions [$master getObstructions]
        if {![llength $obstructions]} {
            error "readback: $lef_file has no obstructions"
        }
        foreach box $obstructions {
            if {[$box xMax] > $corner_x && [$box yMax] > $corner_y} {
                error "readback: $lef_file obstructs the notch on [[$box getTechLayer] getName]"
            }
        }

        define_corners ss ff
        read_kit_liberty SS $lib_dates ss
        read_kit_liberty $fast_corner $fast_lib_dates ff
        clean_read read_liberty -corner ss $ss_lib
        clean_read read_liberty -corner ff $ff_lib

        # ---------------------------------------------------------------- small top

        # One clic with every pin on a top port of the same name.
        set buses {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set direction [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
                set width_so_far [expr {[dict exists $buses $base] ? [lindex [dict get $buses $base] 1] : 0}]
                dict set buses $base [list $direction [expr {max($width_so_far, $index + 1)}]]
            } else {
                dict set buses $name [list $direction 0]
            }
        }
        set top_file $build/views_work/clic_top.v
        file mkdir [file dirname $top_file]
        set file [open $top_file w]
        puts $file "module clic_top ([join [dict keys $buses] {, }]);"
        dict for {name shape} $buses {
            lassign $shape direction bits
            puts $file [expr {$bits ? "  $direction \[[expr {$bits - 1}]:0\] $name;" : "  $direction $name;"}]
        }
        puts $file "  clic block ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
        puts $file "endmodule"
        close $file

        clean_read read_verilog $top_file
        clean_read link_design clic_top

        # ---------------------------------------------------------------- timing through the models

        create_clock -name clk -period 941 [get_ports clk]
        create_clock -name ring_clk -period 10000 [get_ports ring_clk]
        set_propagated_clock [all_clocks]
        foreach port [get_ports -quiet *] {
            set name [get_full_name $port]
            if {$name in {clk ring_clk rst_n ring_rst_n}} {
                continue
            }
            set clock [expr {[string match ring_* $name] || $name in {scan_in[15] scan_out[15]} ? "ring_clk" : "clk"}]
            if {[get_property $port direction] eq "input"} {
                set_input_delay 0 -clock $clock $port
            } else {
                set_output_delay 0 -clock $clock $port
            }
        }

        set results {}
        foreach corner {ss ff} {
            foreach {label from to} {
                tone_setup   tone_valid   {}
                out_clk2q    {}           out_valid
                ring_setup   ring_in_data[0] {}
                ring_clk2q   {}           ring_out_valid
            } {
                set ends [concat [expr {$from eq "" ? {} : [list -from [get_ports $from]]}] \
                                 [expr {$to eq "" ? {} : [list -to [get_ports $to]]}]]
                set paths [find_timing_paths {*}$ends -corner $corner -path_delay max]
                if {![llength $paths]} {
                    error "readback: no $label path through the $corner model"
                }
                set slack [get_property [lindex $paths 0] slack]
                dict set results $corner $label $slack
                puts [format "readback: %-3s %-11s slack %8.1f ps" $corner $label $slack]
            }
        }
        foreach label {out_clk2q ring_clk2q} {
            if {[dict get $results ff $label] <= [dict get $results ss $label]} {
                error "readback: $label at FF is no shorter than at SS"
            }
        }
        puts "readback: top links clic from $lef_file ($width x $height um, $pins pins, [llength $obstructions] obstructions, notch open) with $ss_lib and $ff_lib"
    }

    netlist {
        # ---------------------------------------------------------------- netlist, parasitics, func SDC

        read_kit_lefs
        read_kit_liberty SS $lib_dates
        clean_read read_verilog $netlist
        clean_read link_design clic
        clean_read read_spef $spef

        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
            error "readback: no annotation report"
        }

        # Drivers without a load, such as the tree's dummy loads and unused
        # SRAM outputs, have nothing to annotate.
        set dangling 0
        set missing {}
        foreach line [split $annotation \n] {
            if {![regexp {^ (\S+)$} $line -> name]} {
                continue
            }
            set net [get_nets -quiet -of_objects [get_pins $name]]
            if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] < 2} {
                incr dangling
            } else {
                lappend missing $name
            }
        }
        puts "readback: $unannotated drivers unannotated, $dangling of them without a load"
        if {[llength $missing] || $dangling != $unannotated} {
            error "readback: [llength $missing] drivers without parasitics from $spef: [lrange $missing 0 4]"
        }

        read_standalone_sdc $func_sdc
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        puts [format "readback: func at SS on the netlist and SPEF, setup %.1f ps, hold %.1f ps" $setup $hold]
        if {$setup < -1e6 || $setup > 1e6} {
            error "readback: no constrained path in $func_sdc"
        }
    }

    power {
        # ---------------------------------------------------------------- supply netlist, shift SDC

        read_kit_lefs
        read_kit_liberty SS $lib_dates
        clean_read read_verilog $power_netlist

        # The SRAMs' Liberty has no supply pins, so the linker names each
        # SRAM's VDD and VSS connection once. All twelve must be there.
        set sram_supplies [clean_read -allow {^.*STA-0201\].*instance \S+\.macro\s+port (VDD|VSS) not found\.$} link_design clic]
        if {$sram_supplies != 2 * [llength [get_cells -hierarchical -filter "ref_name =~ fakeram*"]] || !$sram_supplies} {
            error "readback: $sram_supplies SRAM supply connections in $power_netlist"
        }
        set block [ord::get_db_block]
        set supplied {POWER 0 GROUND 0}
        foreach inst [$block getInsts] {
            foreach mterm [[$inst getMaster] getMTerms] {
                set type [$mterm getSigType]
                if {$type in {POWER GROUND} && ![$inst isBlock]} {
                    dict incr supplied $type
                }
            }
        }
        foreach {supply type} {VDD POWER VSS GROUND} {
            if {[$block findBTerm $supply] eq "NULL"} {
                error "readback: $power_netlist has no $supply port"
            }
            set loads [llength [[$block findNet $supply] getITerms]]
            if {$loads != [dict get $supplied $type]} {
                error "readback: $supply reaches $loads of [dict get $supplied $type] cell supply pins"
            }
        }
        read_standalone_sdc $shift_sdc
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        puts [format "readback: supply netlist with $loads VSS pins and $sram_supplies SRAM supply pins, shift SDC setup %.1f ps without parasitics" $setup]
    }
    grid {
        # ---------------------------------------------------------------- the chip's top grid over the block

        # The integration notes (supplies, grid feed) have the chip's top grid
        # cross the block on the Pad layer with horizontal straps every 40 um,
        # VSS at 10 um and VDD at 20 um plus a multiple of 40 um above the
        # block's bottom edge, each landing by V9 on every M9 strap of its net
        # that it crosses. This small top builds that grid with pdngen over a
        # placed clic read from the LEF, so that the block's obstructions act
        # as a chip tool's would, and counts the landings on each strap.
        read_kit_lefs
        clean_read read_lef $lef_file
        set master [[ord::get_db] findMaster clic]
        if {$master eq "NULL"} {
            error "readback: $lef_file defines no clic"
        }
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]

        # pdngen stops at an obstruction on the Pad layer but not on V9, so
        # both are asked for here.
        foreach box [$master getObstructions] {
            set layer [[$box getTechLayer] getName]
            if {$layer in {V9 Pad}} {
                error "readback: $lef_file obstructs $layer, which the chip's grid needs, at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
            }
        }

        set top_file $build/views_work/clic_grid.v
        file mkdir [file dirname $top_file]
        set file [open $top_file w]
        puts $file "module clic_grid ();"
        puts $file "  clic block ();"
        puts $file "endmodule"
        close $file
        clean_read read_verilog $top_file
        # The grid needs no timing, so no Liberty is read.
        clean_read -allow {^.*ORD-2011\] LEF master clic has no liberty cell\.$} link_design clic_grid

        # The block sits 21.6 um inside the top's die, a whole number of sites
        # and rows, so that the core's bottom is the block's bottom edge.
        set margin 21.6
        initialize_floorplan -site $site \
            -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
            -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
        set block [ord::get_db_block]
        set inst [$block findInst block]
        $inst setOrigin [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
        $inst setPlacementStatus FIRM

        add_global_connection -net VDD -inst_pattern {^block$} -pin_pattern {^VDD$} -power
        add_global_connection -net VSS -inst_pattern {^block$} -pin_pattern {^VSS$} -ground
        global_connect
        set_voltage_domain -name CORE -power VDD -ground VSS

        # Straps of 2 um, the Pad layer's spacing, at the notes' offsets from
        # the block's bottom edge, the core's bottom. pdngen's offset places
        # a horizontal strap's centre line.
        set strap_width 2.0
        set pitch 40.0
        define_pdn_grid -name top -voltage_domains CORE
        foreach {net centre} {VSS 10.0 VDD 20.0} {
            add_pdn_stripe -grid top -layer Pad -width $strap_width -pitch $pitch \
                -offset $centre -nets $net
        }
        define_pdn_grid -name block -macro -instances block -voltage_domains CORE
        add_pdn_connect -grid block -layers {M9 Pad}
        sta::redirect_string_begin
        set failed [catch {pdngen} message]
        set text [sta::redirect_string_end]
        puts -nonewline $text
        if {$failed} {
            error "readback: pdngen over the block: $message"
        }

        # The block's M9 straps in the top, from its supply pins.
        set origin_x $margin
        set origin_y $margin
        set straps {}
        foreach mterm [$master getMTerms] {
            set net [$mterm getName]
            if {[$mterm getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "M9"} {
                        continue
                    }
                    lappend straps [list $net \
                        [expr {$origin_x + [ord::dbu_to_microns [$box xMin]]}] \
                        [expr {$origin_y + [ord::dbu_to_microns [$box yMin]]}] \
                        [expr {$origin_x + [ord::dbu_to_microns [$box xMax]]}] \
                        [expr {$origin_y + [ord::dbu_to_microns [$box yMax]]}]]
                }
            }
        }
        if {[llength $straps] != 50} {
            error "readback: [llength $straps] M9 supply straps in $lef_file, 50 expected"
        }

        # The grid's Pad straps and V9 cuts, net by net.
        set pad_straps {VDD {} VSS {}}
        set cuts {VDD {} VSS {}}
        foreach net {VDD VSS} {
            foreach swire [[$block findNet $net] getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia]} {
                        set via [$sbox getBlockVia]
                        if {$via eq "NULL"} {
                            set via [$sbox getTechVia]
                        }
                        lassign [$sbox getViaXY] via_x via_y
                        foreach box [$via getBoxes] {
                            if {[[$box getTechLayer] getName] eq "V9"} {
                                dict lappend cuts $net [list \
                                    [ord::dbu_to_microns [expr {$via_x + ([$box xMin] + [$box xMax]) / 2}]] \
                                    [ord::dbu_to_microns [expr {$via_y + ([$box yMin] + [$box yMax]) / 2}]]]
                            }
                        }
                    } elseif {[[$sbox getTechLayer] getName] eq "Pad"} {
                        dict lappend pad_straps $net [list \
                            [ord::dbu_to_microns [$sbox xMin]] [ord::dbu_to_microns [$sbox yMin]] \
                            [ord::dbu_to_microns [$sbox xMax]] [ord::dbu_to_microns [$sbox yMax]]]
                    }
                }
            }
        }

        # Each strap of the chip's grid that crosses an M9 strap of its net
        # must land on it: a crossing is a Pad strap centre, at the notes'
        # offset, within the M9 strap's length.
        set errors {}
        set landings 0
        set crossings 0
        foreach strap $straps {
            lassign $strap net x0 y0 x1 y1
            set expected 0
            set landed 0
            set first [dict get {VSS 10.0 VDD 20.0} $net]
            for {set y [expr {$origin_y + $first}]} {$y < $origin_y + $height} {set y [expr {$y + $pitch}]} {
                if {$y - $strap_width / 2 < $y0 || $y + $strap_width / 2 > $y1} {
                    continue
                }
                incr expected
                set pad_over 0
                foreach pad [dict get $pad_straps $net] {
                    lassign $pad p0 q0 p1 q1
                    if {$p0 <= $x0 + 1e-3 && $p1 >= $x1 - 1e-3 && abs(($q0 + $q1) / 2.0 - $y) < 1e-3} {
                        set pad_over 1
                    }
                }
                set count 0
                foreach cut [dict get $cuts $net] {
                    lassign $cut cx cy
                    if {$cx > $x0 && $cx < $x1 && abs($cy - $y) < $strap_width / 2} {
                        incr count
                    }
                }
                if {!$pad_over} {
                    lappend errors "$net strap at x [format %.3f [expr {$x0 - $origin_x}]]: no Pad strap over it at y [format %.3f [expr {$y - $origin_y}]]"
                } elseif {!$count} {
                    lappend errors "$net strap at x [format %.3f [expr {$x0 - $origin_x}]]: no V9 landing at y [format %.3f [expr {$y - $origin_y}]]"
                } else {
                    incr landed
                }
            }
            if {!$expected} {
                lappend errors "$net strap at x [format %.3f [expr {$x0 - $origin_x}]] is crossed by no strap of the grid"
            }
            incr crossings $expected
            incr landings $landed
        }
        set cut_count [expr {[llength [dict get $cuts VDD]] + [llength [dict get $cuts VSS]]}]
        puts "readback: grid of [llength [dict get $pad_straps VDD]] VDD and [llength [dict get $pad_straps VSS]] VSS Pad straps, $landings of $crossings crossings landed on the block's 50 M9 straps by $cut_count V9 cuts"
        if {[llength $errors]} {
            error "readback: the chip's top grid cannot feed the block from $lef_file: [llength $errors] crossings without a landing, [lrange $errors 0 3]"
        }
    }
}
