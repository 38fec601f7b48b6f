==================
Delaware-CLIC runs
==================

1 Run table
===========

Each run that decided something is listed below with the stage it reached.
Slack is the worst setup slack at SS (0.63 V, 100 C) with scan flip-flops,
clock gates, 5% OCV and 30 ps of uncertainty, on ideal clocks before the clock
tree for runs 01 and 02, and with the built trees and extracted parasitics
for runs 03 to 05, whose hold column is the worst at FF and whose DRC column
counts the router's markers and the kit deck's judged markers. Run 04's figures
are from before its ECO stage. Runs 05 and 06 are the release runs of
releases 1.0 and 1.0.1, built by ``make signoff`` from a clean checkout. Run
07 is a trial of the ECO 1 stage, stopped in its router. Run 08 is ECO 1 on
the released database (release 1.1, not signed off); its DRC column counts
sign-off's routing and kit-deck faults, all corner-to-corner spacing. Run
09 is the release run of 1.1.1: one ``make signoff`` from a clean checkout,
which built release 1.0's block and ECO 1 on it; its figures are the ECO
database's, and release 1.0's part gave run 06's to the last digit. Run 10
lays out the sources of release 1.2 and stopped at the ECO stage on one
router marker; its slack and hold are the ECO stage's own extraction after
its reroute, before the VT stage, and its DRC column counts the router's
markers (the kit deck was not run on it). Run 11 is the release run of 1.2:
run 10's stages to global route, kept by their content keys, then detailed
routing with the keep-out strip at the notch and every later stage, and
``make signoff`` and ``--release`` on the result.

===  ==========================  ===================  ========  ========  =====  ========  ======  ==========  ===========================
Run  Commit                      Stage reached        WNS (ps)  TNS (ps)  Hold   Overflow  DRC     Area (um2)  Record
===  ==========================  ===================  ========  ========  =====  ========  ======  ==========  ===========================
01   e1dc003 (flow) on 78a43ff+  Detailed placement   +11.0     0         n/a    n/a       n/a     34,533 die  01_first_placement.rst
02   b156a56 (flow) on 71c8a0f   Detailed placement   +9.9      0         n/a    n/a       n/a     34,533 die  02_scan_enable_repair.rst
03   0feb16a (flow) on 71c8a0f   GDS, whole sign-off  +11.5     0         -17.3  0         0/60    34,533 die  03_clock_tree_and_route.rst
04   11b5be0 (flow) on 71c8a0f   GDS, whole sign-off  -10.0     -68.9     -3.9   0         0/0     34,533 die  04_closure.rst
05   76423ee (flow) on 71c8a0f   Release, sign-off    +5.7      0         +11.0  0         0/0     34,533 die  05_release.rst
06   197415c on 71c8a0f          Release, sign-off    +5.7      0         +11.0  0         0/0     34,533 die  06_release_1_0_1.rst
07   eco/eco1.tcl on run 06      ECO trial, stopped   n/a       n/a       n/a    n/a       232     34,533 die  07_eco1_trial.rst
08   b52f5ba (ECO) on run 06     ECO 1, sign-off      +5.8      0         +11.0  n/a       16/3    34,533 die  08_eco1.rst
09   8768f24 on 71c8a0f          Release, both        +5.8      0         +11.0  0         0/0     34,533 die  09_release_1_1_1.rst
10   07425de to 944634e          ECO stage, failed    -21.1     -45.0     +18.3  0         1/n.r.  34,533 die  10_release_1_2_attempt.rst
11   eb24571 (flow) on 5b57849   Release, sign-off    +16.8     0         +17.2  0         0/0     34,533 die  11_release_1_2.rst
===  ==========================  ===================  ========  ========  =====  ========  ======  ==========  ===========================

The area is the die's bounding box, 214.60 um by 160.92 um, of which the L
holds 29,688 um2. The layout pictures in this folder are placed.png (run
05's placement), routed.png and routed_metal.png (run 11's final database).
signoff.csv holds run 11's recorded figures for ``clic`` and run 09's for
``clic_eco1``. 09_eco1_region.png is run 09's picture of
ECO 1's region (``make eco1-image``). Run 07's DRC column
counts the markers at 60% of its router's first pass.
