=====================================================
Run 09: release 1.1.1, ECO 1 routed as drawn
=====================================================

Run 09 is the release run of release 1.1.1: one ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of 8768f24 into an empty build
folder, on this 15-core machine, with an empty home folder and an
environment of the system's PATH, FLOW_HOME and PDK_ROOT only, and no other
heavy job beside it. It built release 1.0's block from the RTL (71c8a0f) to
its GDS, then ECO 1 on that final database, and signed off both. After it,
``signoff run --release`` ran for ``clic`` and for ``clic_eco1`` on the same
build (section 5). Every figure below comes from this run unless another run
is named.

1 The run
=========

Release 1.1.1 changes, against release 1.1 (run 08, runs/08_eco1.rst), only
ECO 1's routing (eco/eco1_route.py, eco/eco1.tcl), the ECO stage's region
check (eco/eco1_check.tcl, eco/eco1_check.py), the Makefile's ``signoff``
target, which now builds and signs off the ECO too, and the docs. The RTL,
the ECO's patch, the constraints and release 1.0's stage scripts did not
change, so release 1.0's part of the run rebuilt run 06's database.

``make signoff`` first builds release 1.0 to its GDS and routing report, with
ECO 1's patched copy, synthesis and cone edit script built beside it (two
jobs). It then runs two lanes side by side (flow/tally.sh), each logging its
steps to build/signoff-logs:

- release lane: the views and their read-back, ``signoff run
  signoff/clic.toml``, and the project's scripts on release 1.0's database
  (scan shift, reset on the RTL and on the netlist, density, accumulator
  loop, floorplan check);
- ECO lane: ECO 1's stage on the final database, its finishing, GDS,
  extraction and views, ``signoff run signoff/clic_eco1.toml``, and the same
  scripts on the ECO's database.

The two sign-off runs take turns through a lock, with 7 jobs each, and every
verdict of both lanes is counted in one tally.

The run had three earlier starts, none of which is counted:

- at 8768f24's parent, a start was stopped after three minutes:
  signoff/pending still held release 1.1's ``clic_eco1`` routing and drc rows, which a
  clean ECO would leave with nothing to cover, and such a row fails sign-off.
  8768f24 removed them;
- at 8768f24, on 2026-12-24 from 15:49 UTC, a start on the machine that this
  project used before ran about five hours and was ended when that machine
  was shut down, in ECO 1's sign-off run, with every verdict until then
  passed. Its build and logs went with the machine; the figures of it that
  were read before (the ECO stage's two attempts and region check, and the
  release lane's eight verdicts and sign-off figures) equal run 09's;
- on this machine, a start at 21:01 UTC stopped in its first second,
  because the environment lacked FLOW_HOME, which the Makefile reads.

Run 09 started at 21:10:30 UTC on 2026-12-24 and ended at 01:45:49 UTC on
2026-12-25, after 4 h 35 min.

2 The cause of run 08's faults
==============================

Run 08 left 16 corner-to-corner spacing faults between wires that ECO 1's
router had laid and the untouched (held) nets beside them. The router held
those nets as special nets, their shapes written as special boxes with the
shape type NONE. The cause was found on run 08's ECO database, before this
run, with the router's own rule check (``drt::check_drc``) over
the region x 3 to 14 um, y 66 to 74 um, once for each way of presenting the
held nets to it:

=========================================  =========================================
Held nets                                  Markers of the router's check
=========================================  =========================================
Special, shape type NONE (run 08's)        0
Special, shape type STRIPE or COREWIRE     16, the same as sign-off's routing faults
Regular wires, or special marked FIXED     The same 16, and one marker that the
                                           released database has too
=========================================  =========================================

At one of the faults, on M2 between the rerouted net ``_000028_`` and the
held net ``_020899_``, sign-off's fault box is x 7.619 to 7.622 um, y 72.450
to 72.468 um. The held net's M2 line end is drawn from x 7.578 to 7.614 um at
y 72.468 to 72.486 um, and the M2 pad of its VIA23 reaches x 7.619 um. With
the type NONE the router reads the box as a path whose ends reach half the
wire's width (9 nm) beyond it, that is to x 7.623 um: the held end then
overlaps the rerouted wire's span in x, and the two look like a parallel run
at the ordinary spacing, which is legal. As drawn, the corners lie less than
the 0.020 um corner-to-corner spacing apart (M2.S.6), which sign-off and the
kit's deck judge. With STRIPE the same check reads the box as drawn and
reports the fault. eco/eco1_check.py, given the released database's and run
08's reports over that region, lists the 16 faults as new between nets and
exits 1. The checks' reports were kept on the machine that was replaced
and are not in this repository; the commit message of e79340f
gives the same counts.

Three other ways were tried on that database before the shape type was
found, each judged on the region within minutes:

- a non-default rule with 0.020 um spacing on M2 and M3 for the rerouted
  nets: 1,196 router markers after the first pass (8.8 minutes), stopped;
- the held nets as regular wires without guides, or as special nets marked
  FIXED: 97,991 and 1,687 markers, mostly minimum area on M1 where the
  region's cut crossed held wires;
- the held nets as regular wires with the released guides: the router
  stopped on DRT-0222 (a pin that no guide visits).

Design review F6 records the finding; its covering runs are this one's
region check and sign-off (section 4).

3 The ECO stage
===============

eco/eco1_route.py now writes the held nets' boxes with the shape type
STRIPE, and writes the box of the router's region. After its attempts,
eco/eco1.tcl runs eco/eco1_check.tcl on the released database and on the
ECO's, side by side over that region with every net regular, and
eco/eco1_check.py compares the two: a marker between two or more nets that
the released database lacks stops the stage; a new marker on one net alone
is listed and not counted, since the released block has such line-end
markers against a net's own pins, which sign-off's routing check does not
judge. tests/test_eco1_check.py (six tests, run by ``make ci``) shows the
script failing on a new fault, on an unparsed line and on a missing report.

In run 09 the stage read::

    cone cells added             57
    tie cells added              0
    hold buffers added           0
    dead cells removed           7
    released cells moved         0
    fill cells removed           359
    fill cells added             314
    nets with changed pins       98
    nets rerouted                106
    router attempts              2
      attempt 1: 98 nets routed, 1 markers, 449 s
      attempt 2: 106 nets routed, 0 markers, 176 s
    router markers               0
    rule check, every net regular, over -10.000 31.040 27.100 109.837 um
      ECO check: one net: Lef58EolKeepOut on M2 at 12.2450 67.8420 12.2710 67.8600 um: _060540_
      ECO check: one net: Lef58EolKeepOut on M2 at 12.2450 67.8420 12.2710 67.8420 um: _060540_
      ECO check: one net: Lef58EolKeepOut on M2 at 12.2450 67.8600 12.2710 67.8600 um: _060540_
      ECO check: one net: Lef58SpacingEndOfLine on M2 at 12.2450 67.8420 12.2710 67.8600 um: _060540_
      ECO check: released 38 markers, ECO 42; 0 new between nets, 4 new on one net

(build/eco1/build/reports/eco1.rpt, with the lists of removed cells and
rerouted nets left out). The first attempt routed the 98 nets whose pins
changed and left one marker; the second also freed the 8 held nets beside
that marker and ended with none. The stage took 872 s. The four new markers on one net
are end-of-line markers of ``_060540_``, a rerouted net, against its own
shapes; sign-off's routing check, which judges every net, passed with none
(section 4). The router's region was the rerouted nets' guides and pins
grown by 10 um.

4 Sign-off and the project's scripts
====================================

The run's last lines::

    SIGNOFF PASS clic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS clic_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: release 1.0 8 passed, 0 failed; ECO 1 10 passed, 0 failed
    signoff: 18 passed, 0 failed
    make signoff rc=0

``record`` is not applicable in a run that writes the record
(``--record``); section 5 compares with it. The other checks not applicable
are so by the configurations: no hardened block, no listed rebuilt view or
fault, no antenna rules in the kit, and, for ``clic``, nothing frozen.

Release 1.0's sign-off figures equal runs/signoff.csv (run 05's) to the last
digit: setup +5.742 ps at SS, hold +10.967 ps at FF, 54.572 mW, 475,441 um of
wire; the stages rebuilt run 06's database. ``clic_eco1`` passed every check
that run 08 failed or left open:

- routing: 0 violations, 0 shorts, 0 of 80,733 signal nets open;
- drc: every wire, via and pin of the database in the GDS, and the kit's
  deck clean (258 rules, no judged marker; 31,947 markers in the 20 rules
  that stock blocks break too, against 31,924 for release 1.0), with the
  note that it ran on 75 of the die's 374 windows. Which windows cover the
  ECO's region was not read; the same default draw found three of run 08's
  faults there;
- frozen: ports, pins, pin order, outline, clock tree and placement with no
  change besides the seven listed dead gates;
- goals: cells added 57 (at most 64), cells moved 0 (at most 0), nets
  rerouted 113 (at most 120), which counts the 106 rerouted nets and the 7
  nets of the removed gates.

Equivalence, the bench (16 of 16), gate-level simulation, LVS, crossings,
timing in both modes at every corner, IR drop and power passed on both
databases, for the ECO against the patched RTL, bench and netlist.

The project's scripts passed on both: the views with their read-back (the
chip's grid: 180 of 180 crossings landed), the scan shift through the 16
chains (lengths 708 or 709 on ``clk``, 170 on ``ring_clk``, every bit as
expected), the four-state reset on the RTL and on the synthesized netlist
(the patched ones for the ECO), density (utilization of the L 0.579, SLVT
8.4%), the accumulator loop (717 registers, worst slack +23.9 ps on both, no
exception), the floorplan check, and for the ECO the port skew script and
its finishing. Each lane's log is build/signoff-logs/release.log and
eco1.log.

runs/09_eco1_region.png shows M2 (blue), M3 (red) and M4 (green) over run
08's fault region, x 3 to 13.4 um and y 66 to 73.8 um, from this run's ECO
GDS (``make eco1-image ECO1_IMAGE=runs/09_eco1_region.png``); sign-off's
list of routing faults was empty, so no square is drawn ("0 faults
marked").

.. image:: 09_eco1_region.png

5 The release bars
==================

Once ``make signoff`` had ended, ``signoff run signoff/clic.toml --release
-j 7`` and ``signoff run signoff/clic_eco1.toml --release -j 7`` ran side by
side on the same build, each with a folder of its own
(build/signoff-release), from 01:46 to 02:15 UTC, with nothing else running.
Both applied the release bars and compared every recorded figure with
runs/signoff.csv as this run had written it::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS clic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS clic_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``clic`` rows of runs/signoff.csv did not change; the ``clic_eco1`` rows
replaced run 08's with this run's setup slack (0.005767 ns), power (54.5728
mW) and wire length (475,773 um).

6 Timing before and after
=========================

Sign-off figures of the two databases of this run:

==============================  ==============  ==============
Figure                          Release 1.0     ECO 1
==============================  ==============  ==============
Setup slack, func, SS           +5.742 ps       +5.767 ps
Setup slack, func, TT           +133.972 ps     +134.593 ps
Setup slack, func, FF           +192.927 ps     +193.275 ps
Setup slack, shift, SS          +4,292.283 ps   +4,282.626 ps
Hold slack, SS                  +34.806 ps      +34.806 ps
Hold slack, TT                  +28.542 ps      +28.542 ps
Hold slack, FF                  +10.967 ps      +10.967 ps
Port skew                       31.14 ps        31.13 ps
Clock slew, worst               44.0 ps         44.0 ps
Power (estimate)                54.572 mW       54.573 mW
IR drop (estimate)              1.245%          1.245%
Wire length                     475,441 um      475,773 um
Vias                            772,984         773,874
Cell area                       11,124.5 um2    11,128.4 um2
Placed cells                    79,885          79,935
==============================  ==============  ==============

Hold is the same in the shift mode.

Against run 08's ECO database, setup at SS is 0.074 ps lower and the wire
length 475,773 um against 475,774; the ``clic_eco1`` rows of
runs/signoff.csv now hold this run's figures. The flow's own report on the ECO's extracted database gave
+3.5 ps of setup and +11.0 ps of hold, as on release 1.0's. The shift mode's
setup lost 9.7 ps (where its worst path lies was not read), and the ring outputs'
clock-to-output grew (section 7). Power and IR drop rest on the SRAMs'
typical-only views and the workload's activity, and are estimates.

7 Views
=======

``eco1-finish`` rebuilt every view from the ECO's database in
``build/eco1`` and read each back, the chip's grid included (180 of 180
crossings landed). Compared file by file with release 1.0.1's views of the
same run (build/clic/views): the LEF, both SDCs and the pin, supply and scan
tables are the same files. In the Liberty models, compared table by table
(1,756 delay and constraint tables), ``ring_clk`` to ``ring_in_ready`` grew
by up to 14.7 ps at SS and 6.3 ps at FF and to ``ring_out_valid`` by up to
10.3 and 5.0 ps; no other table moved by 4.5 ps at SS or 1.8 ps at FF, and
the area grew from 16,964.279 to 16,968.246 um2. The mean clock arrival at
the ring's port registers rose by 0.5 ps at SS and 0.4 ps at FF. The
integration notes, sections 6 and 12, give these for the chip, with both
outputs' clock-to-output at 10 fF (413.1 and 501.5 ps at SS, 207.2 and 259.4
ps at FF, from scripts/liberty_arc.py on this run's views).

8 Stage times
=============

From the Makefile's logs (build/clic/logs, build/eco1/logs,
build/eco1/build/clic/logs) and the lanes' logs, at the thread counts that
the Makefile and the stage scripts pin:

===============================================  ===========
Stage                                            Time
===============================================  ===========
Synthesis (ECO 1's synthesis beside it: 144 s)   149 s
Floorplan, macros, pins, taps, grid, scan swap   125 s
Global placement                                 471 s
Scan stitch, repair, detailed placement          201 s
Clock trees and repair                           676 s
Global route and repair                          2,358 s
Detailed route                                   4,301 s
Reroute stage (nothing to do)                    4 s
Release 1.0's ECO stage                          4,036 s
Finish, GDS, routing report, pictures            212 s
Release lane: views and read-back                484 s
Release lane: sign-off run                       1,546 s
Release lane: project scripts                    330 s
ECO lane: ECO 1's stage                          877 s
ECO lane: finishing, GDS, extraction, views      724 s
ECO lane: sign-off run (with its wait for the    1,991 s
lock)
ECO lane: project scripts                        410 s
===============================================  ===========

Release 1.0 was built to its GDS in 3 h 28 min (21:10:30 to 00:38:59);
the two lanes then took 39 and 67 minutes side by side, and the whole ``make
signoff`` 4 h 35 min. Run 06 (runs/06_release_1_0_1.rst) took 3 h 48 min of
stage time to its views without ECO 1 on another machine of the same size.

9 What this run does not show
=============================

- The region check and sign-off show that the ECO's routing is clean; they
  do not show that the shape type is the only cause of run 08's faults on
  any other ECO. The evidence of section 2 comes from checks on run 08's
  database whose reports are not kept.
- The kit's deck ran on 75 of the die's 374 windows, as on every sign-off
  of this block; the routing check covers the whole die.
- The region check does not count the four new one-net markers of
  ``_060540_``; sign-off's routing check judges every net and found none.
- Figures through the SRAMs (power, IR drop, hold at their pins) rest on
  their typical-only views and are estimates, as in every run.
- The ``--release`` runs of section 5 ran on the clone's working tree, whose
  runs/signoff.csv this run's ``--record`` had rewritten; that file is the
  one committed with this record.
