# ==============================================================================
# clic_func.sdc
# Functional mode constraints for clic
# ==============================================================================

# ---------------------------------------------------------------- clocks

set clk_period  941
set ring_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/clic_environment.sdc

# ---------------------------------------------------------------- port budgets

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# tone input
set tone_in [get_ports {tone_valid tone_first tone_symbol tone_data[*]}]
set_input_delay  {*}$core -max 330 $tone_in
set_input_delay  {*}$core -min 0   $tone_in
set_output_delay {*}$core -max 330 [get_ports tone_ready]
set_output_delay {*}$core -min 0   [get_ports tone_ready]

# cleaned output
set_input_delay  {*}$core -max 425 [get_ports out_ready]
set_input_delay  {*}$core -min 0   [get_ports out_ready]
set_output_delay {*}$core -max 425 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {out_valid out_data[*]}]

# bundle port
set bnd_in  [get_ports {bnd_in_valid bnd_in_data[*] bnd_out_ready}]
set bnd_out [get_ports {bnd_in_ready bnd_out_valid bnd_out_data[*]}]
set_input_delay  {*}$core -max 515 $bnd_in
set_input_delay  {*}$core -min 0   $bnd_in
set_output_delay {*}$core -max 515 $bnd_out
set_output_delay {*}$core -min 0   $bnd_out

# register ring
set ring_in  [get_ports {ring_in_valid ring_in_first ring_in_data[*] ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data[*]}]
set_input_delay  {*}$ring -max 5000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# scan, idle here, at 10% of the chain's clock period
set scan_core_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core -max [expr {0.10 * $clk_period}] $scan_core_in
set_input_delay  {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max [expr {0.10 * $clk_period}] $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay  {*}$ring -max [expr {0.10 * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay  {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max [expr {0.10 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

source constraints/clic_exceptions.sdc
