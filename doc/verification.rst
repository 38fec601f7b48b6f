===============================
Delaware-CLIC verification
===============================

1 Approach
==========

The specification and the bit-exact Python model (model/clic_model.py) came
before the RTL. The model's generator (model/gen_cases.py) writes the stimulus
and the expected words of every test case into tests/cases/. The
self-checking testbench (tb/clic_tb.sv) was written from the specification,
separately from the RTL, and replays each case with its own stall, reset and
ring traffic. Every cleaned word, every refined estimate and every ring read
is compared with the model, in order.

2 Bench runs
============

The bench has twelve runs, listed in design.json and run by
``signoff run signoff/clic.toml --only design,bench``. The table below gives
what each covers. The review findings are those of the design review
document.

==================  ==============================================================  ==============
Run                 Contents                                                        Findings
==================  ==============================================================  ==============
``workload``        Three 273-PRB symbols, two passes, 16QAM interferers, 64QAM     R3, R7, R9
                    serving symbols, no stalls; prints ``window_cycles``
``stalls``          Random stalls on every handshake, ``out_ready`` stalls          R1, C2
                    starting in every tone of a bundle
``passes``          One to three passes, every blend shift, windows timed against   R8
                    a commit of ``ENABLE`` 0 (section 6.2)
``short``           PRB counts 13, 1 and 21, a PRB commit mid-symbol, ``bnd_out``   R3, C3
                    held at each window's first word
``saturation``      Directed accumulator saturation (clamps from the 16th tone)     R2
``numerics``        Weak serving channel, ties, slicing thresholds, zero and        C1
                    full-scale terms
``bundle_race``     Entries offered in the cycle after their window opens, with     R4, C4
                    ``bnd_out`` stalled
``ring``            Register map, frame errors, access in the first cycle after a   R5
                    ring reset
``markers``         Wrong ``tone_first`` and ``tone_symbol`` markers, the marker
                    flag with ``MARKER_ERRORS`` held (section 6.1)
``reset_core``      Core resets at minimum length in every cycle around a           R4, R5, C5
                    transfer on each port and across commits in flight, the
                    marker flag across a core reset (section 6.1)
``reset_ring``      Ring resets on every byte of both ring ports, core traffic      R5, C5
                    kept flowing, the marker flag across ring resets (section 6.1)
``reset_both``      Both resets from random moments, skews and lengths              R5, C5
==================  ==============================================================  ==============

Every run also checks that no port completes a transfer while its domain is
in reset, that ``tone_ready`` and ``bnd_in_ready`` stay low for the estimates
clear, and that a window's cleaned words leave only after the previous
window's ``bnd_out`` words.

3 Coverage and mutants
======================

At commit 3789321 the twelve runs reach 100% of the RTL's lines (1,207) and
branches (540) in signoff's coverage check, and the mutant check passes its
bars with 26 of 30 mutants caught over all modules and 20 of 20 in control
logic. In the whole sign-off of run 03 (RTL 71c8a0f) coverage reads 100% of
1,212 lines and 544 branches, and the mutant check passes again; the release
run (run 05, same RTL) reads the same coverage and the same four survivors,
and its bench and gate-level runs on both netlists pass. Release 1.2's
sign-off (run 11, RTL 5b57849) reads 100% of 1,226 lines and 548 branches,
26 of 30 mutants caught with the same four survivors and 20 of 20 in
control logic, and its bench and gate-level runs on both netlists pass.
Coverage is part of CI from the RTL freeze. The four survivors were each traced at the
ports in all twelve runs,
and none changes a port in any cycle. They are listed below.

======================================================  =========================================================
Survivor                                                Why no port-level test sees it
======================================================  =========================================================
``u_sequencer.window_bundles[2]`` stuck at 1            Adds one estimates-RAM read in the last bundle of windows
                                                        of 1 to 3 or 8 to 10 bundles. The word goes only to
                                                        registers that are reloaded before use. It can delay a
                                                        ``bnd_in`` write by one cycle, which the interface
                                                        specification leaves free.
Divider 7 ``busy`` with ``remaining[0]`` inverted       The eight dividers start together, so the combined busy
                                                        is unchanged; after reset it only keeps a clock gate open.
``u_reest.buffer.busy`` stuck at 1                      Keeps the re-estimation clock gate open (power only).
``u_window.ce_b`` stuck at 1                            Extra reads of window half B whose data the datapath
                                                        never uses before the next real read.
======================================================  =========================================================

4 Model tests
=============

tests/test_model.py checks the model against figures that do not come from
the model itself: the weak-serving-channel example of the specification,
noiseless detection and least-squares re-estimation on random channels, the
largest correlation of a consistently detected tone (67,608) and the first
clamping tone of the saturation bundle (the 16th), and the window and bundle
counts of 273-PRB and 13-PRB symbols. It also checks that the window of the
configuration sweeps (section 6.2) gives different words at one pass and
blend 0 than at two passes and blend 5, and that the model's marker flag
follows new errors after a core reset, after a ring reset and with the
counter held at 65,535.

5 PASSES write of 0
===================

A ``PASSES`` write whose bits 1:0 are 0 sets one pass and the configuration
error flag. The sign-off allows twelve bench runs, so the directed checks of
the rule run inside ``passes``, after its case. They cover the cases listed
below.

====================================================  ============================================
Case                                                  Expected
====================================================  ============================================
``PASSES`` writes of 0 and 0xFFFC                     Reads back 1, flag set
``PASSES`` writes of 1, 2, 3 and 0xFFFE               Reads back bits 1:0, flag clear
``STATUS`` write of 0x0003, then of 0x0004            Flag stays set, then clears and stays clear
``PRB`` write of 0 before, of 274 after               Flag set, ``PRB`` keeps 100, ``PASSES`` is 1
``PRB`` write of 50 beside a ``PASSES`` write of 0    Flag set by the ``PASSES`` write alone
====================================================  ============================================

The ``passes`` case itself writes ``PASSES`` 0 and commits, so its windows at
one pass are compared with the model, and the ``ring`` and ``passes`` cases
expect the flag in their ``STATUS`` reads. The model's unit test covers the
same values. Not reached: a ``PASSES`` write of 0 in a frame cut short, around
a ring or core reset, or under the ring's stall profile.

6 Marker flag and window configuration
======================================

6.1 Marker flag
---------------

The marker flag (``STATUS`` bit 0) sets when a counter snapshot carries a
marker error counted since the previous snapshot. This holds while
``MARKER_ERRORS`` is held at 65,535 and after either reset, when the count
alone cannot show a new error. Three runs check the flag after their case,
at one pass and blend 0. Their tones carry random data at full rate, a marker
error is a ``tone_first`` inverted against the tone count, and every output
word is taken but not compared. ``STATUS`` and ``MARKER_ERRORS`` are read 30
``ring_clk`` cycles after the last word. The sequences and the values read
are listed below.

==============  ========================================================  ========================
Run             Sequence                                                  Values read
==============  ========================================================  ========================
``markers``     273 PRBs, 65,635 tones with a marker error, then the      ``MARKER_ERRORS``
                rest of the symbol                                        65,535, bit 0 set
``markers``     Flag cleared, a symbol whose first 20 tones carry a       ``MARKER_ERRORS``
                marker error                                              65,535, bit 0 set
``markers``     Flag cleared, two clean 10-PRB symbols                    Bit 0 clear
``reset_ring``  20 PRBs, a symbol with five marker errors                 Count up by 5, bit 0 set
``reset_ring``  Flag cleared, ring reset, two clean 10-PRB symbols        Bit 0 clear
``reset_ring``  A 10-PRB symbol with five marker errors, then a ring      Bit 0 set, then clear
                reset without a clear and two clean symbols
``reset_core``  20 PRBs, a symbol with five marker errors, flag cleared   Bit 0 set, then clear
``reset_core``  Core reset, a 10-PRB symbol with one marker error, a      ``MARKER_ERRORS`` 1,
                clean 10-PRB symbol                                       bit 0 set
``reset_core``  Flag cleared, a clean symbol                              Bit 0 clear
==============  ========================================================  ========================

The core takes tones no faster than it processes them, about 5.3 cycles a
tone at one pass, so these checks add about 394,000 ``clk`` cycles to the
``markers`` run, nearly all of them in filling the counter. The run lasts
about 423,000 cycles and 2.8 s of processor time, the longest of the bench.

6.2 Window configuration
------------------------

A window's ``ENABLE``, ``PASSES`` and ``BLEND``, and for a symbol's first
window its ``PRB``, come from one configuration, the one before a commit or the
one after it. The ``passes`` case ends with two sweeps of 2-PRB symbols, a
window each, whose first tone is timed against a commit of ``ENABLE`` 0. From
``PASSES`` 1, ``BLEND`` 0 and ``ENABLE`` 1, the first sweep commits ``PASSES``
2 and ``BLEND`` 5 and the second ``PRB`` 4. For N from 1 to 40 the first tone
is offered so that it is accepted on the Nth ``clk`` edge after the edge that
accepted byte 3 of the commit frame, and the other 23 tones follow at full
rate. A restart entry before each trial restores the same estimate. The two
outcomes are judged as listed below.

=====================  ==============================================================
Outcome                Required
=====================  ==============================================================
Tone accepted at once  The 24 cleaned words and the estimate equal the model's for
                       the old values, and ``tone_ready`` stays low for 64 cycles
                       after the last tone
Tone refused           ``tone_ready`` stays low for 64 cycles, and after the bench
                       commits the old values again the window's words equal the
                       model's for them
=====================  ==============================================================

Each sweep must show both outcomes. On the current RTL the first tone is
accepted up to N = 14 or 15, depending on the ring clock's phase. A model
test checks that all 25 words of the window differ between the old values
and those of the first sweep, so a window that takes the new ``PASSES`` and
``BLEND`` cannot pass. A window of the new PRB would keep ``tone_ready`` high
after the 24th tone and never return its words.

A split window shows only when the configuration is loaded in the two cycles
between the ready decision and the window's opening, which the sweep reaches
at one to three values of N, depending on the ring clock's phase. Not
reached by these checks: a ring reset while a snapshot that carries a new
marker error is in flight, commits that keep ``ENABLE`` at 1, and the sweeps
under the stall profiles. The reset race of the crossing buses lies inside a
setup window, so no simulation shows it.
