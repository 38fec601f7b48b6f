=====================================
Delaware-CLIC interface specification
=====================================

1 Ports
=======

Every handshake is valid/ready. A transfer takes place at each rising clock edge
at which both are high. Every input except ``out_ready``, ``bnd_out_ready`` and
``ring_out_ready`` is registered at the pins. These three reach their output
registers through logic. Every output comes from a flip-flop, ANDed for ready
and valid outputs with the domain's reset synchronizer output. Widths are in
bits.

The ports of ``clic`` are listed below.

======================  =====  ====  =============  ==============================================
Port                    Dir    Bits  Clock          Function
======================  =====  ====  =============  ==============================================
``clk``                 in     1                    Core clock
``rst_n``               in     1     async          Core reset, active low
``tone_valid``          in     1     ``clk``        A tone is offered
``tone_ready``          out    1     ``clk``        The block accepts a tone
``tone_first``          in     1     ``clk``        First tone of a window
``tone_symbol``         in     1     ``clk``        First tone of a symbol
``tone_data``           in     192   ``clk``        Samples (95:0) and serving channel (191:96)
``out_valid``           out    1     ``clk``        A cleaned tone is offered
``out_ready``           in     1     ``clk``        The MIMO detector accepts it
``out_data``            out    96    ``clk``        Cleaned samples
``bnd_in_valid``        in     1     ``clk``        A bundle entry is offered
``bnd_in_ready``        out    1     ``clk``        The block accepts it
``bnd_in_data``         in     100   ``clk``        Interferer channel, modulations, restart
``bnd_out_valid``       out    1     ``clk``        A refined estimate is offered
``bnd_out_ready``       in     1     ``clk``        The L1 controller accepts it
``bnd_out_data``        out    96    ``clk``        Refined interferer channel
``ring_clk``            in     1                    Ring clock
``ring_rst_n``          in     1     async          Ring reset, active low
``ring_in_valid``       in     1     ``ring_clk``   A ring byte is offered
``ring_in_ready``       out    1     ``ring_clk``   The node accepts it
``ring_in_first``       in     1     ``ring_clk``   First byte of a frame
``ring_in_data``        in     8     ``ring_clk``   Ring byte
``ring_out_valid``      out    1     ``ring_clk``   A ring byte is forwarded
``ring_out_ready``      in     1     ``ring_clk``   The next node accepts it
``ring_out_first``      out    1     ``ring_clk``   First byte of a frame
``ring_out_data``       out    8     ``ring_clk``   Ring byte
``scan_en``             in     1                    Scan shift enable
``scan_in``             in     16                   Scan chain inputs
``scan_out``            out    16                   Scan chain outputs
======================  =====  ====  =============  ==============================================

The word layouts are given in the specification, section 3. While a domain is in
reset its ports accept and offer nothing.

2 Tone input and cleaned output
===============================

Tones are accepted in order while ``tone_ready`` is high. ``tone_ready`` is low
during a core reset, until the estimates RAM clear and the configuration reload
have ended, while both window halves are full or in use, and at a window
boundary while the configuration's ``ENABLE`` is 0.

The block emits exactly one ``out_data`` word for every accepted tone, in tone
order, after the last pass of the tone's window. ``out_valid`` stays high until
the word is accepted, and ``out_data`` does not change meanwhile.

3 Bundle port
=============

3.1 Entries
-----------

Each accepted ``bnd_in`` entry has a bundle index. An entry with the restart
bit takes index 0, and any other entry takes the previous entry's index plus 1,
modulo 256. The first entry after a core reset takes index 0. The entry's bits
98:0 are written to that index of the estimates RAM.

A window is open from the acceptance of its first tone until the acceptance of
its last ``bnd_out`` word. An entry is written at once if no open window
contains its bundle. Otherwise it is kept in the input register, with
``bnd_in_ready`` low, until no open window contains its bundle, and is written
then. An entry accepted in the same cycle as a window's first tone or last
``bnd_out`` word is compared with the windows open before that cycle, so it
counts as accepted before a window that opens in that cycle. A window opened while an entry waits keeps
it waiting if it contains its bundle.

A window uses, for each of its bundles, the value that the estimates RAM holds
when its first pass starts. Because an entry accepted before a window opens is
written within a few cycles, and detection starts only after the window has
filled, this is the last value written by an entry accepted before
the window opened, or by the refinement of an earlier window, whichever came
later.

The outcomes at the port are therefore fixed by the order of events that the
ports show.

==========================================================  ===================================
Event order                                                 Outcome
==========================================================  ===================================
Entry accepted before the first tone of a window            Applies to that window
Entry accepted in the same cycle as the first tone          Applies to that window
Entry accepted after the first tone, bundle in the window   Waits; applies from the next window
                                                            that contains its bundle and opens
                                                            after this window closes
Entry for a bundle outside every open window                Written at once
==========================================================  ===================================

``bnd_in_ready`` is never high in two consecutive cycles. It is low for at
least two cycles after each accepted entry, while
an entry waits, during a core reset and during the estimates RAM clear after it.
An entry that does not wait is written within 8 cycles of its acceptance. The
L1 controller must take ``bnd_out`` words without waiting for its own
``bnd_in`` transfers, since an entry can wait for a window's last ``bnd_out``
word.

3.2 Refined estimates
---------------------

After the last pass of a window the block offers the refined ``h_i`` of each of
the window's bundles, in bundle order, so a 273-PRB symbol returns 137 words.
``bnd_out_valid`` stays high until the word is accepted. A bundle outside the
carrier is neither written nor returned.

4 Register ring
===============

4.1 Frames
----------

The four instances of a chip form a daisy chain on ``ring_clk``. A frame has
exactly four bytes, and ``ring_in_first`` is high on its first byte.

======  ====================================================
Byte    Contents
======  ====================================================
0       Hop count
1       Bit 7 write (1) or read (0), bits 6:0 register address
2       Data bits 7:0
3       Data bits 15:8
======  ====================================================

A node forwards every byte that it accepts, through a two-entry skid buffer,
with the hop count decreased by one, modulo 256. A frame whose hop count is 0
on arrival addresses this node. A write takes effect when its byte 3 is
accepted. While a configuration transfer is in progress, the node holds
``ring_in_ready`` low between byte 1 and byte 3 of a ``COMMIT`` frame addressed
to it, and for at most one cycle after byte 3, for at most 6 ``ring_clk``
cycles in all at the functional clocks. Otherwise ``ring_in_ready`` is low only
while bytes held back by ``ring_out_ready`` fill the node's buffers. A read
replaces bytes 2 and 3 with the register's value as it stands when byte 1 is
accepted. The controller sends frames with hop count ``i`` for
the ``i``-th node, and reads the answer at the end of the chain.

A frame that is cut short by a new first byte, or a byte after the fourth
before the next first byte, sets the sticky frame error flag. Such bytes are
forwarded, and a frame cut short performs no access. A node that leaves reset
drops every byte until the next first byte, and forwards none of them. Bytes
dropped after a ring reset do not set the frame error flag.

4.2 Registers
-------------

Registers are 16 bits. Unused bits read 0 and ignore writes. The table below
lists them with their defaults.

=====  =================  ======  =======  =============================================
Addr   Name               Access  Default  Function
=====  =================  ======  =======  =============================================
0x00   ``PASSES``         RW      2        Passes per window, bits 1:0; a write of 0 sets 1
                                           and, from release 1.1, the configuration flag
0x01   ``BLEND``          RW      0        Blend shift ``b``, bits 2:0
0x02   ``ENABLE``         RW      1        Bit 0: accept new windows
0x03   ``PRB``            RW      273      PRBs per symbol, bits 8:0
0x04   ``COMMIT``         W       n/a      A write sends the registers above to the core
0x08   ``ENGINES``        R       4        Number of candidate engines (the parameter)
0x09   ``WINDOWS``        R       0        Windows completed, modulo 65,536
0x0A   ``SATURATIONS``    R       0        Saturation events, held at 65,535
0x0B   ``MARKER_ERRORS``  R       0        Tones with a marker error, held at 65,535
0x0C   ``STATUS``         RW1C    0        Sticky flags: bit 0 marker, bit 1 frame,
                                           bit 2 configuration
=====  =================  ======  =======  =============================================

A write of ``PRB`` whose 16-bit value lies outside 1 to 273, or a write to a
read-only or unused address, changes nothing and sets the configuration error
flag. A write of ``PASSES`` whose bits 1:0 are 0 sets 1. From release 1.1 (ECO
1) such a write also sets the configuration error flag, so that the software
learns that the block altered the value. Release 1.0 sets 1 without a flag.
``COMMIT`` and unused addresses read 0. The marker flag sets when a counter snapshot carries a
marker error counted since the previous snapshot.

5 Configuration and status crossing
===================================

The core works from its own copy of ``PASSES``, ``BLEND``, ``ENABLE`` and
``PRB``. A write of ``COMMIT`` copies the four registers into a held bus and
raises a request, which the core takes through a two-stage synchronizer. The
core loads the bus and raises an acknowledge, after which the request falls and
then the acknowledge. The core takes the new copy at the next window boundary
(and ``PRB`` at the next symbol boundary). A window whose first tone is
accepted 64 or more ``clk`` cycles after byte 3 of the commit frame is accepted
uses the new values. A window that opens earlier uses the old values, or the
new ones if it opens in the last part of that interval, and never a mix: its
``ENABLE``, ``PASSES`` and ``BLEND``, and for a symbol's first window its
``PRB``, come from one configuration.

After a core reset the core raises a reload request through its own
synchronizer. The ring node answers it as it answers a commit, with the
registers' current values, so the core returns to the ring's configuration and
not to a remembered one. The reload ends before ``bnd_in_ready`` rises, and ring
writes accepted after that are not part of it. The two resets act together,
and the core loads the defaults, when ``ring_rst_n`` is asserted while
``rst_n`` is low. A core held in reset lets the ring answer its reload
repeatedly, and each answer is acknowledged without a load. A ring reset clears the request, but a request that
has been raised stays high for at least one ``ring_clk`` cycle, which at the
functional clocks is longer than the core needs to load the bus, so a commit whose last byte was accepted
always reaches the core. A ring reset never causes a load.

The counters ``WINDOWS``, ``SATURATIONS`` and ``MARKER_ERRORS`` are kept in the
core and cross to the ring as a snapshot with the same handshake in the other
direction. A snapshot is taken when a window closes, once the previous
snapshot has been acknowledged. A window that closes while a snapshot is in
flight is sent once that snapshot has been acknowledged, and a snapshot that
the ring has not loaded when its reset begins is taken after the reset ends,
so, once a window has closed after the last reset of either domain, the ring's
copy equals the core's counters within 20 ``ring_clk`` cycles after traffic
stops.
A core reset zeroes the core's counters and leaves the ring's copy unchanged
until the next snapshot. A ring reset zeroes the ring's copy until the next
snapshot.

6 Reset behaviour at the ports
==============================

The table below gives what each port shows during and after each reset. The
minimum reset lengths are given in the specification, section 2.2.

==================  ===========================================  =========================================
Port                During the reset                             After release
==================  ===========================================  =========================================
``tone_ready``      Low (core reset)                             High once the clear and reload end, if
                                                                 the reloaded ``ENABLE`` is 1
``out_valid``       Low (core reset)                             High with the next cleaned tone
``bnd_in_ready``    Low (core reset)                             High no earlier than 256 cycles after
                                                                 ``rst_n`` rises
``bnd_out_valid``   Low (core reset)                             High with the next refined estimate
``ring_in_ready``   Low (ring reset)                             High; bytes dropped until a first byte
``ring_out_valid``  Low (ring reset)                             High with the next forwarded byte
==================  ===========================================  =========================================

A transfer offered in the first cycle after a reset ends is accepted as soon as
the port's ready is high. A core reset alone leaves the ring ports working, and
a ring reset alone leaves the core ports working.
