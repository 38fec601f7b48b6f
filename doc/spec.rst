=====================================
Delaware-CLIC specification
=====================================

1 Design
========

Delaware-CLIC is a blind iterative cross-link interference canceller for the
uplink of a dynamic-TDD 5G base station. The downlink of a neighbor cell lands
on our uplink, and the block removes it before MIMO detection. It is one flat
ASAP7 macro, ``clic``, clocked at 1.0625 GHz (941 ps). The chip has four
instances, one per carrier, and each instance processes one carrier of up to
273 PRBs at 30 kHz subcarrier spacing.

The block receives the carrier as 240-tone windows. A window holds ten bundles
of 24 tones (2 PRBs) from one OFDM symbol, with four receive ports per tone.
For each tone it jointly detects the serving symbol ``s`` (QPSK, 16QAM or
64QAM) and the unknown interferer point ``x`` (QPSK or 16QAM) by max-log
maximum likelihood. It then re-estimates the interferer channel ``h_i`` of
every bundle by least squares and repeats. One to three passes are run over a
window. The last pass outputs every tone with the interference removed, and the
refined estimates return to the L1 controller.

The number of candidate engines is the parameter ``ENGINES`` (4, 8 or 16).
Detection takes ``D = 16/ENGINES`` cycles per tone, one interferer candidate per
engine and cycle. The delivered block uses ``ENGINES = 4``, chosen by the rule
of section 9.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, asynchronous to each other. The table below gives
their periods in the two modes.

=============  ================  ================  ==========================
Clock          Period (func)     Period (shift)    Setup / hold uncertainty
=============  ================  ================  ==========================
``clk``        941 ps            10 ns             30 ps / 8 ps
``ring_clk``   10 ns             10 ns             300 ps / 8 ps
=============  ================  ================  ==========================

Mode ``func`` is normal operation with ``scan_en`` low. Mode ``shift`` holds
``scan_en`` high and shifts 16 chains at 100 MHz on both clocks. Chains 0 to 14
hold ``clk`` flip-flops and chain 15 holds the ``ring_clk`` flip-flops. Capture
is not a separate mode.

2.2 Resets
----------

``rst_n`` resets the core (every ``clk`` flip-flop) and ``ring_rst_n`` resets
the ring node and its registers. Each is asserted asynchronously and released
through a two-stage synchronizer of its own clock. The synchronizers are the
only flip-flops with an asynchronous clear, and they are not scanned. Every
other flip-flop has a synchronous reset or none. Every ready and valid output is
the AND of its flip-flop and the domain's synchronizer output, so no transfer
completes at or after the clock edge at which a reset is applied.

The table below gives what each reset does when applied alone.

======================  ==========================================================
Reset                   Effect
======================  ==========================================================
``rst_n`` alone         Clears both window halves, the datapath, the output
                        buffers, the counters and the ``bnd_in`` index. The
                        estimates RAM is cleared to zero estimates with QPSK
                        serving and QPSK interferer modulation in 256 cycles,
                        and ``bnd_in_ready`` stays low meanwhile. The core then
                        reloads its copy of the configuration from the ring
                        registers. ``tone_ready`` stays low until both are done.
                        The ring registers keep their values.
``ring_rst_n`` alone    Returns the ring registers to their defaults and drops
                        any frame in progress. The core keeps its current copy
                        of the configuration until the next commit.
Both                    Everything above; the core loads the default
                        configuration.
======================  ==========================================================

The minimum assertion is 4 cycles of ``clk`` for ``rst_n`` and 4 cycles of
``ring_clk`` for ``ring_rst_n``, with both clocks running. Every register that a
reset clears is cleared at the first clock edge after assertion, and the
two-stage synchronizer keeps the domain in reset for at least two more edges
after release. Four cycles also cover the configuration handshake in flight
(interface specification, section 5), since each side recovers from the
other's levels.

The first tone accepted after a core reset starts a new symbol. Tones accepted
before the reset whose cleaned output had not been accepted, and windows whose
estimates had not all been returned, are lost.

3 Data formats
==============

Samples, channels and estimates are complex values of 12-bit two's-complement
I and Q. A complex value occupies 24 bits with I in bits 11:0 and Q in bits
23:12. Constellation points are Gray-mapped odd integers: each component of a
QPSK point is 1 or -1, of 16QAM -3 to 3, and of 64QAM -7 to 7. Channels carry
the constellation scale.

The words at the ports are listed below. Port ``p`` (0 to 3) of a group of four
complex values lies at bits ``24p+23:24p`` of that group.

==================  =======  ========================================================
Word                Bits     Contents
==================  =======  ========================================================
``tone_data``       95:0     Samples ``y[0..3]``
                    191:96   Serving channel ``h_s[0..3]``
``bnd_in_data``     95:0     Interferer channel ``h_i[0..3]``
                    97:96    Serving modulation (0 QPSK, 1 16QAM, 2 64QAM, 3 taken as 64QAM)
                    98       Interferer modulation (0 QPSK, 1 16QAM)
                    99       Restart: this entry is bundle 0
``bnd_out_data``    95:0     Refined ``h_i[0..3]`` of one bundle
``out_data``        95:0     Cleaned samples ``o[0..3]`` of one tone
==================  =======  ========================================================

4 Symbols, windows and bundles
==============================

The carrier's PRB count ``N`` (1 to 273, register ``PRB``) gives ``12N`` tones
per symbol. A symbol is cut into windows of 240 tones, and its last window
holds the remaining tones, so a symbol has ``ceil(N/20)`` windows. A bundle is
24 tones. The last bundle of a symbol holds 12 tones when ``N`` is odd. Window
``j`` of a symbol (from 0) holds bundles ``10j`` onwards, so a symbol has
``ceil(N/2)`` bundles, numbered from 0. A 273-PRB symbol has 13 full windows and
a last window of 156 tones whose seventh bundle (bundle 136) holds 12 tones.

The block counts tones. The first tone accepted after reset starts a symbol,
and every symbol is exactly ``12N`` tones, with ``N`` taken at its first tone.
``tone_first`` and ``tone_symbol`` are checked and not obeyed. ``tone_first``
must be high exactly on the first tone of a window, and ``tone_symbol`` exactly
on the first tone of a symbol. A tone on which either disagrees with the count
is processed as the count says, increments the marker error counter and sets
the sticky marker error flag (see the interface specification, section 6).

5 Numerics
==========

Every result is bit-exact with the reference model. In this section ``floor``
rounds toward minus infinity, and ``satN(v)`` clamps ``v`` to the N-bit
two's-complement range.

5.1 Matched filter and Gram terms
---------------------------------

For each tone the exact sums below are formed over the four ports, with
``conj`` the complex conjugate. Each fits 27 bits.

=========  =================================  ==============
Term       Definition                         Scope
=========  =================================  ==============
``z_s``    sum of ``conj(h_s[p]) y[p]``       tone
``z_i``    sum of ``conj(h_i[p]) y[p]``       tone
``g_ss``   sum of ``|h_s[p]|^2``              tone
``g_si``   sum of ``conj(h_s[p]) h_i[p]``     tone
``g_ii``   sum of ``|h_i[p]|^2``              bundle
=========  =================================  ==============

The terms are rounded once, half up, to 16 bits, by a shift that is chosen per
tone for each of two groups. The serving group holds the I and Q parts of
``z_s`` and ``g_si`` and ``g_ss``. The interferer group holds the I and Q parts
of ``z_i`` and ``g_ii``. For a group, ``L`` is the largest bit length over its
values, where the bit length of a value ``v`` is that of ``v`` if ``v >= 0`` and
that of ``-v-1`` otherwise. The group's shift is ``k = max(0, L - 15)``, so
``k_s`` and ``k_i`` lie between 0 and 11. Each value of the group becomes
``v' = sat16(floor((v + 2^(k-1)) / 2^k))`` for ``k > 0`` and ``v' = v`` for
``k = 0``.

A fixed shift would discard the serving terms of a weak serving channel. A
serving channel of 28 on every port with ``s = 7+7j`` gives ``g_ss = 3,136`` and
``z_s = 21,952(1+j)``, so a fixed shift of 11 leaves ``g_ss' = 2`` and slices
``s`` to 5+5j. The per-tone shift keeps both terms exact here (``k_s = 0``).

5.2 Candidates
--------------

Interferer candidate ``n`` (0 to 15) is tried by engine ``n mod ENGINES`` in
cycle ``n div ENGINES`` of the tone. For 16QAM, ``n = 4a + b`` gives
``x = (2a-3) + j(2b-3)``. For QPSK, candidates 0 to 3 give
``x = (2a-1) + j(2b-1)`` with ``n = 2a + b``, and candidates 4 to 15 are not
tried.

5.3 Slicing and metric
----------------------

For candidate ``x`` the engine forms ``r = z_s' - g_si' x`` exactly. Each
component ``r_c`` of ``r`` is sliced against multiples of ``g = g_ss'`` with no
division. The serving level is the lowest level of the modulation plus 2 for
every threshold that ``r_c`` exceeds strictly. The thresholds are listed below.

===========  ============  ========================================
Modulation   Levels        Thresholds
===========  ============  ========================================
QPSK         -1, 1         0
16QAM        -3 to 3       -2g, 0, 2g
64QAM        -7 to 7       -6g, -4g, -2g, 0, 2g, 4g, 6g
===========  ============  ========================================

A component that lies exactly on a threshold therefore takes the lower point.
The metric of the candidate is exact::

    A = |s|^2 g_ss' - 2 (s_I r_I + s_Q r_Q)
    B = |x|^2 g_ii' - 2 (x_I z_i'_I + x_Q z_i'_Q)
    m = A 2^(k_s - k0) + B 2^(k_i - k0),   k0 = min(k_s, k_i)

``m`` equals ``|y - h_s s - h_i x|^2 - |y|^2`` scaled by ``2^-k0``, up to the
rounding of the terms. It lies within 35 signed bits, since ``k_s`` and ``k_i``
never exceed 11. The decision of the tone is the
candidate with the smallest ``m``, and a tie goes to the lower candidate index.

A decision is stored in 10 bits: ``u_I`` (bits 2:0) and ``u_Q`` (bits 5:3) give
the serving level ``2u - 7``, and bits 9:6 hold the candidate index ``n``.

5.4 Re-estimation
-----------------

In re-estimation each tone's decision is applied to its samples. For each port
``p`` the residual and the correlation are::

    e[p] = y[p] - h_s[p] s                 16 bits per component
    c[p] = e[p] conj(x)                    18 bits per component

Eight accumulators, one for each port and component, take ``8 c[p]``. At the
first tone of a bundle an accumulator is loaded with ``8 c[p]``, and at every
later tone it becomes ``sat24(acc + 8 c[p])``, so saturation acts per tone, in
tone order. The energy ``W`` is the sum of ``8 |x|^2`` over the bundle's tones
(at most 3,456, so it never saturates, and at least 192).

A component of ``c`` can reach 98,304 only for a serving decision that
detection never makes. The largest correlation found for inputs that detection
decides consistently is 67,608 per tone (the tone of the saturation test). With
a factor of 4 a 24-tone bundle of such tones reaches 6,490,368, 77% of the
24-bit limit of 8,388,607, so saturation could not be tested. With the factor
of 8 such a bundle clamps at its 16th tone. Unsaturated estimates are unchanged
by the scaling, since ``W`` is scaled alike.

At a bundle's last tone each component gives the estimate
``q = sat12(floor((2 acc + W) / (2 W)))``, which is ``acc/W`` rounded half up.
The estimate is blended into the stored value ``h`` with the configured shift
``b`` (register ``BLEND``, 0 to 7)::

    h_new = h + floor((q - h + r_b) / 2^b),   r_b = 2^(b-1) for b > 0, else 0

``h_new`` lies between ``h`` and ``q``, so it needs no saturation. It replaces
``h`` in the estimates RAM, and the modulation bits are kept.

A tone at which at least one of the eight accumulators clamps counts one
saturation event.

5.5 Cleaned output
------------------

In the last pass each tone leaves as ``o[p] = sat12(y[p] - h_i[p] x)``, with the
estimate ``h_i`` that the pass detected with, before the pass's own update.

6 Passes and schedule
=====================

A window is processed in ``P`` passes (register ``PASSES``, 1 to 3). Each pass
is a detection phase over all tones of the window followed by a re-estimation
phase over the same tones, in tone order. Detection uses the estimates as they
stood at the start of the pass, and re-estimation writes each bundle's new
estimate once the bundle's last tone is accumulated. The next pass starts when
the last bundle's estimate is written. The last pass also emits the cleaned
tones. After the last pass the estimates of the window's bundles are returned on
``bnd_out`` in bundle order. The last pass of a window does not start until
every ``bnd_out`` word of the previous window has been accepted.
Each ``bnd_out`` word is the estimate as it stood at the end of its window's
last pass. When consecutive windows hold the same bundles (symbols of 20 PRBs
or fewer), a window's estimate writes wait until the previous window's
``bnd_out`` words have been read from the estimates RAM.

The window buffer has two halves. One half fills at up to one tone per cycle
while the other is processed. A window may be processed once it has been
filled and the previous window's processing has ended.

``PASSES`` and ``BLEND`` are taken from the core's configuration at the first
tone of each window, and ``PRB`` at the first tone of each symbol, so a commit
never changes a symbol in progress. They come from the same configuration
whose ``ENABLE`` raised ``tone_ready`` for that tone.

One pass over a full window takes ``240 D`` cycles of detection and 240 of
re-estimation, plus about 60 cycles of prefetch, pipeline fill and drain. At
``ENGINES = 4`` two passes take about 2,520 cycles over a full window, and
``window_cycles``, the mean over the windows of a 273-PRB symbol, is about
2,460. A normal-CP symbol at
30 kHz lasts 35.68 us (37,900 cycles) and needs 14 windows, so a window may take
at most 2,700 cycles. The figure ``window_cycles`` of the bench's workload run
is measured against that limit. Three passes take about 3,780 cycles a window,
so at ``ENGINES = 4`` they fit a symbol only for carriers of up to 190 PRBs
(ten windows, with margin for the window boundaries).

7 Memories
==========

The six SRAMs are the platform's fake RAMs behind wrappers. They are
single-port, and read data are valid only in the cycle after a read. Every
wrapper has a hold register that captures each read's data in the cycle after
it, and the datapath reads only that register, which keeps the word until the
next read.

============================  ===================  =============  ===============================
Instance                      Macro                Size (um)      Contents
============================  ===================  =============  ===============================
``win_a_lo``, ``win_b_lo``    ``fakeram_256x128``  16.72 x 84.0   Tone bits 127:0 of half A or B
``win_a_hi``, ``win_b_hi``    ``fakeram_256x64``   16.72 x 42.0   Tone bits 191:128
``est``                       ``fakeram_256x128``  16.72 x 84.0   Estimates and modulations
``dec``                       ``fakeram7_256x32``  8.36 x 42.0    Decisions of the current pass
============================  ===================  =============  ===============================

The estimates RAM holds one word per bundle index (0 to 255): ``h_i`` in bits
95:0, the serving modulation in bits 97:96 and the interferer modulation in bit
98. Its accesses are the clear after reset, the bundle reads of detection and
re-estimation, the estimate writes, the ``bnd_in`` writes and the ``bnd_out``
reads. They are arbitrated in that order of priority.

The re-estimation datapath never stalls. Its output buffer holds every word
that can be in flight, and a tone is read from the window only while the
buffer has room for it, so an ``out_ready`` stall stops the reads and not the
pipeline. This replaces the plan's freeze of the unit by its clock gate, in
which a stall let the ungated hold register take the next word over the one
that the frozen pipeline had not consumed.

For IR analysis each 256x128 draws 2.0 mW, each 256x64 1.2 mW and the 256x32
0.7 mW.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 4:3 rectangle whose top-right corner, 40% of the width by
35% of the height, is left to the upstream channel estimator's memory bank.
The core follows the same L, and the notch carries placement blockages. Rows
start two rows above the bottom edge and end two rows below the top edge, so
that no rail lies on the outline. The outline is sized for a starting utilization of 54%, counting cells after scan
insertion, taps and macros over the L's area. The table below gives the
derivation from the synthesized netlist of run 01.

==================================  ================
Quantity                            Value
==================================  ================
Synthesized cell area               9,120 um2
Growth from the scan swap           787 um2
Taps (estimate)                     163 um2
Macros                              5,969 um2
Total                               16,039 um2
L area at 54%                       29,688 um2
L share of the rectangle            1 - 0.40 x 0.35 = 0.86
Width W (H = 0.75 W)                214.60 um
Height H                            160.92 um
Notch                               85.86 x 56.43 um
Inner corner                        (128.74, 104.49) um
==================================  ================

8.2 Macros and regions
----------------------

The window block stands at the top of the upper arm against the notch's
vertical edge: ``win_b_lo``, ``win_a_lo`` and the stacked ``win_a_hi`` and
``win_b_hi``, three 84 um columns hanging from the top edge in orientation R0
with their pins facing west into 8 um channels. The columns end at 76.7 um, so
the elbow below them holds the matched filter, and the engines, the minimum
tree and the re-estimation unit fill the lower leg. ``est`` stands on the
bottom edge near the left edge beside the strip of bundle-port and ring logic,
and ``dec`` stands on the lower leg's right edge. Every macro keeps a 2 um
halo, and row strips under 14 um beside a macro carry placement blockages,
because such rows get no taps. The floorplan check holds the local density
under the window block and in the lower leg to 0.65 each.

8.3 Pins
--------

The pins are placed by interface, as listed below.

==============================  ===============================  ======
Pins                            Edge                             Layer
==============================  ===============================  ======
``tone_data[95:0]``, handshake  Notch, horizontal edge           M5
and markers
``tone_data[191:96]``           Notch, vertical edge             M6
``out_*``                       Bottom, lower leg                M5
``clk``, ``rst_n``              Bottom, near the middle          M5
``bnd_*``, ``ring_*``           Left                             M4, M6
``scan_*``                      Top, left of the macros          M5
==============================  ===============================  ======

``win_b_lo`` stands 20 nm west of the notch's vertical edge, and over it M5
to M7 are free up to the notch's obstruction. Detailed routing therefore
obstructs a strip 0.2 um wide along that edge on M2 to M7. On M6 the strip
leaves open each channel pin's track, with 48 nm (M6's corner spacing) clear
of the pin on either side, so that the pins are reached only along their own
tracks and no other wire ends beside the notch.

8.4 Power and clocks
--------------------

Rails run on M1 and M2, and straps run on M8 (horizontal) and M9 (vertical),
reaching the rails and the SRAMs' M4 supply pins through via stacks. Signals
use M2 to M7. The block's supply pins are its M9 straps.

``clk`` and ``ring_clk`` enter at the pins and feed their own trees. Clock
gates (the kit's ICG cell behind a wrapper, test enable on ``scan_en``) serve
the matched filter, each engine pair, the minimum tree, the re-estimation unit
and the tone staging register. Each gate's enable is the unit's incoming valid,
its own busy flag or the core reset, so a gated unit still sees its reset.
The tree builder would put the SRAMs on a tree of their own, clocked well
ahead of the flip-flops. Their clock pins are therefore taken off the net while
the trees are built, and each SRAM then gets a BUFx24 of its own, driven from
the branch that feeds the nearest register leaf, so that it sees the
flip-flops' latency. Hung directly on a leaf, the SRAM's 25 fF pin slowed that
leaf by about 60 ps at FF and clocked its flip-flops late. The SRAM clock
nets keep the default routing rule, because double-width wires broke the
rect-only rule at their bends. A flip-flop that the builder leaves on a branch
net among leaf buffers gets a leaf buffer beside it.

The port budgets count from the mean clock arrival over all registers of the
clock, and the specification holds each register on a port path within
47.05 ps (5% of the period) of that mean, at every corner. The tree builder's
sub-regions reach into the notch, so the tone input registers at the inner
corner sit at the end of long branch wires. After the build, port registers
more than 20 ps late move to new leaf buffers under one BUFx24 tap on the net
two levels above, placed among them, and those more than 35 ps early get a
delaying leaf buffer. A leaf whose SS clock-pin slew exceeds 50 ps (about
48 ps at TT, against the specification's 60 ps) is split in two by position.
Each change is kept only if it brings the leaf's registers nearer the mean.
That step measures against the mean of the port registers alone, which the
late tone registers themselves pull up, so on run 04 they stayed up to 64 ps
after the mean of all registers.

The ECO stage therefore ends the tuning on the routed block, against the mean
of all registers, with the flow's extraction at SS. It swaps the clock buffers
on the path of the latest port register, nearest the register first, to the
same cell in the next lower threshold voltage (RVT to LVT to SLVT). The cells'
layouts differ only in the threshold-voltage layer, so the routed wires and
their parasitics stay and each swap is timed exactly. A swap is kept only if
it brings that register nearer the mean and leaves no port register more than
30 ps early, or earlier than the earliest already was; the stage stops when
the latest is within 30 ps, which is about 28 ps in sign-off's terms (its
arrival is midway between the early and late derated times, and its
extraction reads about 2.5% less). On run 04's routed
database 22 swaps on the tone branch (nine port leaves, their tap, two leaves
and one branch buffer) moved the port registers from -14.7 to +63.9 ps to
-14.2 to +23.3 ps.

The ECO stage's repair is timed on the extraction of the block it starts
from, and it then routes the whole block again. A path that the new routing
makes slower is closed by the VT stage after it, which swaps cells on the
worst setup path at SS to the next lower threshold voltage in the same way,
nearest the endpoint first, until setup holds by 15 ps, and keeps a swap
only if hold at every corner stays at 15 ps or above.

Scan is full scan except the four reset-synchronizer flip-flops, in 16 chains
stitched by location (chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``).
The kit's scan flip-flop has only an inverted output, so each chain inverts
at every stage.

8.5 Power grid
--------------

The grid is sized for a static drop of 1.5% (10.5 mV) on each rail at the
0.7 V of the IR analysis, which leaves a quarter of the specification's 2%
(14 mV) as margin. The inputs are listed below.

=======================================  ==========================================
Quantity                                 Value
=======================================  ==========================================
Power of the sign-off workload (TT)      54.0 mW (run 03), 77 mA on each rail
SRAMs in it                              27.1 mW (Liberty power plus section 7's)
Standard cells                           26.9 mW, about 1.7 uA/um2 of row area
M8, M9 sheet resistance                  0.40 ohm/sq (kit value used by sign-off)
M1 and M2 rail pair                      28 ohm/um
Stack M2 to M9, two cuts a level         46 ohm
=======================================  ==========================================

Current reaches a cell through the M9 strap from the nearest feed, a stack
down to the rails, and the rails from the stack. M8 runs across the M9 straps
and carries only the current that evens out neighbouring straps. At the
average density the three series parts take 0.7 mV (M9 over 40 um between
feeds), 0.4 mV (a stack) and 0.2 mV (the rails between stacks 8.64 um
apart). Clock buffers and port buffers draw five to ten times the average
over a few microns, so the allocation below is set for such a spot.

=======================  ===========  ===============================================
Part                     Allocation   Size that follows
=======================  ===========  ===============================================
Rails, M1 and M2         3.0 mV       0.018 um, a stack every 8.64 um along each rail
Stacks, M2 to M9         3.0 mV       two cuts a level at a 0.114 um cut pitch
M9 straps                3.0 mV       1.6 um wide, 8.64 um pitch for each net
M8 straps                0            0.20 um on a rail of their own net, 21.6 um pitch
Margin to 1.5%           1.5 mV
=======================  ===========  ===============================================

The M9 width keeps 2.7 um between straps of the two nets, and the pitch sets
the stack spacing on the rails. Stacks stay two cuts wide through M3 to M7,
which leaves the signal tracks free, and the SRAM stacks take four cuts, so
that their M5 and M7 pads stay within the 480 nm and 640 nm maximum widths.
Each M8 strap sits on a rail of its own net because a rail of the other net
under it would lose its stacks, and 0.20 um is the widest strap that keeps
the M8 spacing to the stack pads of the other net's rails 0.27 um away. Where
pins at the die's edge block a stack, the rail is joined on M3 to the next
rail of its net, and a rail that ends within 2.5 um of a strap of its net
(rows beside a macro's halo) is carried on M2 to that strap.

The block is fed from above. The chip's top grid crosses the block with a
VDD and a VSS strap every 40 um, the VSS straps at 10 um and the VDD straps
at 20 um above the block's bottom edge, and each lands by V9 arrays on every
M9 strap of its net that it crosses. Fed only where its straps meet the top
and bottom edges, the block would carry its current up to 80 um along M9 of
0.40 ohm/sq, and the drop would exceed the limit at any legal M9 width (the
kit allows 2.0 um at 1.0 um spacing). The feed points of the IR analysis are
these crossings, generated from the grid database of each run. The
integration notes state this feed as a requirement on the chip.

The figures below are estimates, because the SRAMs' share rests on their
typical-only Liberty and section 7's figures. The sign-off lines are runs 03,
04 (before its ECO stage) and 11 (release 1.2).
The other lines rebuild this grid on run 03's databases and were not
routed. The cross-check uses run 03's routed placement with the instance
powers of its sign-off workload and the kit's resistances, and the flow's
analysis uses the placed database (before the clock tree) with a vectorless
estimate (TT, input activity 0.1), the SRAMs' fixed powers added to their
Liberty power as in sign-off, and the M8 and M9 resistances of the flow.

======================================  ===========  =============  =============
Analysis                                Feed         VDD            VSS
======================================  ===========  =============  =============
Run 03 sign-off, run 03 grid            Strap ends   27.4 mV 3.92%  57.4 mV 8.20%
Run 04 sign-off, this grid              Top grid     8.7 mV 1.24%   7.2 mV 1.03%
Run 11 sign-off, this grid              Top grid     13.7 mV 1.95%  12.1 mV 1.73%
Cross-check, this grid                  Strap ends   23.5 mV 3.36%  33.5 mV 4.78%
Cross-check, this grid                  Top grid     7.5 mV 1.07%   8.1 mV 1.15%
Flow analysis, this grid                Strap ends   28.8 mV 4.11%  31.2 mV 4.45%
Flow analysis, this grid                Top grid     9.3 mV 1.33%   8.8 mV 1.25%
======================================  ===========  =============  =============

The VSS figure of run 03 came from the top row's VSS rail, which then lay on
the top edge under the scan pins. Its stacks were blocked at every strap but the
westmost, so the rail was fed from 59 um away. Run 11 exceeds the 1.5% of
the design on one rail at y = 74.79 um, which carries 67 clock buffers of
both trees where the median rail that carries any carries 3; the grid's
allocation assumed such a spot a few microns long, not a row across the
die (runs/11_release_1_2.rst, section 6).

9 Sizing
========

``ENGINES`` was set after the first synthesis to the accepted value whose cell
count lies nearest the planned 50,000. The counts below come from the flow's
synthesis script (SS libraries, before scan insertion) on the first
integrated RTL, with only the parameter changed.

=========  ===========  ======================================================
ENGINES    Cells        Mean cycles per window of a 273-PRB symbol (two passes)
=========  ===========  ======================================================
4          87,638       about 2,460
8          121,099      about 1,520
16         197,602      about 1,050
=========  ===========  ======================================================

Four engines come nearest, so the block uses ``ENGINES = 4``. After the unit
edits that followed, the flat synthesized netlist at that value holds 67,653
cells (run 01 of the run table), about 35% above the planned count. The matched filter's
multipliers and the re-estimation datapath are about twice their planned size,
because the adders are mapped to separate gates rather than to the kit's slow
full-adder cells (see the timing section).

10 Timing
=========

Timing is signed off at SS (0.63 V, 100 C) for setup and hold and at FF for
hold, with 5% OCV on cells and nets and 10% on the SRAMs, whose Liberty is
typical only. At SS the scan flip-flop's clock-to-output (about 90 ps) and
setup (about 40 ps), 30 ps of uncertainty and the derate leave about 740 ps of
logic in each 941 ps cycle. Every unit is pipelined to that budget, so the
matched filter's 12x12 products, the engine's metric tree, the divider step and
the accumulator loop each take one stage.

Port budgets count from the mean clock arrival at the registers: 330 ps on the
tone interface, 425 ps on the output, 515 ps on the bundle port and 5 ns on the
ring. Every input except ``out_ready``, ``bnd_out_ready`` and ``ring_out_ready``
is registered at the pins. These three reach their output registers through
logic. Every output comes from a flip-flop.

The clocks are asynchronous. Every path between them is a held bus or a level
behind a two-stage synchronizer, bounded by ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period with ``set_false_path -hold``. The
reset inputs are bounded the same way. There are no multicycle paths and no
other exceptions. The block is flat, so its own timing is the flat timing.

11 RTL freeze
=============

The RTL is frozen at commit 5b57849 (release 1.2). A later change needs a
reason from a report, a review or a failing test, named in its commit. Coverage
of all bench runs, at least 90% of lines and branches, is part of CI from the
freeze.
