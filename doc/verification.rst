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
``passes``          One to three passes, every blend shift                          R8
``short``           PRB counts 13, 1 and 21, a PRB commit mid-symbol, ``bnd_out``   R3, C3
                    held at each window's first word
``saturation``      Directed accumulator saturation (clamps from the 16th tone)     R2
``numerics``        Weak serving channel, ties, slicing thresholds, zero and        C1
                    full-scale terms
``bundle_race``     Entries offered in the cycle after their window opens, with     R4, C4
                    ``bnd_out`` stalled
``ring``            Register map, frame errors, access in the first cycle after a   R5
                    ring reset
``markers``         Wrong ``tone_first`` and ``tone_symbol`` markers
``reset_core``      Core resets at minimum length in every cycle around a           R4, R5, C5
                    transfer on each port and across commits in flight
``reset_ring``      Ring resets on every byte of both ring ports, core traffic      R5, C5
                    kept flowing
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
and its bench and gate-level runs on both netlists pass. Coverage is
part of CI from the RTL freeze. The four survivors were each traced at the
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
counts of 273-PRB and 13-PRB symbols.

5 ECO 1 bench
=============

ECO 1 (release 1.1) makes a ``PASSES`` write whose bits 1:0 are 0 also set the
configuration error flag. Its RTL, model, cases and bench changes are the
patch in eco/, which ``make eco1-src`` applies to a copy in build/eco1/src,
and CI runs the model tests and the bench of that copy with ``signoff run
signoff/clic_eco1.toml --only lock,design,bench``. The sign-off allows twelve
bench runs, so the directed checks of the rule run inside ``passes``, after
its case, and no run is added. They cover the cases listed below.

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
now expect the flag in their ``STATUS`` reads. On the release RTL the
``passes`` run fails on the case's first such read and on four of the
directed checks (``STATUS 0000 after a PASSES write of 0000: bit 2 should be
1``), and ``ring`` fails on its case; on the patched RTL all twelve runs
pass. The patched model's unit test covers the same values. Not reached: a
``PASSES`` write of 0 in a frame cut short, around a ring or core reset, or
under the ring's stall profile. Coverage, mutants and gate-level runs of the
patched design are run only by the ECO's whole sign-off, which has not run
yet.
