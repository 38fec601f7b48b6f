# Delaware-CLIC ECO 1: the same limits as the released block
# Flat ASAP7 macro, one level. Corners are the kit's SS (0.63 V, 100 C), TT and FF.

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2.0              # static drop on each supply net

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # grid on M8 and M9

# ---------------------------------------------------------------- clocks
# The first entry that matches a clock and mode binds.

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941              # 1.0625 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0               # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.300]

# ---------------------------------------------------------------- ports
# Budgets count from the mean clock arrival at the registers.

[[timing.port]]
name = ["tone_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["bnd_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 10.0]        # scan ports, idle in functional mode
output_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]        # tester budget in shift, 4 ns of 10 ns
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"   # clocks, resets and scan ports in every mode
load_ff = 10.0

# ---------------------------------------------------------------- power
# SRAM power for the IR analysis, from the specification.

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64 = 1.2
fakeram7_256x32 = 0.7

# ---------------------------------------------------------------- goals

[[goal]]
figure = "bench_window_cycles" # two passes, steady state; a 273-PRB symbol of 14 windows in 37,900 cycles
max = 2700

[[goal]]
figure = "die_area_um2"        # 214.60 x 160.92 um bounding box: the L at 54% starting utilization
max = 34533
