=========================================
Run 04: closure of the first routed block
=========================================

Run 04 carries every fix that the causes found in run 03 justified, judged at
the floorplan, placement and global route before detailed routing started.
It was built with make from the committed scripts, stage by stage, on the
frozen RTL (71c8a0f). Every stage was rerun, because the settings changed.

1 Power grid
============

Run 03's VSS drop of 57.4 mV came from the top row's VSS rail. The scan pins
on M5 along the top edge blocked pdngen's stacks on the two top rails at
every strap under them (``PDN-0195``, 6 VSS and 6 VDD crossings), so the
rail was fed from its west end only and a BUFx24 at x 59.56 um hung 58.7 um
down an 18 nm rail pair. The next VSS rail read 13.8 mV at the same x. The
M7.W.2 markers came from the SRAM stacks, which were as wide as the M9 strap
and drew 1.51 um M7 pads.

The grid script now joins each blocked rail crossing on M3 to the nearest
rail of its net that has a stack (56 crossings), carries rails that end
within 2.5 um of a strap to it on M2, and limits the SRAM stacks to four cuts
across (M5 and M7 pads of 366 and 374 nm). Fed only at the strap ends, the
block would still drop 23.5 mV on VDD and 33.5 mV on VSS on this grid, and
more than 2% at any legal M9 width, so the feed is now the chip's top grid,
with straps of each net every 40 um (specification, section 8.5). Before
routing, the flow's drop analysis on the placed database read 9.3 mV (1.33%)
on VDD and 8.8 mV (1.25%) on VSS, and the kit's deck on the supply shapes
alone found no M5.W.2 or M7.W.2 marker. Both are estimates, because the SRAM
powers are the specification's figures on top of typical-only views.

2 Port buffers
==============

``buffer_ports`` now runs in the repair stage after global placement, so the
buffers are placed beside their pins and sized with the rest of the design:
328 input and 223 output BUFx4 buffers. Placement timing stayed met
(+14.8 ps at SS before legalization).

3 Clock trees
=============

The port registers of ``clk`` spread from -56.0 to +86.2 ps around their mean
after the tree was built (placement parasitics, SS). The late ones were the
tone input registers at the inner corner, at the end of long branch wires
(``max_length`` and ``wire`` repair buffers of 134 ps on one leaf), because
the builder's sub-regions reach into the notch.

Three ways were tried on run 03's and run 04's placements:

- Upsizing the branch and leaf buffers. The arrivals read after
  ``swapMaster`` moved by up to 110 ps and came back in the next estimate,
  so the measurement could not be trusted, and the approach was dropped.
- A new leaf buffer on the net two levels up for each late leaf. The port
  registers came to -28 to +24 ps, but seven BUFx24 inputs loaded that net to
  49 fF, so every other leaf below it was 150 ps later and hold repair failed
  at -114 ps (``u_window.win_b_lo.hold_data[22]_reg/SI``).
- One BUFx24 tap on that net for all the late leaves below it, placed among
  their registers, each late leaf moving to a new BUFx12 under the tap. This
  is the flow's method. Early registers more than 35 ps out get a delaying
  leaf buffer.

The log of the tree stage in run 04 reads::

    10 leaves split
    port skew before clk       515 registers, mean  499.9 ps,  -56.0 to  +86.2 ps
    port late  clkbuf_port_8       10 registers of clknet_leaf_81_clk_regs       +86.2 ->  +29.8 ps, kept
    port late  clkbuf_port_11      20 registers of clknet_leaf_82_clk_regs       +40.9 ->  +57.5 ps, undone
    port skew after  clk       515 registers, mean  493.3 ps,  -30.0 to  +40.6 ps

Ten leaves whose SS clock-pin slew exceeded 50 ps were split. The SRAM clock
nets keep the default rule.

4 Routing
=========

Global routing had no overflow (21.6% of M2 to M7). After repair on its
parasitics at SS, TT and FF, setup read -1.7 ps (one endpoint) and hold
+15.8 ps. Pin access found every pin, including the SRAM pins behind the new
stacks. Detailed routing went from 15,619 markers after the first pass to 0
after the ninth, with no antenna violation, in 80 minutes on 6 threads. Run
03 took 128 minutes and 64 passes and left 12 markers on the double-width
SRAM clock nets, which its reroute stage cleared in 62 more. The nine bottom
pins beside supply stacks were moved before placement, so the reroute stage
had nothing to do.

5 The ECO stage
===============

The port-buffer and hold ECO stopped in run 03 got its 851,690 markers from
its own extraction. ``extract_parasitics`` rewrites the wire of every routed
net in the database it runs on and drops the router's patch rectangles. On
run 03's database it changed all 77,017 wired nets and removed all 125,967
patches. The router, run later in the same session, took those nets as
existing routing and marked them. The router's own check on one 20 um square
read 16 markers before extraction and 32,351 after it, with no edit. The same
edits routed in a fresh session showed 371 markers where the stopped run had
851,690.

flow/eco.tcl therefore extracts in a session of its own, which also times the
shift mode and lists its hold endpoints under 5 ps. The main session repairs
setup and hold on that SPEF at every corner, puts buffers in front of the
listed shift-mode endpoints, legalizes only the new cells, replaces fill
within 3 um of them and reroutes only the touched nets. On run 03's database
it cleared the 38 FF hold misses (-17.3 to +3.6 ps) with 284 buffers and 561
rerouted nets, ended with no marker and took 1 h 46 min on 4 threads. That
test predates the shift-mode step, which was checked on run 03's database
only as far as its listing (``u_estimates.entry_new_reg/SI`` at -15.8 ps and
six more).

6 Sign-off before the ECO stage
===============================

The routed database after detailed routing and the (empty) reroute stage was
finished, extracted and streamed, and the whole sign-off ran on it with
``--record`` (runs/signoff.csv). Its verdict was FAIL only because the
pending rows for ``ir`` and ``drc`` no longer had anything to cover::

    FAIL  ir           2 of 3 items passed, 977 s
            fail pending/*: nothing fails under the pending row clic:ir: remove the row
    OPEN  clocks       14 of 16 items passed, 1117 s
    FAIL  drc          3 of 4 items passed, 1860 s
    SIGNOFF FAIL clic (not signed off): 23 passed; failed: ir, drc; open: slack, clocks, electrical

The table below compares it with run 03. Figures through the SRAMs rest on
their typical-only views and are estimates.

============================================  ======================  ======================
Figure                                        Run 03                  Run 04, before ECO
============================================  ======================  ======================
Setup, worst at SS                            +11.5 ps                -10.0 ps (19 endpoints)
Hold, worst at FF                             -17.3 ps (38)           -3.9 ps (2)
Hold in the shift mode                        -10.6 ps (TT)           -3.9 ps (FF), TT met
Port skew of ``clk`` at SS                    65.4 ps (20 over)       63.7 ps (115 over)
Clock-pin slew at TT                          60.8 ps                 44.1 ps
Ports without a buffer                        66                      0
Pins over the slew limit at SS                0                       3 (346.4 ps)
Static drop, VDD / VSS                        3.92% / 8.20%           1.24% / 1.03%
DRC markers judged                            60 (M7.W.2)             0
Router markers                                0 after reroute         0
Detailed routing and reroute                  128 + 62 min            80 min, reroute empty
Wire length                                   469,530 um              474,813 um
Cell area                                     10,840 um2              11,089 um2
Power on the workload                         54.03 mW                54.49 mW
============================================  ======================  ======================

The project's scripts all passed on this database: the scan shift through
all 16 chains, the four-state reset on the RTL and the synthesized netlist,
density with utilization and SLVT share, the accumulator loop and the
floorplan check.

The port skew table below comes from scripts/port_skew.tcl on the flow's own
extraction at SS, which reads the spread 15 to 20 ps narrower than sign-off.
It shows the tone input registers still late and the bundle output registers
early.

==============  ==========  ========================  ========================
Port group      Registers   Run 03 offset (ps)        Run 04 offset (ps)
==============  ==========  ========================  ========================
tone_data       192         -28.2 to +50.6            -17.6 to +42.9
tone_valid      1           +4.5                      +42.4
bnd_in_data     100         -3.6 to +3.3              -15.3 to +1.7
bnd_out_data    96          -25.8 to +0.9             -35.8 to -0.6
out_data        96          -13.7 to +3.7             -20.8 to +1.5
all of clk      515         -28.2 to +50.6            -35.8 to +42.9
==============  ==========  ========================  ========================

7 Open after this run
=====================

- Port skew. The tap moves brought the late registers to +27 to +34 ps on
  placement parasitics, but routed they came out 20 to 35 ps later, and the
  early bundle registers moved further out. This is the second attempt that
  missed (run 03 had no tuning). A third should build the tone input
  registers' tree from a tap placed at the inner corner before the tree is
  built, and judge it on global-route parasitics. (Run 05 found another
  cause: the tuning measured against the mean of the port registers, where
  the specification counts from the mean of all registers; see
  runs/05_release.rst, section 1.)
- Setup at SS on the ``bnd_out_ready`` fan-out, 10.0 ps, and hold at FF on
  two SRAM data inputs, 3.9 ps, are left to the ECO stage.
- Three pins over the slew limit: the ECO stage runs no electrical repair.

8 The ECO stage on run 04
=========================

The ECO stage ran on run 04's routed database. Its measuring session found
no shift-mode hold endpoint under 5 ps on the flow's extraction, and the main
session repaired 433 hold endpoints at SS, TT and FF to the 20 ps margin with
155 hold buffers (431 cells added or resized in all). It removed 34,242 fill
cells within 3 um of them and rerouted 853 nets. The router went from 829
markers after its first pass to 143 after the second, then stopped 55 minutes
in::

    [ERROR DRT-1231] Pin u_mf.term_sum\[2\].accumulate_sum\[0\]_reg/SI does not have access point
    Error: eco.tcl, 324 DRT-1231

That flip-flop was not touched. Its pin lost its access point once new cells
stood beside it, as the sign-off notes describe for ECOs on routed blocks.
A second version also rerouted the nets of every cell within the fill window
of a new or resized cell. That took 38,225 nets (37,372 of them neighbours'),
the router's first pass left 15,633 markers and its second 1,060, and it
stopped in its third pass with the same error on another untouched pin
(``u_engine[0].engine.s4_carry[5]_reg/SI``). Neither way closes the cause,
so the ECO stage stays open, the sign-off figures of run 04 are those of
section 6, before the ECO, and ``make signoff`` does not pass its ECO stage
yet. The next attempt should find the pins that lose access before routing
(the router's pin access on the touched region) and reroute only their nets.
