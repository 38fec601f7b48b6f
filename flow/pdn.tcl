# ==============================================================================
# pdn.tcl
# Supply grid: rails, M8 and M9 straps, SRAM stacks
# ==============================================================================

source flow/load.tcl
load_stage 4_taps.odb 0

# ---------------------------------------------------------------- nets

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid

# The M9 straps are the block's pins. VDD and VSS alternate at half the pitch,
# aligned so that the last strap ends just inside the east edge: dec stands
# flush there and lies under it and the strap before it, one of each net.
lassign [l_outline] width height notch_x notch_y
set m9_offset [expr {fmod($width - $strap_edge_gap - $m9_width, $m9_pitch / 2)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset $m9_offset

# Stacks to the rails are kept narrow to leave the vertical tracks free.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $strap_cut_pitch -max_columns $stack_columns

# ---------------------------------------------------------------- SRAM grid

# The SRAM supply pins run on M4 under the macro's obstruction; the M9 straps
# above reach them by stacks. The grid has no halo: one would cut the M8
# straps short beside the macro and leave their rails without a feed.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_pg_pins
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $strap_cut_pitch

pdngen

# ---------------------------------------------------------------- M8 straps

# The M8 straps go in a second pass without rails. In one grid with the rails
# pdngen cuts their stacks at every M8 strap and stops on the unfed rails.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE

# An M8 strap over rails of both nets would cut the rails of the other net off
# from M9, so each M8 strap is narrow and centred on a rail of its own net,
# which reaches M9 through it. Rows start in R0, so VSS lies on even multiples
# of the row height.
set rail_pair [expr {2 * $row_height}]
add_pdn_stripe -grid straps -layer M8 -width $m8_width -pitch $m8_pitch -starts_with GROUND \
    -offset [expr {10 * $rail_pair - $m8_width / 2}] \
    -spacing [expr {$m8_pitch / 2 - $row_height - $m8_width}]

add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch $strap_cut_pitch
pdngen -dont_add_pins

# ---------------------------------------------------------------- supply pins

# pdngen also makes pins of the rail ends on the left and right edges. The
# block's supply pins are its M9 straps only.
foreach net {VDD VSS} {
    foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                odb::dbBox_destroy $box
            }
        }
    }
}

save_stage 5_pdn.odb

