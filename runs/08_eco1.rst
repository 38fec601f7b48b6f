=========================================
Run 08: ECO 1 on the released block (1.1)
=========================================

Run 08 is ECO 1 (interface specification, register ring: a ``PASSES``
write of 0 also sets the configuration error flag) made on release 1.0's
routed database as the ECO stage of this repository, in the build of run 06
(runs/06_release_1_0_1.rst), whose ``build/clic`` holds release 1.0's final
database as ``make signoff`` rebuilt it. Release 1.0's RTL, bench, constraints
and flow scripts did not change, and the Makefile only gained the ECO's
targets, so its ``make signoff`` is untouched: the ECO's inputs, database,
views and sign-off live in ``build/eco1``.

The stage was run five times, each from the same released database, as its
router was mended (section 3). The recorded ECO database is that of stage
run b, made at b52f5ba, whose routing main keeps (d76b0e8 differs from it
only in comments). Every figure of sections 1, 2 and 4 onward comes from it.
Release 1.1 is not signed off: its sign-off leaves 16 corner-spacing faults
beside the new cells, which stand in signoff/pending.

1 The patch and its cone
========================

``make eco1`` applies eco/eco1.patch to a copy of the RTL, model and bench
(``build/eco1/src``), synthesizes the patched RTL with the release's own
script, and compares the two netlists with eco/eco1_cones.py. Its report::

    registers changed       1
      u_ring.config_flag_reg (D)
    cone gates              57
    cone leaves             34

The 57 cells are 13 inverters, 8 buffers and 36 AND, OR, NAND, NOR, AO, OA
gates; the 34 leaves are outputs of ring-node registers, among them the
flag's own and the ring's reset register (``u_reset_ring.rst_n_out_reg``).

2 Edit and placement
====================

eco/eco1.tcl took the cone into ``build/clic/final.odb``:

==============================  ======
Item                            Count
==============================  ======
Cone cells added                57
Tie cells and hold buffers      0
Dead gates removed              7
Released cells moved            0
Fill cells removed, added       359, 314
Nets with new or changed pins   98
==============================  ======

The new cells started at the centre of the cells that they connect to
(8.94, 70.53 um, beside the ring node at the left edge) and were legalized
with every released cell locked (at most 2.6 um of movement). The hold
check on the released parasitics needed no buffer in front of the flag.

3 Routing only the changed nets
===============================

A detailed route of a routed block reroutes every net in its first pass. Run
07 (runs/07_eco1_trial.rst) and stage run a below walked the whole die for
about 20 minutes on eight threads with 25 GB and left markers all over it.
The stage therefore routes in sessions of eco/eco1_route.py, each of which:

- holds every routed net that is not to be rerouted as a special net whose
  wires are its routed shapes, so the router keeps it and routes around it,
  with its guides taken off (the router routes every net with guides);
- cuts a scratch copy of the database down to the region of the rerouted
  nets' guides and pins, grown by 10 um, because the router's passes load
  every shape of each window they visit whatever the number of nets routed
  (7,403 of 181,714 cells kept in the first attempt), after dropping the
  released access points, which would point at removed cells' pins;
- routes the rerouted nets there, and copies their new wires entry by entry
  into an untouched copy of the edited database, checking that each copy
  equals the routed wire.

The router's first pass then took 32 s in place of 19 minutes, and a whole
session 4 to 7 minutes, most of it reading and cutting the database. A
later attempt also reroutes the held nets beside the last attempt's router
markers. The router does not keep corner-to-corner spacing against a
special net's shapes, however, and reports no marker for it.

The runs of the stage:

=====  ==================================================  ======================================================
Run    Routing                                             Outcome
=====  ==================================================  ======================================================
a      Whole block, every net regular (5e901a7)            Stopped in the second pass: 287 markers after the
                                                           first, about 20 minutes on 8 threads, 25 GB
b      Region copy, held nets special; a router marker     0 router markers in 2 attempts (98 nets in 412 s, then
       frees the held nets within 0.2 um of it (b52f5ba)   107 in 218 s); stage 854 s. Sign-off then found 16
                                                           corner-spacing faults between rerouted and held nets
c      As b, and each result checked with every net        14, 7, 5, 8 and 13 new faults in five attempts, with
       regular (drt::check_drc over the region, against    98, 112, 118, 122 and 128 nets rerouted: stopped, not
       the released database); the held nets of each new   converging, and past the 120 nets of the goal
       fault are freed (4a3c0f4)
d      As c, but each new fault becomes a keep-out         A zone over a short at a new cell's pin left a short
       obstruction of its box grown by 20 nm in the next   against the zone: stopped after 2 attempts
       attempt (22334d3)
e      As d, zoning only faults that the router did not    13, 15 and 10 new faults, and 1, 5 and 6 router
       report itself (65b894a)                             markers, in three attempts: stopped, not converging
=====  ==================================================  ======================================================

Runs c to e mended one class, the corner-to-corner spacing that the router
does not keep against the held nets' special shapes, in three different
ways; none converged, so the class stands open with run b's figure
(section 4), and main keeps run b's routing, which completes. Their code is
in the history at the commits named. The check of runs c to e showed that
the router also leaves such faults between two of its own nets at times
(``_003535_`` and ``eco1_net_16`` in run c's third attempt), so holding
nets as special is not the whole cause.

The nets rerouted in run b are the 98 whose pins changed, among them the
ring's reset net ``ring_rst``, which gained a load, and 9 held nets within
0.2 um of the first attempt's one marker, a short between ``_059734_`` and
``eco1_net_52``. Compared entry by entry with the released database, 50 of
the released nets have new wires, 57 nets are new and 7 are gone (the dead
gates' outputs), and every other wire is unchanged.

4 Sign-off
==========

``signoff run signoff/clic_eco1.toml`` ran twice on run b's database. The
first, with the configuration of b52f5ba, failed on three checks and passed
26 (not applicable: antenna, rebuilt, levels, faults, record):

- frozen: ``FILLER_*`` was listed as an exception but matched no change,
  since the placement item does not count fill. It left the exceptions
  (189bab7); the seven dead gates remain, with the reason.
- routing: 16 corner-spacing faults, 6 on M2, 9 on M3 and 1 on M4, all
  within x 3.9 to 12.7 um and y 67.6 to 72.6 um, each between a rerouted
  net and a held one.
- drc: the kit's deck found three of them, one of M2.S.6 and two of M3.S.6
  (corner-to-corner spacing of 20 nm), with the note that it ran on 75 of
  the die's 374 windows.

The goals passed: cells added 57 (at most 64), cells moved 0 (at most 0),
cells removed 7, cells resized 0 and nets rerouted 114 (at most 120). The
sign-off counts the 7 nets that the removed gates drove among the rerouted
ones, which the goal, set from the 98 changed nets before the run, did not
foresee. Equivalence with the patched netlist, the RTL check, the
patched bench (16 of 16), gate-level simulation, LVS, crossings, clocks,
constraints, IR drop and power passed.

The second, with main's configuration (the exception mended, and the two
classes left open entered in signoff/pending as ``clic_eco1`` rows), gave::

    SIGNOFF OPEN clic_eco1 (not signed off): 27 passed; open: routing, drc;
    not applicable: antenna, rebuilt, levels, faults, record

with the same figures: frozen 7 of 7 items passed, goals 5 of 5, and the
same 16 routing faults and 3 deck faults, now open. Its figures were
recorded in runs/signoff.csv as ``clic_eco1`` rows (``--record``). Release
1.1 is therefore released as not signed off. runs/08_eco1_region.png shows
M2 (blue), M3 (red) and M4 (green) from x 3 to 13.4 um and y 66 to 73.8 um,
with a white square at each of the 16 faults (``make eco1-image``).

.. image:: 08_eco1_region.png

5 Timing before and after
=========================

Sign-off figures of release 1.0 (run 06's sign-off of the same released
database) and of the ECO (run 08, run b):

==============================  ==============  ==============
Figure                          Release 1.0     ECO 1
==============================  ==============  ==============
Setup slack, func, SS           +5.742 ps       +5.841 ps
Setup slack, func, TT           +133.972 ps     +134.490 ps
Setup slack, func, FF           +192.927 ps     +193.403 ps
Setup slack, shift, SS          +4,292.283 ps   +4,281.431 ps
Hold slack, SS / TT / FF        +34.806 / +28.542 / +10.967 ps, both, in both modes
Port skew                       31.14 ps        31.13 ps
Clock slew, worst               44.0 ps         44.0 ps
Power (estimate)                54.572 mW       54.573 mW
IR drop (estimate)              1.245%          1.245%
Wire length                     475,441 um      475,774 um
Cell area                       11,124.5 um2    11,128.4 um2
==============================  ==============  ==============

The flow's own report on the extracted database gave +3.5 ps of setup and
+11.0 ps of hold before, and +3.6 ps and +11.0 ps after. The shift mode's
setup, set by scan paths in the ring node's clock domain, lost 10.9 ps; the
ring outputs' clock-to-output grew (integration notes, section 12).

6 The project's checks
======================

``make eco1-signoff`` ran the project's checks on the ECO's database after
the first sign-off, and all seven passed: scan shift through the 16 chains
(lengths 708 to 709 and 170, every bit flushed as expected), reset on the
patched RTL and on its netlist, density (utilization of the L 0.579, SLVT
8.4%), the accumulator loop (717 registers, worst slack +23.9 ps against
+27.0 ps in run 05, with no exception), port skew and the floorplan check.

7 Views
=======

``make eco1-finish`` ran the release's finishing, GDS, extraction and views
on the ECO's database in ``build/eco1``, and ``make views`` read every view
back, the chip's grid over the abstract included. The changes against
release 1.0's views are in the integration notes, section 12: the LEF, the
functional SDC and the pin, supply and scan tables are unchanged.
