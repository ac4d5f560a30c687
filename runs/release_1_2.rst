==================================================
Release 1.2: RTL faults mended, make signoff
==================================================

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

The flag mended the first start only. A transmission that started in an
odd slot after such a flush has its read side timed from a word of a
count-3 slot. After a clear of the write side in that transmission, by a
reset of the sample domain alone, the FIFO started again from a word of a
count-0 slot, half a clk_core cycle off on the clk_sample grid, and at some
clock phases the stream restarted one sample early and stayed so. The
sequencer now keeps the cadence count of the first word after a core reset
(start_odd) and marks the words of slots at that count (ac1c556), so every
restart follows the word that started the FIFO.

The four mends were carried by a new layout of stepping A from the
sources, with stepping B's metal change built again on it, so no ECO script
or patch was written for them.

2. Runs before and after
========================

Each fault is covered in the top-level testbench, for stepping A and in
the ``stepping_b_`` copy, and in the unit benches. The trials of the runs
sample_reset_phase and twiddle_overrun (3b07c80) were moved into
reset_sample and twiddle_pause as later sections, and strobe_flush gained
two trials of the early flush (485a44f, 237e532) and a section of sample
resets after an odd start (7b2bd1e), so stepping A's bench has 11 runs and
stepping B's 12. Each merged run keeps its earlier trials with their
stimulus and expected words. The results, with Verilator 5.046 and
sign-off's build flags (``signoff run ... --only lock,design,bench``), are
given in the following table.

=============================  ======================================  ==========
Run                            RTL before the mend                     RTL of
                                                                       7b2bd1e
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
                               sample 1 (B: 144fd6dd, 1bc5dd13).
                               8cedf03: FAIL, segment 4 word 266:
                               fe_iq f3ecf8db, expected faf4f304,
                               sample 267 at the edge of sample 266
                               after the first sample reset (B: the
                               same words)
txout unit flush_first_odd_1   5bb5b5d: FAIL, word 2192: 4fcec491,     PASS
to _3, flush_first_early       expected 843920f0 (sample 1 for 0)
txout unit flush_first_even_0  5bb5b5d: PASS                           PASS
and _4, flush_first_after_163
txout unit                     8cedf03: FAIL, each of the seven, for   PASS
flush_first_odd_reset_0 to _6  example "stream resumed at word 2457
                               where word 2456 is due"
txout unit sample_reset_phase  8024ec6: FAIL, _3: 34 of 66 restarts    PASS
_0 to _6                       one sample late
txout unit reset_sample_long   8024ec6: FAIL, word 17505 where 17506   PASS
                               is due
sched unit dft_deadline,       FAIL, 5 checks each (pre_abort forced   PASS
twiddle_overrun                low in a scratch copy)
=============================  ======================================  ==========

On the RTL of 7b2bd1e every run of both benches passes (stepping A 15 of
15 bench items, stepping B 16 of 16), and the txout unit bench gives 96
runs with 0 unexpected. In CI's run of c1d7c01 the txout unit bench gave
96 runs with 0 unexpected and the scheduler unit bench 122 of 122 checks.
Over a sweep of 64 unit runs (4 clock phases, 8 start delays and 2 flush
offsets), the RTL of 5bb5b5d failed all 24 with an odd first slot and
passed the 40 with an even one, and 9a47b5c passed all 64. With the early
flush, the first sample of the strobe_flush trials comes 23,695.2 clk_core
cycles after the new strobe (odd first slot) and 23,694.2 (even), inside
the windows of interface 8.3 and 8.4. In the section of sample resets, each
of the 33 restarts carries the sample due, 17.0 to 19.0 clk_sample cycles
after its release (interface 9.3 allows 15 to 21).

The new section catches the fault at one of the seven cadence positions of
the slot origin, the one where the wrong count slips at the run's clock
phase; the txout unit bench pairs each of the seven positions with a phase
at which it slips. At the clock phases of the failing case as first found
(core edge 1.000 ns, clk_sample edge 11.822 ns), the unit bench, whose
resets are released otherwise at power-up, showed no slip at any of its
seven start delays; that was not traced further.

3. Release runs
===============

Each release run clones the repository at one commit into a folder four
deep under /var/tmp, links build/ to a new, empty cache folder, and runs
``make -j2 signoff`` with ``SIGNOFF_FLAGS=--record``.

3.1 5935419
-----------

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

3.2 9a47b5c
-----------

The run of 9a47b5c (/var/tmp/rel19, from 05:23, JOBS=8) placed 73,382
cells at +0.005 ns and stopped in the clock tree stage at 05:59 with
EST-0104 (inconsistent parasitics state). The arrival window had moved a
leaf's input by a database edit and then padded it with insert_buffer,
before the parasitics were estimated again. 32e65dd estimates them again
before any buffer follows such an edit; on that run's placed database the
stage then passed (+0.231 ns, hold +0.086 ns fast, 78,274 cells).

3.3 32e65dd
-----------

The run of 32e65dd (/var/tmp/rel20, from 06:18, JOBS=8) went to the end of
stepping A's sign-off. Its flow figures are given in the following table.

==========================  ==========  ==========================================
Stage                       End         Result
==========================  ==========  ==========================================
Placement                   06:37       73,382 cells, +0.005 ns
Clock tree                  06:48       +0.231 ns, hold +0.086 ns (fast)
Global route                07:18       0 overflow, -0.636 ns
Detailed route              08:22       0 violations, -0.138 ns, hold +0.042 ns
Routed-layout ECO round 1   08:41       -0.028 ns
Routed-layout ECO round 2   08:59       -0.020 ns, hold +0.045 ns
Routed-layout ECO round 3   08:59       rejected, RSZ-0074 in repair_timing
Fill, final, GDS            09:08       78,713 cells, 68.06%
==========================  ==========  ==========================================

Round 3 stopped on a net whose global-route tree the repair could not
build, and, as 936929d intends, the round was rejected and round 2's
database went on. Stepping A's sign-off gave SIGNOFF FAIL, with 27 checks
passed and two failed:

::

    FAIL  slack   fail setup/func/slow_1p08V_125C: -0.019988 ns (at least 0),
                  u_precoder/u_butterfly.u_imaginary_q$_DFFE_PN0P_/Q to
                  u_precoder/u_butterfly.b2_im_q[16]$_DFFE_PP_/D; 1 of 17875 endpoints miss
    FAIL  clocks  fail slew/func/typ_1p20V_25C: 173.85 ps (at most 150),
                  u_txout/u_rst_sample_stage.stage_q$_DFF_PN0_/CLK; 3 of 7929 pins over

Stepping B's sign-off failed on the same two items; the run was stopped
before it ended. The project's checks passed (four-state reset
simulation, scan shift, clock insertion and skew, spare cells, TopMetal2).

The failing path holds 21 sg13g2_buf_1 in series, each driving only the
next, within about 15 um of each other, about 2.6 ns of its 11.0 ns. They
were put in by the global-route stage's setup repair. The ECO repairs by
sizing and pin swaps only, and its first round, which read +0.152 ns on the
estimates of the nets that it touched, came out -0.028 ns routed. The
clock pin belongs to a leaf buffer (sg13g2_buf_4) that the tree stage put
in after the arrival window for three registers of a strong clk_sample
tree buffer. They spanned 875 um, the buffer stood at their centroid, and
the slew pass was not run again on its result.

c1d7c01 makes the tree stage repeat its slew pass after the arrival window
(up to three passes) and gives a strong buffer's registers leaves within
200 um. On 32e65dd's placed database the far register then had a leaf of
its own, and the stage's other figures were unchanged. In the ECO, the
setup margin of the repair goes from 0.13 to 0.20 ns over ECO_SETUP_MARGIN,
up to four rounds run instead of three, and after the repair a clock leaf
buffer whose register pins' slew is over CLOCK_PIN_SLEW (0.18 ns, slow
corner) on the extraction goes to the next size. The Makefile starts
stepping B's sign-off as soon as stepping B is built, beside stepping A's,
and runs the project's checks after stepping A's sign-off.

A removal of such buffer chains in the ECO was tried on 32e65dd's routed
database: remove_buffers inside the incremental global route stopped the
repair with GRT-0703 (no route segment at a pin of the joined net), so it
was not kept. The changed ECO without it was run on the same database
(4 threads, beside the release run of c1d7c01). Its first round resized 21
clock leaf buffers, routed 141 nets again and came out at -0.061 ns; the
second routed 55 nets and came out at +0.053 ns, hold +0.042 ns (fast), and
the stage ended there. The flow's worst clock input pin slew fell from
0.310 to 0.225 ns (slow corner). That database was not signed off.

3.4 c1d7c01
-----------

The run of c1d7c01 (/var/tmp/rel21, from 17:41, JOBS=7) took stepping A
from the sources to GDS and signed it off. Its flow figures are given in
the following table.

==========================  ==========  ==========================================
Stage                       End         Result
==========================  ==========  ==========================================
Placement                   18:02       73,399 cells, -0.001 ns, 0 trial overflow
Clock tree                  18:17       +0.267 ns, hold +0.090 ns (fast)
Global route                18:42       0 overflow, -0.509 ns
Detailed route              19:48       0 violations, -0.129 ns, hold +0.010 ns
Routed-layout ECO round 1   20:07       +0.072 ns, hold +0.064 ns (149 nets),
                                        17 clock leaves resized
Fill, final, GDS            20:13       78,602 cells, 68.02%
==========================  ==========  ==========================================

The tree stage's slew pass after the arrival window gave two strong
clk_sample buffers' registers leaves of their own and found nothing over
the limit on its second pass. One ECO round met the stage's margins, and
the flow's worst clock input pin slew is 0.220 ns (slow corner).

Stepping A's sign-off (20:14 to 21:31) gave SIGNOFF FAIL, with 28 checks
passed and one failed, rtl:

::

    FAIL  rtl   4 of 6 items passed
          fail registers: 1352 of 7461 registers' next states differ from the RTL:
               u_precoder.b_real[0], u_precoder.b_real[10], ... and 1347 more
          fail macros: 231 of 1874 macro inputs differ from the RTL:
               u_prec_buf2.u_sram/A_ADDR[0], ... and 226 more
          note: 47 registers of the RTL have no partner: ... u_precoder.tag_low_q[0],
                u_precoder.u_butterfly.pick_re_q[2] and 42 more
          note: 6 registers of the final netlist have no partner: u_precoder.pb_scr_q[0],
                u_precoder.pb_scr_q[1], u_precoder.tag_low_q[0], u_precoder.tag_low_q[1],
                u_sched.cur_in[0] and 1 more

Of the points that the check lists, 579 registers differ, 177 are
undecided and 773 are left without a partner; 512 of those named are the
words of the output FIFO and 238 lie in the IFFT's slots, with most of the
rest in the precoder's butterfly. Registers such as u_precoder.tag_low_q[0]
are named on both sides yet left without a partner. On 32e65dd's layout the
same check passed (7,426 of 7,511 registers proved). Every other check of
stepping A passed, among them equiv (6 of 6, the final netlist against
synthesis), gatesim (22 of 22, the bench on the final netlist), slack
(42 of 42), clocks (16 of 16) and drc. The synthesized netlist of this run
is byte-identical to CI's of the same commit, so synthesis is not the
variable. The cause was not traced further. The rtl check was run again alone on
the same build (``signoff run signoff/ulmod.toml --only rtl --out
build/signoff/rtl_again``, 21:30 to 21:38, 4 jobs, beside stepping B's
build and sign-off). It passed, 7 of 7 items, with 86 of 24,326 compare
points resting on 20,000 random cycles. In the whole run the check's
folder also holds a netlist of the RTL read with optimization
(read_slang-optimised, written at 21:14, an hour after its plain read at
20:16), and ABC ran there with a conflict limit of 100 (``&fraig -x -C
100``); alone, the check made no such netlist and ABC ran with 3,000. The
same check on the same files so gave FAIL within the whole run (where it ended after 3,892 s of the run
and reported 6 items, without the random item) and PASS alone. Only the
whole run's verdict counts for the release, so stepping A is not signed
off.

Stepping A's figures on this layout are given in the following table.

==============================  =============================================
Figure                          Value
==============================  =============================================
Setup, func, slow               +0.0716 ns (pick_im_q[2] to b_real[16])
Hold, worst                     +0.0384 ns (shift, fast, removal at
                                u_rst_sample); func fast +0.0635 ns
Register clock pin slew         121.77 ps (typical), limit 150 ps
clk_core port-register skew     0.185 ns slow, limit 0.5
Workload power                  67.41 mW (clock 19.45 mW)
Static IR drop                  0.978 mV (0.082%)
Cells                           63,096 synthesized, 78,602 final
Mutants, coverage               29 of 30 and 18 of 20; 96.03% lines,
                                92.81% branches
==============================  =============================================

The project's checks on stepping A's layout passed: four-state reset
simulation, scan shift through all 16 chains, clock insertion and skew
(clk_core 2.577 ns at most and 0.522 ns skew, clk_sample 1.470 ns and
0.269 ns, slow corner), spare cells (3.26%, 52.7 um) and TopMetal2. make
signoff ended at 21:32, 3 hours 51 minutes after the start, with exit
status 2 ("signoff: ulmod did not pass", and stepping B not built).

Stepping B's metal change stopped on the new netlist: synthesis had
built low_re's b31 ^ b30 as a NAND2B into the NAND4 that joins the
detectors and an A21OI with a third input, so eco_b.tcl found no pair gate
("no pair gate for detector low_re, and 0 joining gates on another
detector's pair"), and make signoff ended with stepping B not built.
e4675d2 teaches the metal change that form: the term that is high whenever
the two bits are equal takes the lower pair ANDed in, on the joining
gate's pin. Stepping B was then built on the stepping A database of this
run: the repository was cloned at e4675d2 into /var/tmp/rel21b, build/
linked to a new cache folder that was given a copy of this run's stepping
A build (build/ulmod), and ``make stepping-b stepping-b-synth``, ``signoff
run signoff/ulmod_b.toml -j 8 --record`` and ``make stepping-b-xor`` were
run in it from 20:40. e4675d2 changes only flow/eco_b.tcl against
c1d7c01, which no stage of stepping A reads, so stepping A's stages were
not run again. This is not one make signoff from an empty build.

Stepping B's build ended at 21:32, with the five spare groups rewired as
on earlier layouts (low_re with group 90, 76.3 um from its term) and the
touched nets routed. Its sign-off (``signoff run signoff/ulmod_b.toml -j 8 --record``) gave
SIGNOFF PASS ulmod_b, 29 checks passed (lock, rebuilt, levels, faults and
record not applicable), and ``make stepping-b-xor`` compared 10 layers
below Metal1 with 0 differences.

3.5 cfa2fb8
-----------

cfa2fb8 holds every RTL mend of section 1, e4675d2's handler in stepping
B's metal change, the FIFO comment of 885eb1a and a new order of the
sign-offs in make signoff. It was cloned into /var/tmp/rel22/p/q/ulm, with
build/ linked to the new, empty folder /var/cache/ulmod-rel22, and
``make -j2 signoff SIGNOFF_FLAGS=--record`` ran from 15:02 to 17:28
(2 hours 26 minutes), exit status 0. The stages are given in the following
table.

==========================  ============  ==========================================
Stage                       Ended         Result
==========================  ============  ==========================================
Synthesis                   15:03         63,096 cells, byte-identical to CI's
Placement                   15:11         -0.001 ns, 0 trial-route overflow
Clock trees                 15:19         +0.267 ns, hold +0.090 ns, 78,181 cells
Global route                15:31         0 overflow, -0.509 ns
Detailed route              15:59         0 violations, -0.129 ns, hold +0.010 ns
Routed-layout ECO           16:08         one round: +0.072 ns, hold +0.064 ns,
                                          clock input pin slew 0.220 ns (slow)
Fill, final, GDS            16:12         78,602 cells, 68.02%
Stepping A sign-off         16:12-16:50   SIGNOFF PASS, 29 checks passed
Project checks, B build     16:50         all passed; stepping B built
Stepping B sign-off, XOR    16:51-17:28   SIGNOFF PASS, 29 checks passed;
                                          XOR 0 differences on 10 layers
==========================  ============  ==========================================

Every stage's figures equal those of c1d7c01's run (section 3.4), and the
layout picture of this run is byte-identical to that of c1d7c01
(layout_cfa2fb8.png). The sign-off figures are given in the following
table.

==============================  ==========================  ==========================
Figure                          ulmod (stepping A)          ulmod_b (stepping B)
==============================  ==========================  ==========================
Verdict                         SIGNOFF PASS, 29 passed     SIGNOFF PASS, 29 passed
Setup, func, slow               +0.071636 ns                +0.071637 ns
Hold, worst                     +0.038384 ns (shift, fast)  +0.038384 ns
Register clock pin slew         121.77 ps (limit 150)       121.77 ps
Workload power                  67.41 mW                    67.32 mW (its own workload
                                                            run)
Static IR drop                  0.978 mV (0.082%)           0.978 mV (0.082%)
rtl                             7 of 7 items, 1,183 s; 86   7 of 7 items, 1,374 s; 91
                                of 24,326 points on random  of 7,512 registers on
                                cycles                      random cycles
gatesim                         22 of 22                    24 of 24
Synthesized cells               63,096                      63,141
Metal change                    none                        0 cells added, removed,
                                                            resized or moved; 47 nets
                                                            rerouted
==============================  ==========================  ==========================

The project's checks on stepping A's layout passed: four-state reset
simulation, scan shift through all 16 chains, clock insertion and skew
(clk_core 2.577 ns and 0.522 ns, clk_sample 1.470 ns and 0.269 ns, slow
corner), spare cells (3.26%, 52.7 um) and TopMetal2 (0 shapes).
signoff/pending is empty. The lock check is not applicable in the clone,
which has no lock beside it.

3.6 Why the rtl check failed within c1d7c01's run
-------------------------------------------------

The rtl check pairs the final netlist's registers with the RTL's by name.
The registers that synthesis removed as constant or merged with an equal
one, and the pairs that its random patterns show to differ, go to a search
for constants and classes of equal registers. That search stops after a
fixed 30 minutes of wall time, whatever patience says, and drops its
guesses when it stops; the registers that it had to match are then left
without a partner, and every register that reads them differs from the
RTL. Its ABC runs each take one of the run's cores, and wait for one while
the other checks of the run hold them all (the drc runs, gatesim's gate-
level runs, power's workload run, lvs). The wait counts in the 30 minutes.

The evidence:

* In c1d7c01's whole run (7 cores) the check read the RTL at 20:16 and
  wrote its optimised reading at 21:14, 58 minutes later: two searches of
  30 minutes, one for each round of guesses, each ending without its
  guesses. It reported 47 RTL and 6 netlist registers without a partner
  and 1,352 registers different.
* Run alone on the synthesized netlist of cfa2fb8 (4 cores), the
  search made about ten ABC runs between 15:02:55 and 15:03:18, and the
  check passed in 230 s.
* In cfa2fb8's run, where each sign-off ran alone with the machine's 15
  cores, stepping A's search made its ABC runs from 16:25:31 to 16:29:30,
  15 minutes after the RTL was read. Stepping B's first ABC run waited
  for a core from 17:02:27 to 17:07:27, beside 11 of gatesim's gate-level
  runs and 4 drc runs, and its search ended at 17:11:31, 18 minutes after
  its reading. Both checks passed.

The times are those of the ABC log's changes in the check's folder, read
every 0.3 s while the runs went on. The mend (cfa2fb8) is in the way make
signoff runs its steps: the two sign-offs no longer run side by side, and
each has every core. The search's margin in cfa2fb8's run was 12 minutes
of 30 at stepping B; a slower machine, or a bench whose gate-level runs
grow, can take it away (section 5).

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

* The rtl check's search has about 12 minutes of margin in its 30 at
  stepping B with 15 cores (section 3.6). Synthesis that keeps the
  registers which it now removes as constant or merges would leave the
  search less to do; that was not tried.
* The global-route repair can string buffers in series on a setup path
  (21 sg13g2_buf_1 on 32e65dd's worst path); the ECO does not remove them.
