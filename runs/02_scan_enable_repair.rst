====================================
Run 02: scan enable left to repair
====================================

1 Cause
=======

In run 01 ``scan_en`` was held at 0 by case analysis during repair, so its net
got no buffer tree and the shift paths no repair. The enable reached some
flip-flops through chains of up to 32 buffers. The flow now leaves ``scan_en``
free while repairing (``unset_case_analysis`` after reading the functional
SDC), repairs tie fan-out, and limits fan-out to 24, so repair builds a proper
enable tree. The report now times the design both ways and counts slew and
capacitance violations. The RTL of this run includes the reset of the ring
output's first flag (commit 71c8a0f).

2 Results
=========

The table below compares the two runs at SS with ideal clocks.

====================================  ==========  ==========
Figure                                Run 01      Run 02
====================================  ==========  ==========
Worst setup slack, func mode          +11.0 ps    +9.9 ps
Worst setup slack, scan_en free       n/a         +9.9 ps
Total negative slack                  0           0
Cells placed                          71,945      73,191
Utilization after placement           0.544       0.551
SLVT share (flow summary, taps in)    0.089       0.085
Max slew violations                   n/a         5
====================================  ==========  ==========

The worst path now runs in the matched filter, from
``u_mf.port_slot[0].interferer[2]_reg`` to
``u_mf.port_slot[0].product_sum[158]_reg`` (860.5 ps arrival against 870.4 ps
required). About 250 ps of it is a chain of four BUFx2 that synthesis put on
the operand bit's fan-out.

3 Open
======

Five max-slew violations remain after detailed placement, up to 364 ps
against the 320 ps limit. No clock tree, routing, hold or IR analysis was run.
