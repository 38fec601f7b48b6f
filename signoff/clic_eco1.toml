# ==============================================================================
# clic_eco1.toml: sign-off of ECO 1 on the released block
# ==============================================================================

include = ["signoff/clic_eco1.limits.toml", "signoff/power_sources.toml"]
name    = "clic_eco1"
design  = "build/eco1/design.json"
patience = 4

# ------------------------------------------------------------------ files

# The patched RTL's netlist from the release's synthesis script, and the ECO's
# database, finished in build/eco1 by make eco1-finish.
[files]
synth = "build/eco1/synth/build/clic/synth.v"
odb   = "build/eco1/build/clic/final.odb"
gds   = "build/eco1/build/clic/final.gds"

# ------------------------------------------------------------------ modes

[[mode]]
name = "func"
sdc  = ["constraints/clic_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clic_shift.sdc"]

# ------------------------------------------------------------------ macros

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ------------------------------------------------------------------ crossings

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.request_reg", "u_config.snapshot_acknowledge_reg"]
to     = ["u_config.core_sync.first_stage[*]_reg"]
reason = "ring levels held until the core's answer returns, taken into clk by two flip-flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.acknowledge_reg", "u_config.snapshot_request_reg", "u_config.cfg_loaded_reg"]
to     = ["u_config.ring_sync.first_stage[*]_reg"]
reason = "core levels that change once a handshake step, taken into ring_clk by two flip-flops"

[[crossing]]
scheme = "qualified"
from   = ["u_config.config_bus[*]_reg"]
to     = ["u_config.cfg_*_reg"]
reason = "written only as a transfer starts and held until the acknowledge is back, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config.snapshot_bus[*]_reg"]
to     = ["u_ring.windows[*]_reg", "u_ring.saturations[*]_reg", "u_ring.marker_errors[*]_reg", "u_ring.marker_flag_reg"]
reason = "written only as a snapshot starts and held until the acknowledge is back, loaded on the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_core.*_reg"]
modes  = ["func"]
reason = "asynchronous assertion, released into clk by its own two flip-flops"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_reset_ring.*_reg"]
modes  = ["func"]
reason = "asynchronous assertion, released into ring_clk by its own two flip-flops"

# Shift needs entries of its own. Scan has no reset bypass, and the reset
# flip-flops keep their cells outside the chains, so the same structure holds.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_reset_core.*_reg", "u_reset_ring.*_reg"]
modes  = ["shift"]
reason = "the reset synchronizers are not scanned and keep their clears in shift"

# ------------------------------------------------------------------ scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ------------------------------------------------------------------ frozen

# The old cone's seven gates that feed nothing but the flag are removed. The
# fill within 4 um of the new cells is also taken out and placed again (run
# 08: 359 removed, 314 added), which the placement item does not count: run
# 08's first sign-off failed with FILLER_* listed here, as an exception that
# matched no change.
[frozen]
start  = "build/clic/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_117307_", "_117308_", "_117309_", "_117310_", "_117311_", "_117314_", "_117315_"]
reason = "ECO 1 replaces the cone of u_ring.config_flag_reg, and the old cone's gates that fed nothing else go"

# ------------------------------------------------------------------ ECO size
# From the patch: the new cone has 57 cells behind 34 register outputs, and
# up to seven hold buffers may go in front of the flag's input. The edit
# changes the pins of 98 nets (run 07); up to 22 more may be rerouted where
# the router stops on an untouched pin.

[[goal]]
figure = "cells_added"
max    = 64

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 120
