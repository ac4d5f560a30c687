================================================
Release 1.2: two RTL faults mended, make signoff
================================================

1. Faults and mends
===================

Release 1.1 (8024ec6) had two faults in the RTL, shared by both steppings
and both IFFT lane counts, and both reached from legal input.

After a reset of the sample domain alone, the stream could restart one
clk_sample edge late (or early) and stay so. Write slots alternate 3 and 4
clk_core cycles apart, so a word of an odd slot reaches the clk_sample grid
4.65 ns earlier than one of an even slot. A transmission's first word is of
an even slot (164), and the read side starts at a fill of 6. After the
write side's clear, writes resumed on whichever slot came first, so the
sixth word could be half a clk_core cycle off the timing of a first start.
The output FIFO now takes no word after a clear until one of an even slot,
whose parity the sequencer marks on each slot item (24f4e11).

A DFT that had not finished by the end of its period, which TWIDDLE writes
during the period can cause, ran on into the next one. The scheduler zeroed
its symbol and raised err_flags[0], but the next pre_start met a busy
precoder and was dropped, and the early-input buffer and the twiddle half
that the late DFT still used were released. The scheduler now aborts the
precoder in the advance cycle in which it finds the DFT late (pre_abort,
4b0bd75). The precoder's clock gate is open in that cycle, and done still
looks at the block's flush alone, since an abort never comes with done.

The first abort (4b0bd75) carried pre_done, whose decode of the pass count
is slow, into the precoder's stop, and the detailed route of b4245ec read
-0.639 ns at u_prec_buf0/u_sram/A_REN on that path. The abort now comes
from the period advance and a started DFT that has not reported done
(626387d). It also comes when the DFT ends in that cycle, where it changes
nothing, since done looks at the block's flush alone.

The FIFO mend broke one case that release 1.1 handled. A flush in or before
slot 163 of the first transmission after a core reset leaves that
transmission without words, so the first word written is that of the next
transmission, in slot 164 + j, which is odd for about half of all strobe
times. The FIFO's rule assumed that the first word after a core reset is
that of slot 164, and it dropped an odd one, so the stream began with
sample 1. A flag in the sequencer, set by the core reset and cleared by the
first slot item that carries a word, now marks the items even while it is
set (b596789). A flag in the FIFO itself would not do, since it cannot tell
a first start from a clear in mid-transmission by the sample domain.

The three mends were carried by a new layout of stepping A from the
sources, with stepping B's metal change built again on it, so no ECO script
or patch was written for them.

2. Runs before and after
========================

Each fault is covered in the top-level testbench, for stepping A and in
the ``stepping_b_`` copy, and in the unit benches. The trials of the runs
sample_reset_phase and twiddle_overrun (3b07c80) were moved into
reset_sample and twiddle_pause as later sections, and strobe_flush gained
two trials of the early flush (485a44f, 237e532), so stepping A's bench has
11 runs and stepping B's 12. Each merged run keeps its earlier trials with
their stimulus and expected words. The results, with Verilator 5.046 and
sign-off's build flags (``signoff run ... --only lock,design,bench``), are
given in the following table.

=============================  ======================================  ==========
Run                            RTL before the mend                     RTL of
                                                                       9a47b5c
=============================  ======================================  ==========
reset_sample (A, B)            8024ec6: FAIL in section 1 (release     PASS
                               steps), restart 1, word 270: fe_iq
                               ebcf128f, expected e67c074e (B:
                               eb9d12cc, e6570764)
twiddle_pause (A, B)           8024ec6: FAIL in section 1 (gapless     PASS
                               overrun), "precoder: start while busy"
                               about cycle 61,882
strobe_flush (A, B)            5bb5b5d: FAIL, segment 1 word 0: fe_iq  PASS
                               1435d6d6, expected 1baedd05, which is
                               sample 1 (B: 144fd6dd, 1bc5dd13)
txout unit flush_first_odd_1   5bb5b5d: FAIL, word 2192: 4fcec491,     PASS
to _3, flush_first_early       expected 843920f0 (sample 1 for 0)
txout unit flush_first_even_0  5bb5b5d: PASS                           PASS
and _4, flush_first_after_163
txout unit sample_reset_phase  8024ec6: FAIL, _3: 34 of 66 restarts    PASS
_0 to _6                       one sample late
txout unit reset_sample_long   8024ec6: FAIL, word 17505 where 17506   PASS
                               is due
sched unit dft_deadline,       FAIL, 5 checks each (pre_abort forced   PASS
twiddle_overrun                low in a scratch copy)
=============================  ======================================  ==========

On the RTL of 9a47b5c every run of both benches passes (stepping A 11 of
11, stepping B 12 of 12). In CI's run of that commit the txout unit bench
gave 89 runs with 0 unexpected and the scheduler unit bench 122 of 122
checks. Over a sweep of
64 unit runs (4 clock phases, 8 start delays and 2 flush offsets), the
RTL of 5bb5b5d failed all 24 with an odd first slot and passed the 40 with
an even one, and 9a47b5c passed all 64. With the early flush, the first
sample of the strobe_flush trials comes 23,695.2 clk_core cycles after the
new strobe (odd first slot) and 23,694.2 (even), inside the windows of
interface 8.3 and 8.4.

3. Release run
==============

The repository was cloned at 5935419 into /var/tmp/rel18/p/q/ulm, four
folders deep, with build/ linked to the new, empty cache folder
/var/cache/ulmod-rel18, and the following command was run in it from 22:39.

::

    make -j2 signoff JOBS=8 SIGNOFF_FLAGS=--record

An earlier clone of b4245ec stopped in the routed-layout ECO: on its routed
setup of -0.639 ns a path from the scan_en port came within reach of the
useful-skew step, and the stage stopped on it (fixed in 5935419). That
layout, with the first abort, is not used. The flow's figures of the
release run are given in the following table. CI ran beside the detailed
route, so that stage took longer than in release 1.1.

==========================  ==========  ==========================================
Stage                       End         Result
==========================  ==========  ==========================================
Synthesis                   22:41       63,119 cells
Placement                   23:03       73,336 cells, +0.042 ns, 0 trial overflow
Clock tree                  23:14       +0.264 ns, hold +0.089 ns (fast)
Global route                23:31       0 overflow, -0.430 ns
Detailed route              00:51       0 violations, -0.143 ns, hold +0.054 ns
Routed-layout ECO round 1   01:21       -0.000 ns (104 nets routed again)
Routed-layout ECO round 2   01:42       +0.002 ns, hold +0.047 ns (35 nets)
Routed-layout ECO round 3   01:48       stopped, RSZ-0074 in repair_timing
==========================  ==========  ==========================================

Round 2 left setup under the stage's margin of 0.02 ns, so a third round
ran, and its repair stopped on a net whose global-route tree it could not
build (u_precoder/net19511, "found route to 1 pins, expected 4"). make
signoff ended there at 01:48, 3 hours 9 minutes after the start, and no
sign-off of the release run exists. 936929d makes such a round rejected,
so that its input stands. That change has not yet run.

4. Layout of round 2, signed off by hand
========================================

To judge the mended RTL on this layout, round 2's database
(reports/5_3_eco_round2.odb) was copied by hand to 5_3_eco.odb in the same
clone, and ``make -o build/ulmod/5_3_eco.odb final`` and then ``make -o
build/ulmod/5_3_eco.odb signoff JOBS=8`` were run on it from 02:01 (fill,
final and GDS at 02:08). The copy is a manual step, so this is not a
release run, and the clone now holds a build that its own commit does not
rebuild.

Sign-off of stepping A on this layout, as far as it had run when this was
written (03:03), is given in the following table. The other checks (gatesim,
ir, rtl, drc, mutants, goals, faults, record) had not ended.

============  ==============================================================
Check         Result
============  ==============================================================
design        open, 13 of 14: bench/runs, 13 runs (at most 12), tool row
bench         PASS, 17 of 17 (sample_reset_phase and twiddle_overrun among them)
slack         PASS, 42 of 42: setup +0.0019 ns (func, slow), hold +0.0339 ns
              (shift, fast) and +0.0473 ns (func, fast)
power         PASS, the per-instance table sums to 67.29 mW (release 1.1
              67.73 mW)
lvs           PASS, 11 of 11
routing       PASS, 6 of 6
coverage      PASS, 3 of 3
others        PASS: size, placement, structure, antenna, grid, crossings,
              macros, equiv, electrical, parasitics, corners, exceptions,
              constrained, clocks, sdc, rebuilt
============  ==============================================================

The strict antenna deck on this GDS (37 minutes) marked two gate pairs, at
(2264.50, 946.79) and (2264.50, 944.77) with a ratio of 204.1, and at
(12.54, 1229.26) and (12.54, 1230.84) with 198.4, both under the 220 that
may stand. Release 1.1's GDS had none marked. The project's own checks and
stepping B's metal change had not finished either.

5. Still open
=============

* A make signoff of one commit, from a fresh clone, to the end. The next
  one runs 936929d's ECO.
* design:bench/runs of both configurations (tool row): the locked bench
  lists hold thirteen and fourteen runs, and sign-off allows twelve, so
  neither revision can reach SIGNOFF PASS.
* Mutation figures on the RTL of 626387d; those in the verification plan
  are from 4b0bd75.
