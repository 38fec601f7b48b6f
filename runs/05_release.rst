==================================
Run 05: port skew, ECO and release
==================================

Run 05 is the release run: ``make signoff`` from a clean checkout with an
empty build folder. Stages 1 to 14 were built from a clean clone of 2f3e28e.
Before its ECO stage the clone moved to 76423ee, whose changes to the flow
touch only the ECO stage (flow/eco.tcl, flow/port_registers.tcl) and the
Makefile, so the content keys of stages 1 to 14 did not change and make went
on from the reroute stage. The RTL is 71c8a0f, unchanged. The sign-off ran
three times on that one build: with ``--record`` at 76423ee, then ``make
signoff`` and ``signoff run --release`` side by side at 59932a4, which adds
the recorded figures and empties signoff/pending (section 6).

Stages 1 to 14 reproduced run 04: the tree stage and global route have the
same content keys, and the ECO stage read the same slacks and arrivals on the
routed block as on run 04's (+5.1 ps setup at SS, -3.9 ps hold at FF, port
registers from -14.7 to +63.9 ps).

1 The port skew's reference
===========================

The specification holds each register on a port path within 5% of the period
(47.05 ps) of the clock's mean arrival, at every corner. Sign-off's report of
run 04 named that mean: 401.7 ps at SS, the mean over all 10,628 registers of
``clk``, against ``u_tone_in.pin_data[68]_reg`` at 465.4 ps::

    port_skew/func/SS/clk  0.06373 ns (at most 0.04705), u_tone_in.pin_data[68]_reg/CLK at 0.4654, mean 0.4017; 115 of 523 port registers over

The tree stage's tuning (runs 03 and 04) measured each port register against
the mean of the 515 port registers alone, 493 ps on placement parasitics. The
192 late tone input registers pull that mean up, so a register that the
tuning left at +40 ps was about +64 ps from the mean of all registers. The
taps' routed delays were not the cause that run 04's record supposed.

The flow's latest arrival at SS is 1.078 times sign-off's figure on every one
of the 10,628 clock pins of run 04 (sign-off's is 0.923 to 0.939 of the
flow's): 5% comes from the late derate against sign-off's arrival midway
between early and late, about 2.5% from extraction. scripts/port_skew.tcl now
reports against the mean of all registers; on run 04's routed database it
gives (flow extraction, SS, ps)::

    clock      group            registers   mean_ps    low_ps   high_ps
    clk        bnd_in_data            100     +14.5      +5.7     +22.7
    clk        bnd_out_data            96      +0.7     -14.7     +20.4
    clk        out_data                96     +12.8      +0.2     +22.5
    clk        tone_data              192     +40.0      +3.5     +63.9
    clk        tone_valid               1     +63.5     +63.5     +63.5
    clk        ports                  515     +21.0     -14.7     +63.9
    clk        all registers        10628     433.2

2 The fix: faster clock buffers on the late branch
==================================================

The late registers are the tone input registers at the top of the lower leg,
fed from the root at x 108 um through the first three levels of the tree at
x 40 to 75 um and back over 60 to 140 um of branch wire, in run 04 through
the tap that the tree stage added. This is the third attempt at the port
skew: run 03 had no tuning, run 04 moved leaves to taps on placement
parasitics, and run 05 tunes on the routed block against the right mean.

The ECO stage swaps the clock buffers on the path of the latest port
register, nearest the register first, to the same cell in the next lower
threshold voltage. The RVT, LVT and SLVT cells' layouts differ only in the
threshold-voltage layer (compared in the kit's LEF), so the routed wires and
their parasitics stay valid and each swap is timed exactly. A swap is kept
only if it brings that register nearer the mean and no port register falls
more than 30 ps early; the stage stops when the latest is within 30 ps. The
stage's log reads (first and last of 22 swaps)::

    port skew before: 515 port registers, 10628 sinks, mean 433.2 ps, -14.7 to +63.9 ps (u_tone_in.pin_data\[68\]_reg)
    port skew: clkbuf_port_9            BUFx12_ASAP7_75t_R -> BUFx12_ASAP7_75t_L, u_tone_in.pin_data\[68\]_reg +63.9 -> +53.9 ps, all -14.7 to +63.5 ps
    port skew: clkbuf_3_3_0_clk_regs    BUFx12_ASAP7_75t_R -> BUFx12_ASAP7_75t_L, u_tone_in.pin_data\[67\]_reg +35.1 -> +22.9 ps, all -14.3 to +32.4 ps
    port skew: clkbuf_leaf_88_clk_regs  BUFx12_ASAP7_75t_R -> BUFx12_ASAP7_75t_L, u_tone_in.tone_ready_reg +32.4 -> +19.7 ps, all -14.3 to +31.5 ps
    port skew: clkbuf_tap_0             BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL, u_tone_in.pin_data\[68\]_reg +31.5 -> +22.4 ps, all -14.2 to +23.3 ps
    port skew after: 22 swaps, mean 432.6 ps, -14.2 to +23.3 ps (u_estimates.entry_data\[37\]_reg)

Seven of the nine port leaf buffers and their tap ended in SLVT and two in
LVT; the other tone leaf (``clkbuf_leaf_82_clk_regs``) ended in SLVT, and the
branch buffer above it (``clkbuf_3_3_0_clk_regs``) and the leaf of
``u_tone_in.tone_ready_reg`` in LVT. All 13 swapped cells are clock buffers
on the tone branch.

3 The rest of the ECO stage
===========================

After the swaps the stage repaired slew and capacitance with 10% margin (five
buffers on four nets; run 04 had three pins over the limit at sign-off, which
the flow's extraction saw as one), setup at SS, TT and FF to 25 ps (74
endpoints, 102 cells resized and three buffers, from +5.1 ps; sign-off had
read -10.0 ps where the flow read +5.1 ps), and hold to 20 ps (441 endpoints,
475 buffers, from -3.9 ps). The shift mode listed no hold endpoint under 5 ps.
592 cells were added or resized in all. Legalization moved only those, the
furthest 46.7 um (a slew buffer that repair had put over an SRAM), and fill
was replaced within 3 um of them.

Run 04's ECO router had stopped twice with DRT-1231 on pins of untouched
cells, once with the touched nets' wires destroyed (853 nets) and once with
every neighbour's too (38,225 nets). The stage now destroys every signal wire
(79,438) once the incremental global route has renewed the guides of the
1,203 changed nets, checks that every one of them has a guide, and routes the
whole block again: 15,695 markers after the first pass, none after the
seventh, 51 minutes on 12 threads, no antenna violation. Its report
(reports/eco_timing.rpt, flow extraction, ps)::

    mode   corner check      before      after  result
    func   slow   setup         5.1       12.3  ok
    func   fast   hold         -3.9       11.0  ok
    shift  fast   hold         15.0       19.2  ok

The whole reroute took back about 13 ps of the setup margin at SS.

4 Port skew after routing
=========================

scripts/port_skew.tcl on the final database and its extraction (SS, ps)::

    clock      group            registers   mean_ps    low_ps   high_ps
    clk        bnd_in_data            100     +14.9      +5.5     +22.8
    clk        bnd_out_data            96      +1.3     -14.4     +20.5
    clk        out_data                96     +12.5      +0.3     +22.1
    clk        tone_data              192     +17.1      +3.7     +23.3
    clk        tone_valid               1     +21.1     +21.1     +21.1
    clk        ports                  515     +12.4     -14.4     +23.3
    clk        all registers        10628     432.9

Sign-off read 26.3 ps at SS, 29.3 ps at TT and 31.1 ps at FF
(``u_tone_in.pin_data[67]_reg`` at each), 0 of 523 port registers over
47.05 ps.

5 Stage times
=============

Synthesis 137 s, placement stages 12 minutes, tree 617 s, global route
2,024 s, detailed route 4,453 s, reroute stage 6 s (nothing to do), ECO stage
4,033 s (its router 51 minutes), finishing, GDS, extraction report and views
about 10 minutes, the sign-off run with ``--record`` on 14 cores about 22
minutes, the project scripts about 6 minutes.

6 Sign-off
==========

The first sign-off run (``make signoff SIGNOFF_ARGS=--record CI_JOBS=14`` at
76423ee) passed every check but three, and those three failed only because
their pending rows had nothing left to cover::

    FAIL  electrical   13 of 14 items passed, 324 s
            fail pending/*: nothing fails under the pending row clic:electrical: remove the row
    FAIL  slack        42 of 43 items passed, 339 s
            fail pending/*: nothing fails under the pending row clic:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 1064 s
            fail pending/*: nothing fails under the pending row clic:clocks: remove the row
    SIGNOFF FAIL clic (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures went to runs/signoff.csv. Commit 59932a4 removed the three rows
and added the record; on it, ``make signoff CI_JOBS=7`` and ``signoff run
signoff/clic.toml --release -j 7`` ran side by side on the same build, each
in a sign-off folder of its own. Both ended in SIGNOFF PASS, the release run
with its bars applied and the record check comparing every recorded figure::

    SIGNOFF PASS clic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 8 passed, 0 failed

The checks not applicable are so by the configuration: it freezes nothing and
lists no rebuilt view and no fault, the block contains no hardened block, and
the kit has no antenna rules.

Every project script passed in both ``make signoff`` runs: the scan shift
through all 16 chains (lengths 708 or 709 on ``clk``, 170 on ``ring_clk``),
the four-state reset on the RTL and the synthesized netlist, density
(utilization of the L 0.579, SLVT 8.4% of cells, tile maximum 0.691), the
accumulator loop (re-estimation accumulators +27.0 ps at SS, no exception
covering one) and the floorplan check; ``make views`` read every view back.

=============================================  ======================  ======================
Figure                                         Run 04, before ECO      Run 05
=============================================  ======================  ======================
Setup, worst at SS                             -10.0 ps (19)           +5.7 ps
Setup at TT / FF                               met                     +134.0 / +192.9 ps
Hold, worst at FF                              -3.9 ps (2)             +11.0 ps
Hold at SS / TT                                met                     +34.8 / +28.5 ps
Port skew of ``clk`` at SS / TT / FF           63.7 / 53.0 / 44.7 ps   26.3 / 29.3 / 31.1 ps
Clock-pin slew at TT                           44.1 ps                 44.0 ps
Worst slew at SS (limit 320 ps)                346.4 ps (3 over)       287.2 ps
Static drop, VDD / VSS                         1.24% / 1.03%           1.25% / 1.03%
DRC markers judged, router markers             0, 0                    0, 0
Wire length                                    474,813 um              475,441 um
Cell area                                      11,089 um2              11,124 um2
Power on the workload                          54.49 mW                54.57 mW
SLVT share                                     8.4%                    8.4%
=============================================  ======================  ======================

Figures through the SRAMs rest on their typical-only views and are
estimates, as are the drop and the power.

7 What this run does not show
=============================

- Setup at SS holds by 5.7 ps, on the ``bnd_out_ready`` fan-out into
  ``u_estimates.bnd_out_data``. The flow's extraction reads this path about
  15 ps more optimistic than sign-off, which the ECO stage's 25 ps setup
  margin covers; the whole reroute after repair took back about 13 ps.
- The ECO router routes the whole block again, so the ECO stage costs as much
  as the first detailed route. Rerouting only the changed nets stopped twice
  on untouched pins (run 04).
- The port registers of ``clk`` sit within 31.1 ps of the mean at every
  corner, but the fix is a threshold-voltage swap on the routed block, not a
  tree built balanced: a change that rebuilds the tree needs the ECO stage's
  tuning again, which it runs each time.
- The DRC deck ran on 75 of the die's 374 windows, as sign-off draws them;
  the kit has no antenna rules and no LVS deck (sign-off traced the metal to
  the cells' pins); the SRAMs are black boxes.
