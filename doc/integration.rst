=====================================
Delaware-CLIC integration notes
=====================================

1 Block
=======

``clic`` is a flat ASAP7 hard macro with six SRAMs. A chip holds four
instances, one per carrier. This document gives what the chip must provide
to each instance and what it may assume. It describes release 1.2, whose
every measured figure comes from the routed database and views of its
release run, run 11 (runs/11_release_1_2.rst), unless another run is named.
Section 12 gives what changed for the chip since release 1.1.1. Figures that
rest on the SRAMs' typical-only and abstract views are marked as estimates.

``make views`` writes the hand-off views into ``build/clic/views`` and reads
each of them back. The views are listed below.

======================================  ===============================================  ==================
View                                    Contents                                         Read back by
======================================  ===============================================  ==================
``clic.gds``                            Routed block, streamed with the kit's layer      KLayout
                                        map. The SRAMs are empty cells
``clic.lef``                            Abstract: pins, M9 supply straps, obstructions   OpenROAD
``clic_ss.lib``, ``clic_ff.lib``        Timing models at SS and FF, functional mode      OpenROAD
``clic.v``                              Final netlist                                    OpenROAD
``clic_power.v``                        Final netlist with VDD and VSS ports and cell    OpenROAD
                                        supply connections, for the chip's LVS
``clic_ss.spef``, ``clic_ff.spef``      Extracted parasitics                             OpenROAD
``clic_func.sdc``, ``clic_shift.sdc``   Constraints of each mode, standalone             OpenROAD
======================================  ===============================================  ==================

The LEF and Liberty are read back by a small top that instantiates ``clic``
and is timed at both corners. A second small top places the block from the
LEF alone and builds the chip's top grid over it with pdngen, as section 4.1
requires it, and counts the V9 landings on every M9 strap. The netlist is read
back with the SPEF and the functional SDC, and the supply netlist with the
shift SDC. The GDS is compared with the LEF's outline and notch. ``make
views`` fails when any view cannot be read or any of these comparisons fails.

2 Outline and notch
===================

The outline is an L, a rectangle less its top-right corner, which is left to
the upstream channel estimator's memory bank. The dimensions of run 11's
database are given below.

==============================  =====================
Quantity                        Value
==============================  =====================
Bounding box                    214.596 x 160.920 um
Notch                           85.860 x 56.430 um
Inner corner of the notch       (128.736, 104.490) um
Area of the L                   29,688 um2
==============================  =====================

The LEF gives the bounding box as its ``SIZE`` and expresses the L by its
obstructions. The implant layers and M1 to M8, which the block's cells, wires
and lower straps occupy, carry two rectangles each, the lower leg and the
upper arm, so the notch is free on every layer. Section 4 gives the layers
above M8. An ``OVERLAP`` obstruction cannot be used because the
kit's technology LEF defines no overlap layer. OpenROAD writes the abstract
with one rectangle over the whole bounding box on each layer, and the views
flow cuts the notch out of it. OpenROAD reads the result as a block of the
full bounding box, so the memory bank must be placed in the notch as a fixed
macro, and the notch must carry a placement blockage for the chip's own
cells.

No shape of the block enters the notch on any of the kit's layers. The GDS
still holds two layers that cover the notch: the outline on 235/0, which is
the bounding box, and the DEF's placement blockages on layer 31/0, which is
not one of the kit's layers. The chip's merge must drop layer 31/0. Every
shape of the block lies within the outline: the rows end two rows below the
top edge and the M9 straps end at it (y = 160.920 um). In release 1.1.1 the
top row's VSS rail lay on the top edge, half outside the outline, and the
VSS straps at x = 0.016 and 60.496 um ran to y = 160.960 um, 0.040 um above
it.

The block's rows end 1.08 um below the notch (run 03), and its M9 straps
under the notch stop 1.0 um short of it. The memory bank must keep at least
2 um from both notch edges, the halo that the block keeps around its own
macros (specification, section 8.2), so that the tone pins on those edges can
be reached from the notch.

3 Pins
======

The signal pins are 0.40 um deep and lie on the L's outline. The table below
lists them by edge and layer, read from the final database by
flow/views_tables.tcl (run 11; the same table as in run 04). Positions are
the first and last pin along the edge, from the left or the bottom of the outline. The notch's bottom edge is
at y = 104.490 um and its side at x = 128.736 um.

============  =====  ==================  ====  ====  ===========  ===========
Edge          Layer  Port                Dir   Bits  From (um)    To (um)
============  =====  ==================  ====  ====  ===========  ===========
Left          M4     ``bnd_in_valid``    in    1     2.208        2.208
Left          M6     ``bnd_in_ready``    out   1     2.688        2.688
Left          M4     ``bnd_in_data``     in    50    3.216        51.120
Left          M6     ``bnd_in_data``     in    50    3.712        51.584
Left          M4     ``bnd_out_valid``   out   1     52.080       52.080
Left          M6     ``bnd_out_ready``   in    1     52.608       52.608
Left          M4     ``bnd_out_data``    out   48    53.088       99.024
Left          M6     ``bnd_out_data``    out   48    53.568       99.520
Left          M4     ``ring_clk``        in    1     103.296      103.296
Left          M6     ``ring_rst_n``      in    1     104.000      104.000
Left          M4     ``ring_in_valid``   in    1     104.640      104.640
Left          M6     ``ring_in_ready``   out   1     105.344      105.344
Left          M4     ``ring_in_first``   in    1     105.984      105.984
Left          M6     ``ring_in_data``    in    4     106.688      110.656
Left          M4     ``ring_in_data``    in    4     107.328      111.360
Left          M6     ``ring_out_valid``  out   1     112.000      112.000
Left          M4     ``ring_out_ready``  in    1     112.704      112.704
Left          M6     ``ring_out_first``  out   1     113.344      113.344
Left          M4     ``ring_out_data``   out   4     114.048      118.080
Left          M6     ``ring_out_data``   out   4     114.688      118.720
Bottom        M5     ``rst_n``           in    1     106.272      106.272
Bottom        M5     ``clk``             in    1     108.288      108.288
Bottom        M5     ``out_valid``       out   1     131.136      131.136
Bottom        M5     ``out_ready``       in    1     132.000      132.000
Bottom        M5     ``out_data``        out   96    132.816      212.160
Top           M5     ``scan_en``         in    1     2.880        2.880
Top           M5     ``scan_in``         in    16    4.656        31.248
Top           M5     ``scan_out``        out   16    33.024       59.616
Notch bottom  M5     ``tone_valid``      in    1     131.136      131.136
Notch bottom  M5     ``tone_ready``      out   1     131.952      131.952
Notch bottom  M5     ``tone_first``      in    1     132.768      132.768
Notch bottom  M5     ``tone_symbol``     in    1     133.584      133.584
Notch bottom  M5     ``tone_data``       in    96    134.400      212.160
Notch side    M6     ``tone_data``       in    96    106.752      158.656
============  =====  ==================  ====  ====  ===========  ===========

Bus bits alternate between M4 and M6 on the left edge. The right edge carries
no pins. The port functions are given in the interface specification,
section 1.

4 Supplies
==========

The block's supply pins are its M9 straps, listed below (run 11). Each strap
runs from about 0.5 um above the bottom edge to the top edge, or to 1.0 um
below the notch.

======  =====  ======  ===========  ================  ===============
Net     Layer  Straps  Width (um)   First x (um)      Last x (um)
======  =====  ======  ===========  ================  ===============
VDD     M9     25      1.600        4.336             211.696
VSS     M9     25      1.600        0.016             207.376
======  =====  ======  ===========  ================  ===============

The straps of each net stand 8.64 um apart. The chip must connect every strap
of both nets. Rails run on M1 and M2 and straps on M8 and M9, so M1 to M8 are
obstructed over the L and the chip cannot route across the block below M9.
On M9 the block has nothing but its straps, which are its supply pins, and
the LEF has no M9 obstruction. V9 and the Pad layer carry no shape of the
block and no obstruction. Release 1.1.1's LEF obstructed the strap end above
the outline of section 2 on M9, and release 1.0's obstructed M9 and the Pad
layer over the whole L, which kept the chip's grid of section 4.1 off the
block.

4.1 Grid feed and IR share
--------------------------

The block is fed from above. The chip's top grid must cross the block with
horizontal VDD and VSS straps on the Pad layer every 40 um, the VSS straps at
10 um plus a multiple of 40 um and the VDD straps at 20 um plus a multiple of
40 um above the block's bottom edge. Each strap lands by a V9 array on every
M9 strap of its own net that it crosses, and 0.7 V must be held at those
crossings at the IR corner. The views' read-back builds exactly this grid,
with 2 um straps, over the block read from its LEF, and finds all 180
crossings landed: four on each of the 30 straps that run to the top edge and
three on each of the 20 under the notch. The IR analysis of the block is fed exactly there. Fed only where
the straps meet the top and bottom edges, the block would carry its current
up to 80 um along M9 and would exceed the 2% limit at any legal M9 width
(specification, section 8.5).

The block's static drop from those crossings to its cells is 1.5% of the
supply by its grid design, and sign-off read 1.95% on VDD (13.7 mV) and
1.73% on VSS (12.1 mV) in run 11, under the specification's 2% but above
the design's figure where one rail carries a row of clock buffers
(specification, section 8.5); release 1.0's layout read 1.25% and 1.03%
(run 05). These are estimates, because the SRAM powers are the
specification's figures. The chip's drop to the crossings comes on top,
so the chip's IR budget must allow for the block's share. A coarser top grid
is outside the block's figures. Run 03 used feed points at the strap ends and
read 3.92% on VDD and 8.20% on VSS, which is not a figure to integrate
against.

5 Clocks
========

5.1 Latency at the port registers
---------------------------------

``clk`` and ``ring_clk`` are asynchronous. Each enters on its own pin and
feeds its own tree inside the block. The chip must balance its registers on
each interface to the arrival at the block's port registers, because the port
budgets of section 6 count from that arrival. The tables below give the clock
arrival at the registers behind each interface's ports, at the port
registers' clock pins, with propagated clocks, the extracted parasitics and
the SDC's 5% derates (run 11, written by flow/timing_model.tcl).

The figures at SS (0.63 V, 100 C) are given below, in ps.

=========  ==========  =========  =========  ========  ========  ==========  =========  ==========
Interface  Clock       Registers  Late mean  Late min  Late max  Early mean  Early min  Early max
=========  ==========  =========  =========  ========  ========  ==========  =========  ==========
Tone       clk         197        398.6      367.2     426.5     349.2       322.3      369.4
Output     clk         113        396.3      386.9     411.9     338.2       330.7      357.6
Bundle     clk         206        407.0      388.9     416.4     352.9       339.1      360.6
Scan       clk         30         403.5      370.5     436.7     348.5       315.4      369.9
Ring       ring_clk    33         89.7       87.0      91.3      75.2        73.2       76.5
Scan       ring_clk    2          90.1       88.8      91.3      75.5        74.6       76.5
=========  ==========  =========  =========  ========  ========  ==========  =========  ==========

The figures at FF (0.77 V, 0 C) are given below, in ps.

=========  ==========  =========  =========  ========  ========  ==========  =========  ==========
Interface  Clock       Registers  Late mean  Late min  Late max  Early mean  Early min  Early max
=========  ==========  =========  =========  ========  ========  ==========  =========  ==========
Tone       clk         197        243.1      216.8     270.7     212.0       189.2      235.0
Output     clk         113        227.1      220.1     240.0     194.7       189.1      208.0
Bundle     clk         206        235.6      225.0     242.2     204.0       195.6      209.1
Scan       clk         30         235.5      212.9     271.0     203.1       181.8      229.8
Ring       ring_clk    33         54.7       52.4      56.3      46.0        44.2       47.3
Scan       ring_clk    2          55.2       54.1      56.3      46.4        45.6       47.3
=========  ==========  =========  =========  ========  ========  ==========  =========  ==========

The tone registers sit at the far end of the ungated tree. Before the ECO
stage of run 11 they arrived up to 85.6 ps after the mean of all registers
at SS (the stage's own extraction); in the release they lie from 367.2 to
426.5 ps, inside the spread of the other interfaces, because the ECO stage
put 17 clock buffers of their branch in a lower threshold voltage
(specification, section 8.4).

5.2 Insertion delay in the models
---------------------------------

Each timing model gives the block's insertion delay as ``min_clock_tree_path``
and ``max_clock_tree_path`` on its clock pins. The values are listed below, in
ps, rise and fall (run 11).

==========  ======  ==============  ==============
Clock       Corner  Min             Max
==========  ======  ==============  ==============
clk         SS      325.9 / 339.0   474.5 / 525.9
clk         FF      180.6 / 185.2   305.6 / 322.7
ring_clk    SS      76.4 / 87.1     87.0 / 97.1
ring_clk    FF      45.8 / 47.6     53.7 / 55.6
==========  ======  ==============  ==============

The models' arcs count from the clock pins and include the block's trees, so
the chip must be timed with propagated clocks. With ideal clocks OpenSTA
subtracts the insertion delay from the arcs.

6 Port budgets
==============

Every input except ``out_ready``, ``bnd_out_ready`` and ``ring_out_ready`` is
registered at the pins. These three reach their output registers through
logic. Every output comes from a flip-flop except six handshake outputs, each
of which passes one gate after its register, the AND of the register's output
with its domain's reset synchronizer output (design review R5; in the netlist
a NOR2 of the two inverted signals, ahead of the port buffer): ``tone_ready``,
``out_valid``, ``bnd_in_ready`` and ``bnd_out_valid`` with the core's
(``u_reset_core.rst_n_out_reg``), ``ring_in_ready`` and ``ring_out_valid``
with the ring's (``u_reset_ring.rst_n_out_reg``). The gate is there so that no
port accepts or offers a transfer while the logic behind it is in reset
(interface specification, section 1): the synchronizer output falls as the
reset is asserted, without waiting for a clock edge. These six outputs
therefore change on the clock edge through one more gate than a registered
output, and also as a reset is asserted. Their clock-to-output in the
Liberty models, from the clock pin at the SDC's 10 fF load (so it includes
the clock tree's insertion delay, section 5.2), is given below in ps
(scripts/liberty_arc.py on the views of run 09 for release 1.1.1 and of run
11 for release 1.2):

=====================  ==========  ================  ================  ================  ================
Output                 Clock       1.1.1 SS          1.1.1 FF          1.2 SS            1.2 FF
=====================  ==========  ================  ================  ================  ================
``tone_ready``         clk         816.9             451.7             778.3             433.2
``out_valid``          clk         795.8             436.5             817.6             480.5
``bnd_in_ready``       clk         701.1             379.7             729.0             413.4
``bnd_out_valid``      clk         704.3             376.2             746.0             412.5
``ring_in_ready``      ring_clk    413.1             207.2             394.4             195.9
``ring_out_valid``     ring_clk    501.5             259.4             488.7             253.3
=====================  ==========  ================  ================  ================  ================

Each is the later of the rising and falling arc. Less the late mean
arrival at SS of the interface's port registers (section 5.1), release
1.2's arcs take 380 ps (``tone_ready``) of the block's 581 ps, 421 ps
(``out_valid``) of 486 ps, 322 and 339 ps (``bnd_in_ready``,
``bnd_out_valid``) of 396 ps, and 305 and 399 ps (``ring_in_ready``,
``ring_out_valid``) of 4,700 ps; sign-off's timing of both modes, which
counts from the SDC's reference register, met every output in run 11.

Each budget is the share of the period that lies outside the block,
counted from the mean clock arrival at the block's registers. The SDC gives it
as an input or output delay with a ``-reference_pin``, the register nearest
the mean at SS and FF. The chip owns the budget and the block owns the rest of
the period less the clock uncertainty. The minimum delays are 0, so the chip
must hold its inputs until the block's mean arrival. The functional budgets
are listed below, in ps.

============================================  ==========  ========  ============  ========
Ports                                         Clock       Period    Chip (max)    Block
============================================  ==========  ========  ============  ========
``tone_valid``, ``tone_first``,               clk         941       330           581
``tone_symbol``, ``tone_data``,
``tone_ready``
``out_valid``, ``out_data``, ``out_ready``    clk         941       425           486
``bnd_*``                                     clk         941       515           396
``ring_in_*``, ``ring_out_*``                 ring_clk    10,000    5,000         4,700
``scan_en``, ``scan_in[14:0]``,               clk         941       94.1          816.9
``scan_out[14:0]``
``scan_in[15]``, ``scan_out[15]``             ring_clk    10,000    1,000         8,700
============================================  ==========  ========  ============  ========

The uncertainty is 30 ps on ``clk`` and 300 ps on ``ring_clk`` for setup, and
8 ps on both for hold. The SDC drives every input with a BUFx4 and loads every
output with 10 fF. In the shift mode both clocks run at 10 ns, every port but
the ring takes 4,000 ps (40% of the period) outside the block, the ring keeps
5,000 ps and chain 15 takes 4,000 ps.

The resets and the clock crossings are bounded by ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period (941 ps, and 10 ns in the shift
mode) with ``set_false_path -hold`` (specification, section 10).

The standalone SDC files are written by flow/write_sdc.tcl from the routed
database with propagated clocks, both corners loaded and each mode's SDC
read. They hold numbers only, in ps and fF, and source no other file. The
reference register is ``u_reest.divide[0].divider.remainder[9]_reg/CLK`` for
``clk`` in the functional mode, ``u_window.win_b_lo.hold_data[126]_reg/CLK``
in the shift mode, and ``u_ring.marker_flag_reg/CLK`` for ``ring_clk`` in both
(run 11). The reference is the register nearest the mean, so it moves with
the tree from one layout to the next.

7 Resets
========

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low, asserted asynchronously and released through a two-stage synchronizer of
their own clock. The chip must meet the requirements below.

==========================  ===============================================
Requirement                 Value
==========================  ===============================================
``rst_n`` assertion         At least 4 ``clk`` cycles, both clocks running
``ring_rst_n`` assertion    At least 4 ``ring_clk`` cycles, both clocks
                            running
Default configuration       Assert ``ring_rst_n`` while ``rst_n`` is low
Release                     Asynchronous, taken in by the domain's
                            synchronizer, which holds the domain in reset
                            for two more clock edges
==========================  ===============================================

After ``rst_n`` rises the estimates RAM is cleared in 256 cycles and the
configuration is reloaded, so ``bnd_in_ready`` rises no earlier than 256
cycles after the release and ``tone_ready`` rises once both are done. A core
reset alone leaves the ring ports working, and a ring reset alone leaves the
core ports working (interface specification, section 6).

8 Scan
======

The block has full scan except the four reset-synchronizer flip-flops, in 16
chains stitched by location. Chains 0 to 14 are clocked by ``clk`` and chain 15
by ``ring_clk``. ``scan_en`` is common to all chains. The chip must hold it
low in normal operation and drive it high to shift at 100 MHz on both clocks.
The kit's scan flip-flop has only an inverted output, so each chain inverts at
every stage. The chain lengths below were traced in the final database by
flow/views_tables.tcl (run 11).

=====  ==========  ======
Chain  Clock       Length
=====  ==========  ======
0      clk         709
1      clk         709
2      clk         709
3      clk         709
4      clk         710
5      clk         709
6      clk         709
7      clk         709
8      clk         709
9      clk         710
10     clk         709
11     clk         709
12     clk         709
13     clk         709
14     clk         710
15     ring_clk    171
All                10,809
=====  ==========  ======

``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]`` ends it. The chip may
join the chains of the four instances that share a clock.

9 Four instances on one chip
============================

Each instance processes one carrier through its own tone, output and bundle
ports. The four ring nodes form one daisy chain on ``ring_clk``: the
``ring_out`` port of each instance drives the ``ring_in`` port of the next,
and the controller sends frames with hop count ``i`` for the ``i``-th node and
reads the answers at the end of the chain (interface specification, section
4).

The LEF gives no symmetry, so each instance is placed in orientation R0 with
its notch at its top-right corner, and each notch holds the memory bank of
that carrier's channel estimator.

10 Timing models
================

The models are written by ``write_timing_model`` from the routed database with
the extracted SPEF, in the functional mode, one corner a session, so the FF
model holds FF delays only. The model SDC is the standalone functional SDC
without the driving cell on the clock ports, which the tool would otherwise
count into every arc. The models contain 327 setup, 325 hold and 223
clock-to-output arcs.

The models leave out the points below:

- The shift mode. Shift is timed only through the shift SDC on the netlist.
- The SRAMs' own corners. Their Liberty is typical only and carries a 10%
  derate at both corners, so every arc through an SRAM is an estimate.
- A typical corner. Only SS and FF are written.

The data inputs keep the SDC's BUFx4 driving cell, so the setup and hold
arcs include its delay into the pin. The extraction rules hold one model, so
the SS and FF SPEF files are one extraction.

Timed in the read-back top with propagated clocks and zero external delays,
``clk`` to ``out_valid`` takes 805.3 ps at SS and 474.5 ps at FF (run 11: the
period less the read-back's slacks of 135.7 and 466.5 ps). The SS model's
hold constraint on ``tone_valid`` after ``clk`` at the block's pin is
41.4 ps, the later of its rise and fall values (run 11).

11 Power
========

The block draws 55.05 mW on the bench's workload (signoff power, run 11;
54.57 mW in release 1.0's run 05), so the four instances draw about 220 mW. Both figures are estimates, because the
SRAMs' power comes from their typical-only and abstract views. For the IR
analysis the specification's SRAM figures are used: 2.0 mW for each 256x128,
1.2 mW for each 256x64 and 0.7 mW for the 256x32 (specification, section 7).
The SRAMs have no layout in the kit, so they are empty cells in the GDS and
must be black boxes in the chip's DRC and LVS, as in the block's sign-off.

12 Release 1.2
==============

Release 1.2 is a new layout of the block, built by ``make signoff`` (run 11,
runs/11_release_1_2.rst) from sources that hold ECO 1's change and three
mends. Releases 1.1.1 and 1.0.1 were release 1.0's routed block, with and
without ECO 1 (runs/09_release_1_1_1.rst); release 1.1 left spacing faults
beside ECO 1's cells, and a chip should not take it. This section gives what
changed for the chip since release 1.1.1.

Registers and behaviour (interface specification, sections 4.2 and 5):

- The marker error flag, ``STATUS`` bit 0, sets when a counter snapshot
  carries a marker error counted since the previous snapshot. In release
  1.1.1 it set only when the snapshot's count exceeded the ring's copy, so
  it stayed clear once ``MARKER_ERRORS`` was held at 65,535 and after a core
  reset alone, and a ring reset alone set it again with the next snapshot.
- A window's ``PASSES`` and ``BLEND``, and for a symbol's first window its
  ``PRB``, come from the configuration whose ``ENABLE`` raised
  ``tone_ready`` for the window's first tone. In release 1.1.1 a commit that
  set ``ENABLE`` to 0 could, within a few cycles of a window's first tone,
  give that window the new ``PASSES`` and ``BLEND``.
- A write of 0 to ``PASSES`` sets the configuration error flag, as in
  release 1.1.1, now from the RTL.
- The configuration and counter buses between the clocks are loaded from
  registers alone, so a reset asserted inside a clock edge's setup window
  cannot tear them. No port, register or timing budget changes.

Layout. The outline, notch, pins and supply straps are those of sections 2
to 4, at the same places as in release 1.1.1. The rows end two rows below
the top edge and the M9 straps end at it, so every shape lies within the
outline (section 2). The netlist is a new synthesis: the scan chains hold
10,809 flip-flops (13 more) with the lengths of section 8.

Views. Every view was rebuilt from run 11's database by ``make views`` and
read back, the chip's grid read-back of section 4.1 included. Compared with
release 1.1.1's views:

======================================  ============================================================
View                                    Change
======================================  ============================================================
``clic.lef``                            The M9 strap pins end at y = 160.920 um, and M9 has no
                                        obstruction; release 1.1.1's reached 160.929 um, the VSS
                                        straps at x = 0.016 and 60.496 um 160.960 um, with an M9
                                        obstruction over the second's end
``clic_func.sdc``, ``clic_shift.sdc``   The same budgets; new reference registers (section 6)
``clic_ss.lib``, ``clic_ff.lib``        New arcs (section 6 gives the gated handshake outputs at
                                        10 fF) and insertion delays (section 5.2); the area grows
                                        from 16,968.246 to 17,099.506 um2
``clic.v``, ``clic_power.v``            A new netlist
``clic_ss.spef``, ``clic_ff.spef``      A new extraction
``clic.gds``                            A new layout
Pin and supply tables                   None: the same tables
Scan table                              New chain lengths (section 8)
Latency reports                         New figures (section 5.1)
======================================  ============================================================
