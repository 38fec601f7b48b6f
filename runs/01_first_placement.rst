==========================================
Run 01: first placement of the full design
==========================================

1 Setup
=======

The full RTL at ``ENGINES = 4`` was synthesized with the SS libraries (RVT
flip-flops, RVT, LVT and SLVT logic) and taken through floorplan, macro and
pin placement, taps, the M8/M9 grid, scan swap, global placement, stitching
into 16 chains, repair and detailed placement with ``make place``. The flow
scripts are those of commit e1dc003, on the RTL of commit 78a43ff with the
unit edits committed up to 17cf582.

2 Results
=========

The figures below come from build/clic/reports/summary.txt and the
floorplan check of this run.

=================================  =====================================
Figure                             Value
=================================  =====================================
Cells, synthesized (flat)          67,653
Cells, placed (buffers, taps)      71,945
Cell area                          10,131 um2
Macro area                         5,969 um2
Die                                214.60 x 160.92 um (notch 85.86 x 56.43)
Utilization of the L               0.542 (target 0.54)
Density under the window block     0.561 (bound 0.65)
Density of the lower leg           0.423 (bound 0.65)
SLVT share                         0.089 (limit 0.35)
Scan chains                        15 of 708 or 709 on clk, 1 of 170 on ring_clk
Worst setup slack at SS            +11.0 ps
Total negative slack               0
=================================  =====================================

The worst path runs through the re-estimator's residual stage, a carry chain
of majority cells from ``u_reest.product_s_negative_q_reg`` to
``u_reest.residual[127]_reg``::

    u_reest.product_s_negative_q_reg/QN (SDFHx1_ASAP7_75t_R)    85.8    85.8
    ...
    u_reest.residual[127]_reg/D (SDFHx1_ASAP7_75t_R)                   859.5
    library setup time                                                 -40.5
    clock uncertainty                                                  -30.0
    slack (MET)                                                         11.0

The next endpoints are the matched filter's product registers (+12.7 ps), the
divider remainder (+12.3 ps), an engine's slicing stage (+13.4 ps) and the
accumulator registers (+13.7 ps).

3 Earlier pass
==============

An earlier pass of the same stages, before the last edits to the flow and the
units, reached -5.1 ps of worst slack and -25.7 ps of TNS. Its worst path was
the matched filter's product stage, where a sample register drove its
multipliers through a chain of five buffers. The cause of the 16 ps gain was
not isolated between the flow and RTL edits.

4 Not checked
=============

No clock tree, routing, parasitic extraction, hold analysis, IR analysis or
DRC was run. Timing rests on the SRAMs' typical-only Liberty with a 10%
derate, so figures through the macros are estimates.
