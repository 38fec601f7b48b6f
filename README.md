# Delaware-CLIC

Delaware-CLIC is a blind iterative cross-link interference canceller for the
uplink of a dynamic-TDD 5G base station. It jointly detects the serving symbol
and the neighbor cell's downlink point on every tone by max-log ML,
re-estimates the interferer channel of each 2-PRB bundle by least squares, and
after one to three passes outputs the tones with the interference removed. It
is one flat ASAP7 macro, `clic`, at 1.0625 GHz (941 ps) with six SRAMs, and
processes one 273-PRB, 30 kHz carrier. The latest signed-off release is
1.2: a new layout of sources that hold ECO 1's change, the marker flag set
from a bit that each counter snapshot carries, one configuration for each
window's `ENABLE`, `PASSES` and `BLEND`, crossing buses loaded from registers
alone, and a floorplan whose every shape lies within the outline. Run 11 built it with `make signoff` and
gave SIGNOFF PASS with every project check passing, and `signoff run
--release` passed (runs/11_release_1_2.rst).

## Releases

Each release is listed below with the commit whose build gave its figures.

| Release | Commit | Run | Verdict | Change |
|---|---|---|---|---|
| 1.0 | 76423ee (stages 1 to 14 built at 2f3e28e, records up to 8088a5a) | run 05 | SIGNOFF PASS, also with `--release` | First release |
| 1.0.1 | 197415c | run 06 | SIGNOFF PASS, every project check passed | The abstract leaves V9 and the Pad layer free for the chip's top grid, and the views' read-back builds that grid; the routed database is release 1.0's |
| 1.1 | b52f5ba (ECO stage; main's d76b0e8 differs only in comments and the sign-off's exceptions) | run 08 | Not signed off: SIGNOFF OPEN (27 passed; routing and drc open), 16 corner-spacing faults beside the new cells in signoff/pending; every project check passed | ECO 1 on release 1.0's routed database: a `PASSES` write of 0 also sets the configuration error flag |
| 1.1.1 | 8768f24 | run 09 | SIGNOFF PASS for `clic` and `clic_eco1`, also with `--release`; every project check passed on both databases | ECO 1 routed as drawn: the router reads the held nets' shapes as drawn and keeps corner spacing to them, and the stage checks its region with every net regular; `make signoff` builds and signs off the ECO too; replaces 1.1 |
| 1.2 | eb24571 (flow; stages to global route kept from run 10 by their content keys), sign-off at 5d53335 | run 11 (run 10 stopped at its ECO stage) | SIGNOFF PASS, also with `--release`; every project check passed | New layout of the sources with ECO 1's change, the marker flag, window configuration and crossing-bus mends, and every shape inside the outline; replaces 1.1.1 |

Release 1.1 was made by `make eco1` and `make eco1-signoff` in run 06's
build (runs/08_eco1.rst) and left 16 corner-to-corner spacing faults beside
the new cells. Their cause was found on run 08's database
(runs/09_release_1_1_1.rst, section 2): the ECO's router held the untouched
nets as special nets whose shapes it read 9 nm longer at each line end than
drawn, so it could not see the rule (design review F6). Release
1.1.1 makes the same change with the shapes read as drawn, in the release
run itself: its ECO stage routes only the changed nets and their nearest
neighbours (106 nets) in a copy of the database cut to their region, in
15 minutes, and stops unless a check of that region with every net regular
finds no new fault.

Release 1.2's first layout (run 10, runs/10_release_1_2_attempt.rst) ended
its ECO stage on one M6 marker between a wire end and the notch, over the
SRAM that stands 20 nm from it. Run 11 routes with a keep-out strip along
that edge (specification, section 8.3), and both of its routings ended on no
marker.

![Routed layout, run 11](runs/routed_metal.png)

The picture shows run 11's GDS (release 1.2) on M2 to M7: the window SRAMs hang from the
top edge beside the empty notch, the estimates SRAM stands near the left edge
and the decisions SRAM at the right edge of the lower leg. Wires cross the
SRAMs on M5 to M7. runs/routed.png shows the same layout with the flip-flops
coloured by unit.

## Targets and results

The table below gives the specification's targets against the figures of
the latest signed-off layout, release 1.2 (run 11, sign-off at 5d53335).

| Target | Specification | Measured | Run, check |
|---|---|---|---|
| Core clock at SS | 941 ps | setup +16.8 ps (u_mf.term_sum[0].adder.high_a[0]_reg to sum[26]_reg), TNS 0, extracted, routed; +134.6 ps at TT, +192.8 ps at FF | run 11, signoff slack |
| Ring clock | 10 ns | met in both modes | run 11, signoff slack |
| Hold at every corner, both modes | met | +17.2 ps at FF (scan_in[3] to u_estimates.entry_data[49]_reg), +24.1 ps at TT, +34.5 ps at SS; shift mode alike | run 11, signoff slack |
| Port clock skew | at most 47.05 ps | 32.3 ps at SS, 35.4 ps at TT, 39.2 ps at FF (0 of 523 port registers over) | run 11, signoff clocks |
| Clock-pin slew at TT | at most 60 ps | 48.9 ps | run 11, signoff clocks |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | worst slew 281.1 ps against 320 ps at SS, every port buffered | run 11, signoff electrical |
| Throughput, two passes | at most 2,700 cycles a window | 2,461 (`window_cycles`, the mean over a 273-PRB symbol's windows) | run 11, signoff bench |
| Bit-exact against the model | all runs | 16 of 16 bench items pass, gate-level runs on both netlists | run 11, signoff bench and gatesim |
| Coverage | 90% lines and branches | 100% and 100% | run 11, signoff coverage |
| Mutants | 26 of 30, 14 of 20 | passed (86.7%, control 100%) | run 11, signoff mutants |
| Cells (estimate) | about 50,000 | 67,421 synthesized | run 11, signoff size |
| Die area (goal) | at most 34,533 um2 | 34,533 um2 (214.60 x 160.92 um) | run 11, signoff goals |
| SLVT share | at most 35% | 8.1% of cells (6,637 of 81,472) | run 11, scripts/density_report.tcl |
| Signal layers | M1 to M7, grid M8 and M9 | routed on M2 to M7, no router marker | run 11, signoff routing |
| Static IR drop | at most 2% per rail | 1.95% VDD, 1.73% VSS, fed from the chip's top grid (estimate; a row of clock buffers on one rail, runs/11_release_1_2.rst section 6) | run 11, signoff ir |
| DRC, LVS, antennas | clean | no judged DRC marker, LVS clean, no antenna violation | run 11, signoff drc, lvs, routing |
| Accumulator loop | met at SS with no exception | worst re-estimation accumulator +30.1 ps, worst of all accumulator groups +24.2 ps (a divider remainder), no exception covers one | run 11, scripts/accumulator_loop.tcl |
| Power | reported | 55.05 mW on the workload (estimate) | run 11, signoff power |
| Utilization | 54% at the floorplan | 54.2% of the L at the floorplan (scripts/check_floorplan.tcl), 58.4% routed (cells, taps and macros, fill excluded; scripts/density_report.tcl) | run 11 |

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
| `make route` | Clock trees with the port registers tuned, repair at SS, TT and FF, global routing, detailed routing with a keep-out strip along the notch's vertical edge, the scripted reroute of the router's last markers, the ECO stage (port skew by threshold-voltage swaps of clock buffers, slew, setup and hold repair in both modes on extracted parasitics, the whole block rerouted from its guides), the VT stage (setup at SS taken to 15 ps by threshold-voltage swaps on the worst paths, nothing moved or rerouted), and the extracted timing report with the routed picture |
| `make gds` | The GDS, streamed by KLayout with the platform's layer map; the SRAMs stay empty cells |
| `make views` | The hand-off views in build/clic/views (GDS, abstract LEF, SS and FF Liberty, netlist with and without supplies, SPEF, standalone SDC of both modes), each read back once by OpenROAD or KLayout |
| `make signoff` | Rebuilds what is missing up to the GDS, then writes the views and runs `signoff run signoff/clic.toml` (both modes, every corner) and the project's own checks below on the final database and netlists, counting every verdict in one tally (log in build/signoff-logs). `make signoff SIGNOFF_ARGS=--record` writes the run's figures to runs/signoff.csv after a change that moves them |
| `make check-floorplan` | Holds the detailed placement to the floorplan and scan targets |
| `python3 model/gen_cases.py` | Regenerates tests/cases from the reference model |
| `scripts/reset_sim.sh` | Four-state Icarus simulation: no control output unknown after reset (`--netlist` for the synthesized netlist) |
| `scripts/scan_shift.sh [DB]` | Flushes a pattern through all 16 scan chains of a stitched database's netlist (the final one in `make signoff`) |
| `openroad -exit scripts/density_report.tcl` | Utilization of the L, SLVT share against the 35% limit, and region and tile densities (`PLACED_DB=FILE`) |
| `openroad -exit scripts/accumulator_loop.tcl` | Every accumulator register-to-register path at SS, on extracted parasitics with `SPEF=FILE`, with no exception covering it |
| `openroad -exit scripts/port_skew.tcl` | Clock arrival at the port registers by port group against the mean over all registers of the clock, at SS on extracted parasitics (`DB=FILE SPEF=FILE`) |
| `openroad -exit scripts/power_sources.tcl` | Regenerates signoff/power_sources.toml, the IR feed points where the chip's top grid crosses the M9 straps |

ECO 1's patch and scripts stay in eco/, with signoff/clic_eco1.toml and the
unit tests of the ECO's region check (tests/test_eco1_check.py). They made
releases 1.1 and 1.1.1 on release 1.0's routed database. The sources now hold
the patch and the block is laid out again, so they are outside the build and
CI and run only at commit d4a4644, whose Makefile holds their targets (`make
eco1`, `make eco1-signoff`, `make eco1-image`).

`.ci/run` installs what is missing (make and git from Debian; pytest for the
`python3` that PATH gives, from PyPI when that is a Python of its own such as
pyenv's, from Debian when it is the system Python), stops when that `python3`
still can't import pytest, and calls `make ci`.

`make views` writes the hand-off views of the routed block and reads each one
back. The LEF's obstructions cover the L on the implant layers and M1 to M8
and leave the notch free. M9 carries the supply straps as pins and one short
strap end as its only obstruction, and V9 and the Pad layer are free, so that
the chip's top grid can cross the block. A small top built from the LEF
alone lays that grid over the block with pdngen and fails unless every one of
its 180 crossings with the 50 M9 straps lands through V9. The Liberty models are written at SS and FF in the functional mode, each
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

The RTL is frozen at commit 5b57849 (release 1.2). A later RTL change needs a
reason from a report, a review or a failing test, named in its commit
(specification, section 11).

## Open items

Release 1.2 meets every target of the specification, and signoff/pending is
empty. The static IR drop of 1.95% on VDD leaves 0.05% to the
specification's limit: the clock tree stage puts many clock buffers of both
trees on one rail across the die (runs/11_release_1_2.rst, section 6), and
the flow does not spread them. What the sign-off leaves out or estimates is
stated in its notes and in runs/11_release_1_2.rst, section 8: figures
through the SRAMs rest on their typical-only views, the SRAMs are black
boxes in DRC and LVS, the kit has no antenna rules and no LVS deck, and the
DRC deck ran on 75 of the die's 374 windows. Release 1.1.1 is rebuilt by
`make signoff` at d4a4644.

The stages of release 1.2 took, on this 15-core machine: synthesis 112 s,
placement stages 9 minutes, clock trees 483 s and global route 2,521 s (run
10), detailed route 3,633 s, the ECO stage 2,732 s (its router routes the
whole block again), the VT stage 295 s and finishing under 3 minutes (run
11), about 2 h 55 min from RTL to GDS. The views, sign-off and scripts of
`make signoff` took 24 minutes in run 11.
