===========================================================
Run 11: release 1.2, the new layout with the notch keep-out
===========================================================

Run 11 is the release run of release 1.2: the sources of run 10 (ECO 1's
change in the RTL, the marker flag, one configuration for every window, the
crossing buses loaded from registers, every shape inside the outline) with
one flow change, a keep-out strip along the notch's vertical edge in the
detailed routing stage (eb24571). Every figure below comes from this run
unless another run is named.

1 The run
=========

The run was made in a clean clone of eb24571 with a build folder of its own,
on this 15-core machine, with an environment of the system's PATH, FLOW_HOME
and PDK_ROOT, and no other heavy job beside it.

Each stage of the flow keys on the content of its scripts, its settings and
its input database (flow/stamp.sh). eb24571 changes flow/detail_route.tcl
alone, so synthesis and stages 1 to 12 (floorplan to global route) have the
same inputs as in run 10. Their databases and keys were copied from run 10's
build folder with their dates, and before the start every key was computed
again from eb24571's files: synthesis and the twelve stages gave run 10's
keys, and the detailed routing stage a new one. ``make signoff-build`` then
ran detailed routing and every stage after it, from 17:14 to 19:08 UTC on
2026-12-25. Stages 1 to 12 were therefore not run again here; run 10's
record gives their figures (runs/10_release_1_2_attempt.rst, sections 1 and
2). A make from an empty build folder would run them with the same scripts
and inputs.

Sign-off then ran three times on that build, all with 12 jobs:

- ``make signoff SIGNOFF_ARGS=--record`` at eb24571, 19:08 to 19:32 UTC:
  views, sign-off and the project's scripts. Sign-off failed on one item
  only, signoff/pending's row for run 10's router marker, for which nothing
  failed any more (``nothing fails under the pending row clic:routing:
  remove the row``); every other check passed, the record check wrote the
  run's figures to runs/signoff.csv, and the eight project steps passed.
  5d53335 removes the row and commits that file.
- ``make signoff`` at 5d53335, on the same build (make rebuilt nothing),
  19:31 to 19:52 UTC: SIGNOFF PASS and every project step passed
  (sections 5 and 7).
- ``signoff run signoff/clic.toml --release -j 12 --out build/signoff-release``
  at 5d53335 on the same build, 19:52 to 20:06 UTC: ``SIGNOFF PASS clic: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults`` with the
  release bars applied.

2 The keep-out at the notch
===========================

Run 10's ECO stage routed the whole block again and ended on one marker::

    violation type: Metal Spacing
        srcs: obstruction: ... net:net2955
        bbox = (128.6750, 111.3600) - (128.7360, 111.3920) on Layer M6

``win_b_lo`` stands at x = 111.996 to 128.716 um, 20 nm west of the notch,
whose obstruction covers every routing layer from x = 128.736 um. The SRAM
obstructs M1 to M4, so over it M5 to M7 are free up to the notch, and the 96
channel pins ``tone_data[191:96]`` enter there on M6, 0.40 um deep, about
0.55 um apart (from y = 106.752 to 158.656 um). The marker lay midway
between two of them (at y = 111.13 and 111.68 um): a wire end 30 nm from the
obstruction, where M6 asks for 32 nm, which the router kept from its 45th
pass to its 64th.

flow/detail_route.tcl now obstructs a strip 0.2 um wide west of the notch's
vertical edge, from the notch's bottom (y = 104.490 um) to the top edge,
before filling and routing. On M2 to M5 and M7 the strip is one rectangle;
on M6 it is cut into 97 rectangles that leave each channel pin's track open
with 48 nm (M6's corner spacing) clear of the pin on either side, so that
the neighbouring tracks stay shut. The stage stops unless it finds exactly
96 M6 pins on that edge; the same lines run on run 11's macro-placement
database, before the pins are placed, stopped with ``keep-out: 0 M6 pins on
the notch's vertical edge, 96 expected``. The log reads::

    keep-out: x 128.536 to 128.736 um on M2, M3, M4, M5, M7, 97 boxes on M6 around 96 pins

A trial on run 10's global-route database, before the run, found no supply
shape inside the strip. The pins stay reachable: each reaches 0.40 um into
the block, 0.2 um beyond the strip. Both routings of the run ended on 0
markers, and sign-off's routing check found no violation, short or open.

3 Stages
========

The table below gives the stage times from the run's logs (run 10's for
stages it did not rerun).

======================  ========  ================================================
Stage                   Time (s)  Result
======================  ========  ================================================
Synthesis (run 10)      112       67,421 cells
Floorplan to placement  541       setup +15.3 ps after repair
(run 10)
Clock trees (run 10)    483       setup +5.0 ps, hold -0.0 ps
Global route (run 10)   2,521     no overflow, setup -13.0 ps, TNS -36.8 ps
Detailed route          3,633     0 markers after 8 passes (8 threads),
                                  486,705 um of wire
Reroute of markers      3         nothing to do
ECO stage               2,732     17 clock-buffer swaps, 7 slew buffers, 173 cells
                                  resized and 1 buffer for setup, 391 hold buffers
                                  and 2 for shift-mode hold; whole block
                                  rerouted, 0 markers (12 threads)
VT stage                295       3 swaps, setup -30.9 to +16.8 ps
Finish, GDS, pictures   23        
Routed timing report    142       setup +16.8 ps, hold +17.4 ps
======================  ========  ================================================

4 ECO and VT stages
===================

The ECO stage's port-skew swaps were those of run 10's second start, on the
same database::

    port skew before         mean 439.6 ps, -31.4 to +85.6 ps (u_tone_in.pin_data\[30\]_reg)
    port skew after swaps    mean 439.0 ps, -30.8 to +28.2 ps (u_tone_in.pin_data\[139\]_reg)

Its repair took setup at SS from -41.4 to +25.0 ps on the extraction of the
routed block. It then destroyed every signal wire (81,086) and routed the
block again from the renewed guides; the router's marker counts were
17,144, 2,501, 1,875, 173, 77, 46, 46, 2, 2 and 0. Its own extraction after
the reroute read, in ps::

    mode   corner check      before      after  result
    func   slow   setup       -41.9      -30.9  ok
    func   slow   hold         30.9       34.5  ok
    func   typ    setup       135.7      134.6  ok
    func   typ    hold         13.5       24.1  ok
    func   fast   setup       195.8      194.1  ok
    func   fast   hold          5.5       17.4  ok
    shift  slow   hold         21.4       52.8  ok
    shift  typ    hold          7.8       34.0  ok
    shift  fast   hold          1.3       18.7  ok

The -30.9 ps path is the hold-buffer chain into the window SRAMs' data
inputs that run 10 met at -21.1 ps. The VT stage swapped its last buffer to
LVT and then SLVT, and one XNOR2 to LVT::

    vt: hold3186                 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, setup -30.9 -> +6.7 ps, hold +17.4 ps
    vt: hold3186                 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, setup +6.7 -> +14.2 ps, hold +17.4 ps
    vt: _102470_                 XNOR2x2_ASAP7_75t_R -> XNOR2x2_ASAP7_75t_L, setup +14.2 -> +16.8 ps, hold +17.4 ps

5 Sign-off
==========

``make signoff`` at 5d53335 ended::

    SIGNOFF PASS clic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 9 passed, 0 failed

Not applicable: frozen (the configuration freezes nothing), antenna (the
kit has no antenna rules), rebuilt (no committed view is listed), levels (no
hardened block inside) and faults (no project fault is listed). The record
check compared 16 figures with the runs/signoff.csv that the first sign-off
had written, and passed. Among the checks: the bench passed 16 of 16 items
(``window_cycles`` 2,461), the gate-level runs passed on the synthesized and
the final netlist, coverage read 100% of 1,226 lines and 548 branches, the
mutant check caught 26 of 30 (the same four survivors as release 1.0) and
20 of 20 in control logic, equivalence proved all 10,813 registers and 207
outputs equal to the synthesized netlist, the crossings check passed the
mended buses' entries, LVS found no short or open among 82,264 nets, the
kit's deck judged no marker (on 75 of 374 windows), and the routing check
found no violation, short or open.

The table below gives the main figures against release 1.1.1's (run 09,
release 1.0's block) and run 10's trial sign-off.

==============================  ===========================  ===========================  ===========================
Figure                          Release 1.1.1 (run 09)       Run 10 trial (by hand)       Release 1.2 (run 11)
==============================  ===========================  ===========================  ===========================
Setup, func, SS                 +5.8 ps                      +15.0 ps                     +16.8 ps
                                                                                          (u_mf.term_sum[0].adder,
                                                                                          high_a[0] to sum[26])
Setup, func, TT / FF            n.r.                         n.r.                         +134.6 / +192.8 ps
Hold, func, FF                  +11.0 ps                     +16.9 ps                     +17.2 ps (scan_in[3] to
                                                                                          u_estimates.entry_data[49])
Port skew, clk, SS / TT / FF    n.r.                         32.3 / 35.4 / 38.6 ps        32.3 / 35.4 / 39.2 ps
Clock-pin slew, TT              n.r.                         49.4 ps                      48.9 ps
Worst slew, SS                  n.r.                         276.6 ps                     281.1 ps
Static IR drop, VDD / VSS       n.r.                         1.95% / 1.73% (estimate)     1.95% / 1.73% (estimate)
Power                           54.57 mW (estimate)          55.05 mW (estimate)          55.05 mW (estimate)
Wire length                     n.r.                         486,990 um                   486,819 um
Router markers, judged DRC      0, 0                         1, n.r.                      0, 0
Synthesized cells               67,659                       67,421                       67,421
==============================  ===========================  ===========================  ===========================

n.r.: not repeated here; runs/09_release_1_1_1.rst gives release 1.1.1's
other figures.

6 The IR drop
=============

The static drop is 1.95% on VDD (13.7 mV at ``clkbuf_leaf_77_mf_clk``,
52.2, 74.8 um) and 1.73% on VSS (12.1 mV at ``clkbuf_4_3__f_mf_clk``, 48.3,
75.1 um), under the specification's 2% but above the 1.5% for which the
grid was sized (specification, section 8.5). Release 1.0's layout read 1.25%
and 1.03%. These are estimates, because the SRAMs' powers are the
specification's figures.

The cause was read from the sign-off's VDD voltage file (the trial sign-off
of run 10, whose layout up to global route is run 11's, gave the same
counts): of the 194 VDD rails that carry a clock buffer, the median carries
3, and the rail at y = 74.79 um carries 67 (25 leaf buffers of ``mf_clk``,
20 of the engines' gated clocks, 6 of ``clk_regs`` and further branch
buffers and clock loads), with a mean drop along the rail of 6.2 mV, against
3.1 and 3.7 mV on the rails beside it and 1.1 mV on the median rail. The next are
the rails at y = 74.25 um (39) and 160.11 um (34, the SRAM clock buffers
under the top edge, 13 mV at x = 50 to 70 um). The tree builder puts many
leaf buffers of both trees in one row across the die. The clock tree stage
does not spread them, and no change was made for this release, since the
drop meets the limit; section 8 lists it.

7 Views and project steps
=========================

``make views`` wrote every hand-off view and read each one back: the
read-back top links the block from its LEF (214.596 x 160.92 um, 555 pins,
28 obstructions, notch open) and both Liberty models, the chip's grid
read-back found 180 of 180 crossings landed on the 50 M9 straps by 74,520 V9
cuts, and views_gds.py found every shape of the GDS within the LEF's
outline. The LEF's M9 pins end at y = 160.92 um and M9 has no obstruction.
The integration notes carry the views' figures (pins, supplies, latency,
insertion delay, output arcs, reference registers, scan chains, read-back
timing) and list what changed since release 1.1.1 (section 12).

The project's steps in ``make signoff`` passed on the final database and
netlists:

- scan shift: 16 chains flushed, lengths 709 (twelve), 710 (three) and 171,
  every bit as expected (159 s);
- reset, four-state: 8 control outputs known at every edge after release on
  the RTL (11,495 samples) and on the synthesized netlist from all ones and
  three random starts (45,980 samples);
- density: utilization of the L 0.584, SLVT 8.1% (6,637 of 81,472 cells),
  lower leg 0.475, elbow 0.615, upper leg 0.549, worst 20 um tile 0.758;
- accumulator loop: 717 registers in five groups, worst slack +24.2 ps (a
  divider remainder), re-estimation accumulators +30.1 ps, no exception
  covers one;
- port skew: the port registers of ``clk`` lie from -30.7 to +28.6 ps about
  the mean of all 10,640 registers (438.8 ps at SS), those of ``ring_clk``
  from -1.0 to +3.4 ps;
- floorplan check on the final database: passed (utilization at the
  floorplan 0.542, every macro, halo, notch and chain item).

8 What this run does not show
=============================

- Stages 1 to 12 were copied from run 10 by their content keys, not run
  again in this run (section 1).
- The static IR drop of 1.95% leaves 0.05% to the limit; its cause is a
  row of clock buffers on one rail (section 6), which the flow does not
  prevent. A layout whose tree lands differently could read more.
- The reset race of the crossing buses lies inside a setup window and no
  simulation shows it. The RTL was read for it, and sign-off's crossing
  check passed.
- Figures through the SRAMs rest on their typical-only views and are
  estimates; the SRAMs are black boxes in DRC and LVS; the kit has no LVS
  deck and no antenna rules; the DRC deck ran on 75 of the die's 374
  windows.
