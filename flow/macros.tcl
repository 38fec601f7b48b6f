# ==============================================================================
# macros.tcl
# SRAM placement, halos and channel blockages
# ==============================================================================

source flow/load.tcl
load_stage 1_floorplan.odb 0

set block [ord::get_db_block]
lassign [l_outline] width height notch_x notch_y

# One SRAM by master and instance name; anything but exactly one is an error.
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

proc place_sram {inst x y} {
    global site_width row_height
    set x [expr {floor($x / $site_width) * $site_width}]
    set y [expr {floor($y / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
    puts [format "%-40s %-18s (%8.3f, %8.3f) R0" [$inst getName] [[$inst getMaster] getName] $x $y]
}

# ---------------------------------------------------------------- find

set win_a_lo [find_macro fakeram_256x128 *win_a_lo*]
set win_b_lo [find_macro fakeram_256x128 *win_b_lo*]
set win_a_hi [find_macro fakeram_256x64  *win_a_hi*]
set win_b_hi [find_macro fakeram_256x64  *win_b_hi*]
set est      [find_macro fakeram_256x128 *est*]
set dec      [find_macro fakeram7_256x32 *dec*]

set column_width [ord::dbu_to_microns [[$win_b_lo getMaster] getWidth]]
set column_height [ord::dbu_to_microns [[$win_b_lo getMaster] getHeight]]
set hi_height [ord::dbu_to_microns [[$win_a_hi getMaster] getHeight]]
set dec_width [ord::dbu_to_microns [[$dec getMaster] getWidth]]
set dec_height [ord::dbu_to_microns [[$dec getMaster] getHeight]]

# ---------------------------------------------------------------- window block

# Three columns hang from the top edge against the notch, pins west into the
# channels: win_b_lo at the notch, then win_a_lo, then win_a_hi over win_b_hi.
set column_y [expr {$height - $column_height}]
set b_lo_x [expr {$notch_x - $column_width}]
set a_lo_x [expr {$b_lo_x - $macro_channel - $column_width}]
set hi_x [expr {$a_lo_x - $macro_channel - $column_width}]

place_sram $win_b_lo $b_lo_x $column_y
place_sram $win_a_lo $a_lo_x $column_y
place_sram $win_a_hi $hi_x [expr {$height - $hi_height}]
set a_hi_y [ord::dbu_to_microns [lindex [$win_a_hi getLocation] 1]]
place_sram $win_b_hi $hi_x [expr {$a_hi_y - $hi_height}]

# ---------------------------------------------------------------- estimates and decisions

# est stands on the bottom edge with the bundle and ring logic to its west.
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
place_sram $est $est_west_gap $core_bottom

# dec stands on the east edge of the lower leg, pins west to the re-estimation logic.
place_sram $dec [expr {$width - $dec_width}] [expr {($notch_y - $dec_height) / 2}]

# ---------------------------------------------------------------- halos

# The halo is cut out of the rows and blocked for the global placer, which
# does not see cut rows.
cut_rows -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        create_blockage -region [list \
            [expr {max(0.0, [ord::dbu_to_microns [$box xMin]] - $macro_halo)}] \
            [expr {max(0.0, [ord::dbu_to_microns [$box yMin]] - $macro_halo)}] \
            [expr {min($width, [ord::dbu_to_microns [$box xMax]] + $macro_halo)}] \
            [expr {min($height, [ord::dbu_to_microns [$box yMax]] + $macro_halo)}]]
    }
}

# ---------------------------------------------------------------- narrow strips

# A strip of rows narrower than min_row_strip between a macro and another macro
# or the core edge gets a hard blockage: it cannot hold taps and legal rows.
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}

set strips {}
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set east [expr {$y1 > $notch_y ? $notch_x : $width}]
    set north [expr {$x1 > $notch_x ? $notch_y : $height}]
    set west 0.0
    set south 0.0
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$other eq $box} continue
        if {$oy0 < $y1 && $oy1 > $y0} {
            if {$ox1 <= $x0} { set west [expr {max($west, $ox1)}] }
            if {$ox0 >= $x1} { set east [expr {min($east, $ox0)}] }
        }
        if {$ox0 < $x1 && $ox1 > $x0} {
            if {$oy1 <= $y0} { set south [expr {max($south, $oy1)}] }
            if {$oy0 >= $y1} { set north [expr {min($north, $oy0)}] }
        }
    }
    if {$x0 - $west > $macro_halo && $x0 - $west < $min_row_strip} { lappend strips [list $west $y0 $x0 $y1] }
    if {$east - $x1 > $macro_halo && $east - $x1 < $min_row_strip} { lappend strips [list $x1 $y0 $east $y1] }
    if {$y0 - $south > $macro_halo && $y0 - $south < $min_row_strip} { lappend strips [list $x0 $south $x1 $y0] }
    if {$north - $y1 > $macro_halo && $north - $y1 < $min_row_strip} { lappend strips [list $x0 $y1 $x1 $north] }
}

foreach strip [lsort -unique $strips] {
    create_blockage -region $strip
    puts [format "blockage (%8.3f, %8.3f) (%8.3f, %8.3f)" {*}$strip]
}

# Row pieces left shorter than the strip width take no cells either.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < [ord::microns_to_dbu $min_row_strip]} {
        odb::dbRow_destroy $row
    }
}

save_stage 2_macros.odb
