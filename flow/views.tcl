# ==============================================================================
# views.tcl
# Abstract LEF and netlists of the routed block
# ==============================================================================

source flow/settings.tcl

# DB and VIEWS point a trial at another database and folder.
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/final.odb"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
file mkdir $views
read_db $db_file
set block [ord::get_db_block]

set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set notch_x [[odb::dbDoubleProperty_find $block notch_x] getValue]
set notch_y [[odb::dbDoubleProperty_find $block notch_y] getValue]

# ---------------------------------------------------------------- netlists

write_verilog $views/clic.v
write_verilog -include_pwr_gnd $views/clic_power.v

# ---------------------------------------------------------------- abstract

set lef $views/clic.lef
set work [file dirname $views]/views_work
file mkdir $work
write_abstract_lef -bloat_occupied_layers $work/clic_bloated.lef
write_abstract_lef $work/clic_shapes.lef

proc read_text {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}
set text [read_text $work/clic_bloated.lef]
set shapes [read_text $work/clic_shapes.lef]

if {![regexp {SIZE (\S+) BY (\S+) ;} $text -> size_x size_y]} {
    error "no SIZE in the abstract"
}
if {abs($size_x - $width) > 1e-3 || abs($size_y - $height) > 1e-3} {
    error "abstract SIZE $size_x x $size_y differs from the die $width x $height"
}

# Rectangles of a LEF section, as a dict from layer to boxes.
proc section_boxes {text} {
    set boxes {}
    set layer ""
    foreach line [split $text \n] {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            dict lappend boxes $layer
        } elseif {$layer ne "" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            dict lappend boxes $layer [list $x0 $y0 $x1 $y1]
        }
    }
    return $boxes
}

# A box less another, as up to four boxes.
proc subtract {box hole} {
    lassign $box x0 y0 x1 y1
    lassign $hole a0 b0 a1 b1
    if {$a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0} {
        return [list $box]
    }
    set pieces {}
    set tolerance 1e-3
    foreach piece [list \
        [list $x0 $y0 $a0 $y1] [list $a1 $y0 $x1 $y1] \
        [list [expr {max($x0, $a0)}] $y0 [expr {min($x1, $a1)}] $b0] \
        [list [expr {max($x0, $a0)}] $b1 [expr {min($x1, $a1)}] $y1]] {
        lassign $piece p0 q0 p1 q1
        if {$p1 - $p0 > $tolerance && $q1 - $q0 > $tolerance} {
            lappend pieces $piece
        }
    }
    return $pieces
}

# What the block occupies, layer by layer. The unbloated abstract gives every
# shape of the block as an obstruction, merged with the gaps too narrow to
# route. A shape counts less its parts on a supply pin and in the notch: the
# M9 straps are the pins through which the chip's top grid feeds the block,
# and the notch is obstructed on every routing layer only to keep the block's
# own tools out of it. The notch is grown by 2 um, more than any spacing
# below the Pad layer, to take the merged gaps beside it. A layer without a
# remaining shape gets no obstruction, so that the chip's grid crosses the
# block on the Pad layer and lands on the straps through V9. On a layer with
# supply pins the remaining shapes themselves are the obstruction; every other
# occupied layer is obstructed over the whole L.
set shapes_obs [string range $shapes [string first "\n  OBS\n" $shapes] end]
set pin_boxes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_boxes [[$box getTechLayer] getName] [list \
                [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}
set grow 2.0
set notch_grown [list [expr {$notch_x - $grow}] [expr {$notch_y - $grow}] 1e9 1e9]
set occupied {}
set free {}
set exact {}
dict for {layer boxes} [section_boxes $shapes_obs] {
    set holes [list $notch_grown]
    if {[dict exists $pin_boxes $layer]} {
        lappend holes {*}[dict get $pin_boxes $layer]
    }
    set remains {}
    foreach box $boxes {
        set pieces [list $box]
        foreach hole $holes {
            set next {}
            foreach piece $pieces {
                lappend next {*}[subtract $piece $hole]
            }
            set pieces $next
        }
        lappend remains {*}$pieces
        if {[llength $remains] && ![dict exists $pin_boxes $layer]} {
            break
        }
    }
    if {![llength $remains]} {
        lappend free $layer
    } elseif {[dict exists $pin_boxes $layer]} {
        dict set exact $layer $remains
    } else {
        lappend occupied $layer
    }
}

# The bloated obstruction covers the whole rectangle on each occupied layer.
# The notch is cut out of it, because the chip places its own memory bank
# there and reaches the tone pins on the notch edges from inside. Layers that
# the block does not occupy lose their obstruction.
set notch_left [format %.3f $notch_x]
set notch_bottom [format %.3f $notch_y]
set cut 0
set dropped {}
set shaped {}
set obstructions {}
set in_obs 0
set layer ""
foreach line [split $text \n] {
    if {$line eq "  OBS"} {
        set in_obs 1
    } elseif {$in_obs && $line eq "  END"} {
        set in_obs 0
    }
    if {$in_obs && [regexp {^(\s*)LAYER (\S+) ;$} $line -> indent layer]} {
        if {[dict exists $exact $layer]} {
            lappend obstructions $line
            foreach box [dict get $exact $layer] {
                lappend obstructions "${indent} RECT  [join [lmap value $box {format %.3f $value}]] ;"
            }
            lappend shaped $layer
            continue
        } elseif {$layer ni $occupied} {
            lappend dropped $layer
            continue
        }
    } elseif {$in_obs && $layer ne "" && $layer ni $occupied} {
        continue
    } elseif {$in_obs && [regexp {^(\s*)RECT\s+0 0 (\S+) (\S+) ;$} $line -> indent right top] && $right == $size_x && $top >= $size_y} {
        lappend obstructions "${indent}RECT  0 0 $right $notch_bottom ;"
        lappend obstructions "${indent}RECT  0 $notch_bottom $notch_left $top ;"
        incr cut
        continue
    }
    lappend obstructions $line
}
set bloated_layers [regexp -all -line {^    LAYER \S+ ;$} [string range $text [string first "\n  OBS\n" $text] end]]
if {!$cut || $cut + [llength $dropped] + [llength $shaped] != $bloated_layers} {
    error "cut the notch from $cut, dropped [llength $dropped] and shaped [llength $shaped] of $bloated_layers obstruction layers"
}
if {[llength $shaped] != [dict size $exact]} {
    error "shaped [llength $shaped] of [dict size $exact] supply-pin layers"
}
foreach layer $dropped {
    if {$layer ni $free} {
        error "dropped the obstruction on $layer, which the block occupies"
    }
}
foreach layer {V9 Pad} {
    if {$layer in $occupied || [dict exists $exact $layer]} {
        error "the block occupies $layer, which the chip's grid needs"
    }
}

set file [open $lef w]
puts -nonewline $file [join $obstructions \n]
close $file

# ---------------------------------------------------------------- pin checks

# Every signal pin lies on the L's outline, on the layer of the database, and
# the supplies are the M9 straps.
proc on_outline {box width height notch_x notch_y} {
    lassign $box x0 y0 x1 y1
    set tolerance 1e-4
    expr {
        abs($x0) < $tolerance || abs($y0) < $tolerance
        || (abs($y1 - $height) < $tolerance && $x1 <= $notch_x + $tolerance)
        || (abs($x1 - $width) < $tolerance && $y1 <= $notch_y + $tolerance)
        || (abs($y1 - $notch_y) < $tolerance && $x0 >= $notch_x - $tolerance)
        || (abs($x1 - $notch_x) < $tolerance && $y0 >= $notch_y - $tolerance)
    }
}

set pins {}
set name ""
foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        dict set pins $name [list "" {}]
    } elseif {[regexp {^  END (\S+)$} $line]} {
        set name ""
    } elseif {$name ne "" && [regexp {LAYER (\S+) ;} $line -> layer]} {
        dict set pins $name [list $layer [lindex [dict get $pins $name] 1]]
    } elseif {$name ne "" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        lassign [dict get $pins $name] layer boxes
        dict set pins $name [list $layer [linsert $boxes end [list $x0 $y0 $x1 $y1]]]
    }
}

set errors {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
        lappend errors "$name missing"
        continue
    }
    lassign [dict get $pins $name] layer boxes
    set bpin [lindex [$bterm getBPins] 0]
    set db_layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} {
            lappend errors "$name on $layer"
        }
        continue
    }
    if {$layer ne $db_layer} {
        lappend errors "$name on $layer, $db_layer in the database"
    }
    foreach box $boxes {
        if {![on_outline $box $width $height $notch_x $notch_y]} {
            lappend errors "$name off the outline at $box"
        }
    }
}
if {[dict size $pins] != [llength [$block getBTerms]]} {
    lappend errors "[dict size $pins] pins for [llength [$block getBTerms]] ports"
}
if {[llength $errors]} {
    error "abstract pins: [llength $errors] errors: [lrange $errors 0 5]"
}
puts "views: $lef, [dict size $pins] pins, notch cut on $cut layers, no obstruction on [join $dropped {, }], on [join $shaped {, }] [join [lmap layer $shaped {llength [dict get $exact $layer]}] {, }] boxes beside the supply pins"
