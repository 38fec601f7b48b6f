# Delaware-CLIC

Delaware-CLIC is a blind iterative cross-link interference canceller for the
uplink of a dynamic-TDD 5G base station. It jointly detects the serving symbol
and the neighbor cell's downlink point on every tone by max-log ML,
re-estimates the interferer channel of each 2-PRB bundle by least squares, and
after one to three passes outputs the tones with the interference removed. It
is one flat ASAP7 macro, `clic`, at 1.0625 GHz (941 ps) with six SRAMs, and
processes one 273-PRB, 30 kHz carrier. The design is not signed off yet:
the whole sign-off of run 04 leaves setup at SS (10.0 ps on 19 endpoints),
hold at FF (3.9 ps on two SRAM data inputs), the port registers' clock skew
and three slew violations open, as listed in signoff/pending.

![Routed layout, run 04](runs/routed_metal.png)

The picture shows run 04's GDS on M2 to M7: the window SRAMs hang from the
top edge beside the empty notch, the estimates SRAM stands near the left edge
and the decisions SRAM at the right edge of the lower leg. Wires cross the
SRAMs on M5 to M7. runs/routed.png shows the same layout with the flip-flops
coloured by unit.

## Targets and results

The table below gives the specification's targets against the latest
measured figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS | 941 ps | setup -10.0 ps on 19 endpoints (bnd_out_ready fan-out), extracted, routed | run 04 before its ECO, 11b5be0, open |
| Ring clock | 10 ns | met in the same run | run 04, 11b5be0 |
| Hold at every corner, both modes | met | -3.9 ps at FF on 2 SRAM data inputs (estimate), TT and SS met | run 04, 11b5be0, open |
| Port clock skew | at most 47.05 ps | 63.7 ps at SS (115 of 523 port registers over) | run 04, 11b5be0, open |
| Clock-pin slew at TT | at most 60 ps | 44.1 ps | run 04, 11b5be0 |
| Slew, capacitance, port buffers | Liberty limits, a buffer at every port | 3 pins at 346.4 ps against 320 ps; every port buffered | run 04, 11b5be0, open |
| Throughput, two passes | at most 2,700 cycles a window | 2,461 (`window_cycles`) | signoff bench, run 04 |
| Bit-exact against the model | all runs | 16 of 16 bench items pass, gate-level runs on both netlists | signoff bench and gatesim, run 04 |
| Coverage | 90% lines and branches | 100% and 100% | signoff coverage, run 04 |
| Mutants | 26 of 30, 14 of 20 | passed (86.7%, control 100%) | signoff mutants, run 04 |
| Cells (estimate) | about 50,000 | 67,659 synthesized | signoff size, run 04 |
| Die area (goal) | at most 34,533 um2 | 34,533 um2 (214.60 x 160.92 um) | signoff goals, run 04 |
| SLVT share | at most 35% | 8.4% of cells | run 04, scripts/density_report.tcl |
| Signal layers | M1 to M7, grid M8 and M9 | routed on M2 to M7, no router marker | run 04, signoff routing |
| Static IR drop | at most 2% per rail | 1.24% VDD, 1.03% VSS, fed from the chip's top grid (estimate) | run 04, signoff ir |
| DRC, LVS, antennas | clean | no judged DRC marker, LVS clean, no antenna violation | run 04 |
| Power | reported | 54.49 mW on the workload (estimate) | run 04 |
| Utilization | 54% at the floorplan | 54.2% of the L at the floorplan, 57.8% routed (cells and macros, fill excluded) | run 04, scripts/density_report.tcl |

Figures through the SRAMs rest on their typical-only Liberty with a 10%
derate and are estimates. `ENGINES` is 4, the accepted value whose cell count
lies nearest the planned 50,000 (87,638 cells at the first synthesis against
121,099 at 8 and 197,602 at 16). At that value the design is about 35% above
the estimate after synthesis.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. `build/` may be a link to a cache folder.

| Command | Does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its gate and floorplan check, and `signoff run --early` on the placed database |
| `make place` | Synthesis through detailed placement with the timing report and picture |
| `make route` | Clock trees with the port registers tuned to their mean arrival, repair at SS, TT and FF, global and detailed routing, the scripted reroute of the router's last markers, the ECO stage (repair in both modes on extracted parasitics, incremental reroute), and the extracted timing report with the routed picture |
| `make gds` | The GDS, streamed by KLayout with the platform's layer map; the SRAMs stay empty cells |
| `make views` | The hand-off views in build/clic/views (GDS, abstract LEF, SS and FF Liberty, netlist with and without supplies, SPEF, standalone SDC of both modes), each read back once by OpenROAD or KLayout |
| `make signoff` | Rebuilds what is missing up to the GDS, builds the views, runs `signoff run signoff/clic.toml` (both modes, every corner) and the project's own checks below on the final database and netlists, and counts their verdicts; `make signoff SIGNOFF_ARGS=--record CI_JOBS=14` writes the run's figures to runs/signoff.csv after a change that moves them |
| `make check-floorplan` | Holds the detailed placement to the floorplan and scan targets |
| `python3 model/gen_cases.py` | Regenerates tests/cases from the reference model |
| `scripts/reset_sim.sh` | Four-state Icarus simulation: no control output unknown after reset (`--netlist` for the synthesized netlist) |
| `scripts/scan_shift.sh [DB]` | Flushes a pattern through all 16 scan chains of a stitched database's netlist (the final one in `make signoff`) |
| `openroad -exit scripts/density_report.tcl` | Utilization of the L, SLVT share against the 35% limit, and region and tile densities (`PLACED_DB=FILE`) |
| `openroad -exit scripts/accumulator_loop.tcl` | Every accumulator register-to-register path at SS, on extracted parasitics with `SPEF=FILE`, with no exception covering it |
| `openroad -exit scripts/port_skew.tcl` | Clock arrival at the port registers by port group against their mean, at SS on extracted parasitics (`DB=FILE SPEF=FILE`) |
| `openroad -exit scripts/power_sources.tcl` | Regenerates signoff/power_sources.toml, the IR feed points where the chip's top grid crosses the M9 straps |

`.ci/run` installs what is missing and calls `make ci`.

`make views` writes the hand-off views of the routed block and reads each one
back. The LEF's obstructions cover the L on every layer and leave the notch
free. The Liberty models are written at SS and FF in the functional mode, each
in an OpenROAD session of its own, from the extracted parasitics. The SDC of
each mode is written with every value resolved and sources no file. The
extraction rules hold one model, so one SPEF serves both corners. The SRAMs
have no layout in the kit and stay empty cells in the GDS. The target fails
when any view cannot be read.

## Documents

- doc/spec.rst: the specification (numerics, passes, memories, sizing).
- doc/interface.rst: ports, bundle port, register ring, resets.
- doc/integration.rst: the integration notes (pins, notch, supply feed, clock latency, port budgets, resets, scan, views).
- doc/design_review.rst: the review findings and the runs that cover them.
- doc/verification.rst: bench runs, coverage and mutant survivors.
- runs/: the run table and the records of the runs.

## RTL freeze

The RTL is frozen at commit 71c8a0f. The first whole sign-off of the routed
block (run 03) called for no RTL change: its open items are mended in the
flow. A later RTL change needs a reason from a report, a review or a failing
test, named in its commit.

## Open items

The items that the whole sign-off of run 04 leaves open stand in
signoff/pending, each with its figure: setup at SS on the `bnd_out_ready`
fan-out, hold at FF on two SRAM data inputs, the port registers' clock skew
and three pins over the slew limit. Run 04's figures are from before its ECO
stage (runs/04_closure.rst). The ECO stage's router stopped on run 04 with
DRT-1231 on an untouched pin beside a new cell, and again when it rerouted the
nets of every neighbour too, so `make signoff` stops at its ECO stage until
that is mended. A clean `make signoff` rebuilds the block in
about three hours on eight threads, most of it in global and detailed
routing and the ECO stage.
