==========================================
Run 06: release 1.0.1, the corrected views
==========================================

Run 06 is the release run of release 1.0.1: ``make signoff`` with the
README's defaults, from a clean clone of 197415c into an empty build folder
on this 15-core machine. Release 1.0.1 changes only the abstract LEF and the
views' read-back (flow/views.tcl, flow/views_readback.tcl, one line of the
Makefile). The RTL (71c8a0f), the constraints and every stage script before
the views are release 1.0's, and the routed database came out the same as
run 05's: every sign-off figure equals runs/signoff.csv to the last digit
(setup +5.742 ps, hold +10.967 ps, 54.572 mW, 475,441 um of wire).

1 The abstract
==============

Release 1.0's LEF obstructed the Pad layer and M9 over the whole L. The
unbloated abstract shows where that came from: the block's only Pad shape is
the notch's own obstruction, and its M9 shapes are the 50 supply straps,
which are its pins, and one strap end above its pin::

    LAYER Pad ;
     RECT  128.736 104.49 214.596 160.92 ;
    LAYER M9 ;
     RECT  0.016 0.5 1.616 160.96 ;
     RECT  60.496 0.5 62.096 160.96 ;
     ...

flow/views.tcl now keeps an obstruction only where the block has a shape
besides its supply pins and the notch. The implants and M1 to M8 keep the
L, M9 keeps the strap end (60.496 160.929 62.096 160.960), and the Pad
layer loses its obstruction; the bloated abstract names no cut layer, so V9
was free already::

    views: build/clic/views/clic.lef, 555 pins, notch cut on 14 layers, no obstruction on Pad, on M9 1 boxes beside the supply pins

2 The grid read-back
====================

The new ``views_grid`` session places the block from its LEF in a small top,
lets pdngen lay the chip's Pad straps of the integration notes over it (2 um
wide, every 40 um, VSS at 10 um and VDD at 20 um above the bottom edge) with
V9 connections to the M9 pins, and counts the landings::

    readback: grid of 4 VDD and 4 VSS Pad straps, 180 of 180 crossings landed on the block's 50 M9 straps by 74520 V9 cuts

On release 1.0's LEF, written by its own views.tcl from this final
database, the read-back fails::

    Error: views_readback.tcl, 465 readback: .../clic.lef obstructs Pad, which the chip's grid needs, at 0.0 0.0 214.596 104.49

Before that check was added, the same LEF stopped pdngen itself
(``[ERROR PDN-0006] VSS on M9 is blocked by obstructions on Pad for block``,
on the pins of 5_pdn.odb). A V9 obstruction, which pdngen ignores, and an M9
strap cut short below the first crossing were each seen to fail the
read-back too.

3 The run
=========

The first ``make signoff`` built stages 1 to 14 and was ended 34 minutes
into the ECO stage by the kernel, which had run out of memory: a trial of
the ECO 1 stage (run 07) had been started beside it on the detailed-routing
database and held 25 GB, against the ECO stage's 35 GB. ``make signoff`` was
then started again in the same clone and build folder with nothing changed.
It kept stages 1 to 14 by their content keys and ran the ECO stage, the
finishing stages, the views, the sign-off and the project scripts::

    SIGNOFF PASS clic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 8 passed, 0 failed
    make signoff rc=0 7116 s

Every project script passed: views, the scan shift through all 16 chains
(lengths 708 or 709 on ``clk``, 170 on ``ring_clk``), the four-state reset on
the RTL and the synthesized netlist, density (utilization of the L 0.579,
SLVT 8.4%), the accumulator loop and the floorplan check. The ECO stage read
the same 22 port-skew swaps, 592 added or resized cells and 79,438 rerouted
wires as run 05, and its router ended with no marker.

4 Stage times
=============

The stage times below are those that the Makefile logged (build/clic/logs),
on 6 to 12 threads as each stage pins them. The ECO 1 trial and short bench
runs shared the machine during global and detailed routing.

===============================================  ===========
Stage                                            Time
===============================================  ===========
Synthesis                                        116 s
Floorplan, macros, pins, taps, grid, scan swap   81 s
Global placement                                 338 s
Scan stitch, repair, detailed placement          151 s
Clock trees and repair                           548 s
Global route and repair                          2,001 s
Detailed route                                   5,302 s
Reroute stage (nothing to do)                    6 s
ECO stage (second start)                         4,308 s
Finish, GDS, extraction report, pictures         282 s
Views and their read-back                        541 s
Sign-off run and project scripts                 about 2,000 s
===============================================  ===========

Synthesis to the views took 3 h 48 min of stage time, with the ECO stage
counted once; the killed first start of the ECO stage cost 34 minutes more.
The second ``make signoff`` took 1 h 59 min. The detailed route took 88
minutes here, against 74 in run 05.

5 What this run does not show
=============================

- The run is not one uninterrupted ``make signoff``: its ECO stage ran from
  a second start on the same build, after the first was killed.
- The read-back shows that a chip tool can land its grid on the block. It
  does not analyse the chip's drop to the crossings, which the integration
  notes leave to the chip.
- ``signoff run --release`` was not run on this build; release 1.0's run 05
  passed it on the same database.
