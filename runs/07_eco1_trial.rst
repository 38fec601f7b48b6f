=======================================
Run 07: ECO 1 trial on the routed block
=======================================

Run 07 tried the ECO 1 stage (eco/eco1.tcl) on run 06's routed database
before its ECO stage (13_detail_route.odb), to judge the edit, the placement
and the router's time before the stage runs on the released final database.
It is a trial and not the ECO: that database has no port-skew swaps and no
repair, and no parasitics were read, so no timing figure from it stands.
The trial was stopped in its router, 12.5 minutes into the first pass,
because its 25 GB beside run 06's ECO stage (about 35 GB) had exhausted the
machine's memory and the kernel had ended run 06's ECO stage (section 3 of
the run 06 record).

1 The cone
==========

eco/eco1_cones.py compared the release netlist with the patched RTL's,
synthesized by the release's own script. ABC maps the flat netlist as a
whole, so the gates behind 9,600 of the 10,798 registers differ in structure
between the two netlists, although only one register's next state changed.
The changed registers are therefore named from the patch
(``u_ring.config_flag_reg``), and the ECO's sign-off proves the list by
equivalence with the new netlist. Its report::

    registers changed       1
      u_ring.config_flag_reg (D)
    cone gates              57
    cone leaves             34

The 34 leaves are register outputs of the ring node, among them the flag's
own. Taking the cone in added 57 cells and made seven gates of the old cone
dead, which were removed; the rest of the old cone also feeds other
registers.

2 Placement and routing
=======================

The new cells started at the centre of the cells they connect to (8.94,
70.53 um), and fill was removed within 4 um of it. Legalization with every
released cell locked moved only the new cells, at most 2.6 um, and no
released cell moved. 98 nets had new or changed pins. The fill stage then
added 314 fill cells in place of the 359 removed, so the fill of that window
changes even though no logic cell moves.

The router's session read the edited database, kept every other net's wires
and routed the 98 nets. Pin access took about seven minutes, over every
instance of the block, and the first pass then walked the whole die: after
12.5 minutes on four threads it had reached 60% with 232 markers, all in the
window of the new cells, and no DRT-1231. The trial was stopped there.

3 What it showed
================

- The edit and the legalization work as written, and the released cells keep
  their places.
- The fill churn (359 removed, 314 added) must be named under the frozen
  placement's exceptions.
- The router does not reroute the whole block, but its time still follows
  the block's size, about 25 minutes for the first pass on four threads.
  Whether its later passes clear the markers was not seen.
