# ==============================================================================
# synth.tcl
# Yosys synthesis of clic to ASAP7 cells
# ==============================================================================

yosys -import
source flow/settings.tcl

# ---------------------------------------------------------------- libraries

set libs {}
foreach vt $vt_logic {
    foreach kind $lib_kinds {
        lappend libs $build/lib/asap7sc7p5t_${kind}_${vt}VT_SS_nldm_[dict get $lib_dates $kind].lib
    }
}
set flop_lib $build/lib/asap7sc7p5t_SEQ_${vt_flops}VT_SS_nldm_220123.lib
lappend libs $flop_lib

set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $macro_masters {
    read_liberty -overwrite -setattr liberty_cell -lib $platform/lib/NLDM/$macro.lib
}

# ---------------------------------------------------------------- elaboration

foreach file $::env(RTL) {
    read_verilog -defer -sv $file
}
hierarchy -check -top $design

# ---------------------------------------------------------------- coarse

synth -top $design -run :fine
opt -purge
design -save coarse

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

# ---------------------------------------------------------------- units

# A hierarchical mapping gives the cell count of each unit. It is not kept:
# constants and logic do not cross module ports there.
synth -top $design -run fine:check -noabc
dfflibmap -liberty $flop_lib {*}$dont_use_args
abc -D $abc_delay_ps {*}$lib_args {*}$dont_use_args -constr $constraints
opt_clean -purge
tee -q -o $reports/synth_units.txt stat -hierarchy {*}$lib_args

# ---------------------------------------------------------------- flat mapping

design -load coarse
synth -top $design -flatten -run coarse:fine
synth -top $design -run fine:check -noabc

# Registers take the names of the wires they drive, for equivalence and for
# the scan chain file.
yosys rename -wire -suffix _reg
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Adders go to ABC as gates: the FA/HA adder map is slower at this clock.
abc -D $abc_delay_ps {*}$lib_args {*}$dont_use_args -constr $constraints
opt_clean -purge

# ---------------------------------------------------------------- netlist

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

tee -q -o $reports/synth_check.txt check -assert -mapped
tee -q -o $reports/synth_stat.txt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
