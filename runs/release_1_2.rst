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

Both mends were carried by a new layout of stepping A from the sources, with
stepping B's metal change built again on it, so no ECO script or patch was
written for them.

2. Runs before and after
========================

Each fault has a run in the top-level testbench, for stepping A and as a
``stepping_b_`` copy (3b07c80), and cases in the unit benches. The results,
with Verilator 5.046 and sign-off's build flags, are given in the following
table.

=============================  ==========================================  ==========
Run                            RTL of 8024ec6                              Mended RTL
=============================  ==========================================  ==========
sample_reset_phase (A, B)      FAIL, restart 1, word 270: fe_iq ebcf128f,  PASS
                               expected e67c074e (B: eb9d12cc, e6570764)
twiddle_overrun (A, B)         FAIL, "precoder: start while busy" in       PASS
                               cycle 61,882 (gapped case alone: 23,478)
txout unit sample_reset_phase  FAIL, _3: 34 of 66 restarts one sample      PASS
_0 to _6                       late
txout unit reset_sample_long   FAIL, word 17505 where 17506 is due         PASS
sched unit dft_deadline,       FAIL, 5 checks each (pre_abort forced low   PASS
twiddle_overrun                in a scratch copy)
=============================  ==========================================  ==========

Released one by one, 33 of the 66 resets of sample_reset_phase fail on the
old RTL, and none on the mended one, whose restarts come 15.00 to 16.97
clk_sample cycles after the release. With assertions off, the old RTL sends
data symbol 7 (gapless case) and symbol 2 (gapped case) wrong from their
first words. The four-lane IFFT, set in a scratch copy, fails and passes
the same way.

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
