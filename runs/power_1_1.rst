==========================================
Workload power: release 1.0 to release 1.1
==========================================

1. Diagnosis
============

Release 1.0 (fb63a46) took 93.52 mW on the workload test, by sign-off's
power check (typical corner, the activity of its gate-level run of the
whole test, extracted parasitics). Its per-instance table gives the
following split by kind.

=====================  =======  ======  =================================================
Kind                   mW       Share   Cells
=====================  =======  ======  =================================================
Flip-flops             35.61    38%     7,919 scan flops, 32.72 mW of it internal power
Clock tree             29.69    32%     1,972 cells, mostly sg13g2_buf_8 and sg13g2_buf_16
Combinational          14.56    16%     u_ifft 6.34, u_precoder 3.96, u_txout 2.46
SRAM macros            13.63    15%     IFFT buffers 3.5 each, precoder 0.8, twiddle 0.6
=====================  =======  ======  =================================================

Nearly all of a flop's power was its clock pin, 4.3 uW at 107.52 MHz
whether or not its data changed. Every register was clocked in every
cycle, apart from the precoder and the IFFT behind their unit gates, which
are open in every symbol that carries data. Of the 7,919 flops, 4,900
have a load enable that synthesis mapped to a hold multiplexer. Their
outputs change in 0.6% (sched, mapper) to 6.6% (precoder) of cycles, and
they took 20.13 mW. The descriptors and configuration registers of sched
(0.0% of cycles) and the output FIFO's 512 words (0.8%) were the largest.
The SRAMs are enabled only on an access (``A_MEN`` high in 58% of cycles
for an IFFT buffer), and their Liberty gives no clock power with ``A_MEN``
low, so they were left as they are.

2. Changes
==========

The changes are listed in the following table with their commits. The RTL
and the testbench are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Commit
     - Change
     - Where
   * - 82c627e
     - Synthesis gives each set of at least 4 registers with one load
       enable a sg13g2_slgcp_1 in place of its hold multiplexer (156
       gates, 4,900 registers; the clk_sample registers keep their
       multiplexers). scan_replace ties each gate's test enable to
       scan_en, and moves the 47 gates behind the unit gates onto clk_core
       with the unit enable through an AND2. The tree stage copies each
       gate to at most 8 registers within 50 um and hangs the copies on a
       branch of their own from the hub, balanced against the free
       registers. Leaf buffers are sg13g2_buf_4 instead of sg13g2_buf_8.
       Spare flops with no leaf within 100 um share leaves of their own.
     - flow/synth.tcl, flow/scan_replace.tcl, flow/cts.tcl,
       flow/backend.mk; scripts/spare_check.tcl
   * - 308a136
     - Each SRAM address and enable pin gets its own sg13g2_buf_2 beside
       the macro before global route (91 buffers), for the strict antenna
       deck: the macro's own Metal2 behind the pin, which the router's
       antenna check leaves out, had pushed u_twiddle's A_ADDR[0], [1]
       and [6] to 234.9, 233.1 and 223.6.
     - flow/route_global.tcl
   * - 9ccf338
     - The test enables' tie cells are removed in name order. The order of
       handles had made the databases after scan insertion differ between
       checkouts.
     - flow/scan_replace.tcl
   * - 6d89969
     - Stepping B's ECO handles a range detector that synthesis split into
       two terms (low_im, without the hold multiplexers).
     - flow/eco_b.tcl
   * - 22a581a, fd45170
     - The tree builder's trees take sg13g2_buf_8 at every level; a fork's
       pads are one sg13g2_buf_16 and sg13g2_buf_2 before it; gate copies
       of 8 registers within 50 um, split in two where the slew estimate
       is over 0.18 ns; registers on a net that also drives tree buffers
       get a leaf; the arrival window (2.65 ns at most, 0.45 ns wide);
       leaves sized up again after it.
     - flow/cts.tcl, flow/backend.mk
   * - 3278e1c, 7c70820
     - The flow's repairs keep 1.3 ns more setup slack on every path
       through the write data bits that stepping B's detectors change.
     - flow/common.tcl, flow/config.mk
   * - 5ef4c1e
     - The floorplan check passes a utilization at the target or under:
       with the frozen outline the gated netlist fills 48.75% of the core
       less the macros, where the two-sided 53 +/- 1% failed.
     - scripts/check_floorplan.tcl
   * - 53fea61
     - Gates that the tree builder leaves open are joined again to the
       nearest leaf, and the stage stops on any open clock pin; gate
       copies and spare leaves are held to the clock slew limit.
     - flow/cts.tcl, flow/backend.mk
   * - 8866bde
     - The spare check accepts a spare flop alone on a leaf buffer of its
       own and fails one alone behind any other cell.
     - scripts/spare_check.tcl
   * - 2fa8de4
     - After the arrival window, leaves whose slew sizing cannot mend are
       split.
     - flow/cts.tcl
   * - 650570b, 044b360, 961504d, 7726c8b, 2cf873d
     - The routed-layout ECO pads clock leaves more than 0.50 ns early on
       the extraction, delays capture gates clocked before their launch on
       the worst setup paths, repairs setup by sizing and pin swaps only,
       and runs up to three rounds, each in a session of its own; two
       OpenSTA crashes (signal 11) on the way are fixed.
     - flow/route_eco.tcl, flow/backend.mk
   * - 58437ab, ba26bcd
     - Stepping B's ECO route frees the held signal nets that a router
       marker names and routes again, up to three rounds; clock nets stay
       held.
     - flow/eco_b_route.tcl, flow/stepping_b.mk
   * - cba88e2, 83bca4f
     - Each round of stepping B's ECO route stops after 16 router
       iterations, and up to four rounds run. Held bus bits that a marker
       names are freed too: the names carry escaped brackets, which
       58437ab had dropped, so that no bus bit was ever found.
     - flow/eco_b_route.tcl, flow/stepping_b.mk
   * - ec30026
     - The project's clock check reads sign-off's SPEF with the divider
       that the SPEF names.
     - scripts/clock_tree_check.tcl
   * - 1ad134d
     - ``make power-tree-estimate``: the workload power of a gated
       database with the activity of an earlier sign-off run.
     - scripts/power_tree_estimate.tcl, scripts/checks.mk

3. The flow's estimate at the tree stage
========================================

scripts/power_estimate (``make power-estimate``) simulates the whole
workload test on a database's netlist with Verilator, reads the activity
of every net and gives the power by kind and unit with estimated
parasitics. On release 1.0's final database it gave 94.58 mW against
sign-off's 93.52 mW (+1.1%), from parasitics of the global route: 35.46
against 35.61 mW for the flip-flops, 30.53 against 29.69 for the clock
tree, 14.99 against 14.56 for the combinational cells and 13.59 against
13.63 for the SRAMs.

On the gated netlists its bench build failed: Verilator 5.046 stopped
with an internal fault (status 139) when it built the SAIF trace, and with
an internal error in V3Localize without -fno-localize. It built without the
trace.

``make power-tree-estimate POWER_ODB=... POWER_SIGNOFF=...`` therefore
takes the activity of an earlier sign-off run instead. Each pin that keeps
its name takes its simulated activity, a gate copy takes its original's,
and the rest (mostly new tree buffers) take the activity that OpenSTA
propagates from the clock ports. Power is read at the typical corner with
placement parasitics. It was correlated once with sign-off, on the layout
of 9ccf338 with the activity of the power run of section 5, as in the
following table.

=====================  ==========  ==========  ==========
Kind                   Tree stage  Final       Sign-off
=====================  ==========  ==========  ==========
Flip-flops             20.35       20.36       20.52
Clock tree             17.65       17.71       18.43
Clock gates            4.56        4.56        4.57
Combinational          13.10       13.26       13.66
SRAM macros            13.59       13.59       13.63
Total                  69.25       69.49       70.81
=====================  ==========  ==========  ==========

The tree stage reads 2.2% under sign-off, so a tree-stage figure of
68.4 mW or less was taken as the mark for 70.0 mW. Each tree of section 7
was judged with it.

4. Run of 9ccf338
=================

The repository was cloned at 9ccf338 into /var/tmp/r11/x/athlone-ulmod-1.1,
with build/ linked to a new, empty cache folder, and
``make -j2 signoff JOBS=8 SIGNOFF_FLAGS=--record`` was run in it. The clone
was advanced to 6d89969 (flow/eco_b.tcl only) before stepping B was built.
Stepping A's GDS was written 1 hour 27 minutes after the start. The flow's
stage figures are given in the following table.

==========================  =========================================================
Stage                       Result
==========================  =========================================================
Synthesis                   ce47e5f3, 156 register gates on 4,900 registers
Placement                   73,255 cells, +0.063 ns, 0 trial-route overflow
Clock tree                  1,838 gates, +0.276 ns, hold +0.091 ns fast, clk_core
                            2.533 ns mean, 2.818 ns at most, 0.466 ns skew (estimates)
Global route                0 overflow, -0.336 ns (repair margin -0.25), 91 SRAM
                            input buffers
Detailed route              0 violations, 0 antenna nets, -0.051 ns, clk_core 2.568 ns
                            at most, 0.409 ns skew
Routed-layout ECO           40 nets, +0.104 ns, hold +0.062 ns fast
==========================  =========================================================

Sign-off of stepping A failed. The tree builder had left the clock pins
of 3 of the 1,838 gate copies open (u_sched/_4648__copy11,
u_sched/_4649__copy4, u_txout/_13695__copy10), so 6 registers had no
clock. That failed structure (3 undriven pins), constrained, crossings,
equiv and rtl, and every gate-level bench run, and so the power and ir
checks could not run. The clocks check also failed on slew: 109 of 7,909
register clock pins were over 150 ps at the typical corner, spare flops on
shared leaves up to 406 ps and registers on gate copies of 8 at 158 ps.
size, bench, placement, antenna, grid, coverage, parasitics, electrical,
slack (42 of 42), corners, macros, exceptions, sdc, routing, mutants, lvs
and drc passed. The strict antenna deck on this GDS marked no gate inside an
SRAM and one gate pair at (12.54, 1229.26) at 200.7, under the 220 that may
stand. Stepping A's verdict was SIGNOFF FAIL with 19 checks passed.

Of the project's checks on the same layout, xprop, spare (315 groups,
3.24%, 52.7 um) and TopMetal2 passed. The clock check failed at the slow
corner in func mode: clk_core reached 2.703 ns at
u_mapper/u_rsgen.u_setup.curve[5], a register on a gate copy, over the
2.7 ns limit, with 0.548 ns of skew (2.155 to 2.703 ns); the other three
mode and corner sessions passed. The scan shift check failed on chains 4
and 11, whose last flop read X. The unclocked registers are the likely
cause, which was not traced.

Stepping B's ECO ran on the routed layout with five spare groups 34 to
48 um from their logic and 37 nets routed again, and its GDS was written.
Its sign-off failed too. frozen passed (11 of 11), but on top of the 6
unclocked registers of stepping A the ECO's own wiring failed: the new
branch of pre_wr_data[61] shorted to VDD and to u_sched/_1975_ on Metal2
near (862.6, 547.5) um (routing and lvs), and the path from
u_precoder/first_q through the changed detectors into u_writer.over
missed setup by 0.645 ns at the slow corner (2 endpoints). Its drc
passed, and its verdict was SIGNOFF FAIL with 16 checks passed. The GDS
XOR of the two revisions below Metal1 passed.

5. Power of 9ccf338
===================

To measure the power, the 3 open clock pins were connected in a copy of
the final database to the nearest leaf of the gate branch (4 to 8 um away),
with no routing, and ``signoff run --only power`` was run on that copy. Its
bench passed, and it gave 70.81 mW, 0.81 mW over the goal. The power by
kind is given in the following table, from the two runs' per-instance
tables.

=====================  ===========  ===========  ========
Kind                   Release 1.0  9ccf338      Change
=====================  ===========  ===========  ========
Flip-flops             35.61        20.52        -15.09
Clock tree             29.69        18.43        -11.26
Clock gates            0.01         4.57         +4.56
Combinational          14.56        13.66        -0.90
SRAM macros            13.63        13.63        0.00
Total                  93.52        70.81        -22.71
=====================  ===========  ===========  ========

The power by unit is given in the following table. The clock tree is the
tree above the leaves and gates, which no unit owns.

=====================  ===========  ===========
Unit                   Release 1.0  9ccf338
=====================  ===========  ===========
u_ifft                 15.25        14.96
u_precoder             11.36        8.46
u_txout                8.08         5.80
u_sched                5.82         1.68
u_mapper               4.89         2.72
SRAM wrappers          16.04        16.01
Top level              2.77         2.99
Clock tree             29.31        18.20
=====================  ===========  ===========

The 1,840 gates take 2.5 uW each, more than half of what a free-running
flop's clock pin took (4.3 uW), so each copy added to hold the slew limit
costs power. u_ifft changed least: 1,286 of its registers have no load enable and
run behind the unit gate.

6. After the run
================

The open pins were lost inside the tree builder: they were connected
before clock_tree_synthesis and open after it, and why was not traced.
53fea61 legalizes the copies before the tree, rejoins any gate left open to
the nearest leaf, stops the stage on any open clock pin, and holds gate
copies to 6 registers within 40 um and spare leaves to 60 um. Its tree
stage, from the same placement, left no gate open but read clk_core at
1.98 to 2.82 ns (skew 0.83 ns, estimate): the gated registers came 0.12 ns
after the free ones on average, and 66 spare flops each had a leaf of its
own, tapped as late as 2.82 ns. A further trial, gate copies of 32
registers within 150 um each driving buffers of 6 (658 gates, 2,188
leaves), read 2.69 ns mean, 3.15 ns at most and 0.81 ns skew, and copies
of 7 registers within 45 um with spare taps within 600 um read 0.79 ns.
Probes inside the stage of 8866bde show the mean of the gated registers
0.064 ns after the free ones' when the hub's balancing ends, and 0.078 to
0.080 ns after it once the SRAM and spare taps and the repair are done,
so the skew is the spread within each kind: registers without a register
gate that the tree
builder hung on upper nets arrive from 1.98 ns, and registers on gate
copies in the precoder at up to 2.78 ns. A separate session on the saved
database of the 7-register trial read the two means 0.16 ns apart. None
of these was routed. The flow of 8866bde is therefore not yet fit for
release.

7. Tree for power
=================

The 9ccf338 layout's per-instance table (section 5) put 9.45 mW in 387
sg13g2_buf_16, 209 of them in the tree builder's trees and 72 as trunk and
pad buffers, and 8.80 mW in 769 sg13g2_buf_4 leaves, most of it the
registers' clock pins. Each tree below was built by the tree stage from
9ccf338's placed database and read with the estimate of section 3. The
clk_core figures are the stage's own (slow corner, placement parasitics).

======================================  ===========  ==================================
Tree                                    Estimate mW  clk_core
======================================  ===========  ==================================
9ccf338 (buf_8 and buf_16 trees)        69.25        2.211 to 2.725 ns
buf_8 and buf_16 trees, small pads,     68.82        mean 2.62 ns before the fix below
split copies, window
buf_8 trees, buf_16 tree roots          67.55        2.018 to 2.717 ns, 0.699 ns skew
buf_8 trees and roots                   66.01        2.644 ns at most, 0.535 ns skew
buf_8 trees and roots, buf_2 leaves     66.09        window moves diverged, 3.51 ns
======================================  ===========  ==================================

With sg13g2_buf_8 at every level of the trees the estimate fell by
3.2 mW, and sg13g2_buf_2 leaves saved nothing more, since most of a leaf's
power is the clock pins it drives. Two faults of the new steps were found
on the way. Pads of sg13g2_buf_2 delay 0.12 to 0.13 ns, not 0.10, so a
rounded count padded branches past the latest, which raised every other
branch's target in the next round: the whole tree came out 0.25 ns late
(mean 2.62 ns). The count now rounds down unless three quarters of a stage
short. The window then judged a tap by its net's mean arrival, which a far
tap on that net trails by up to 0.13 ns, and spare leaves had been tapped
up to 1,200 um away. Taps now stay within 400 um, and the net that an input
is on is no candidate. On the last trial's database the window ended with
clk_core from 2.184 to 2.640 ns and an estimate of 65.84 mW before repair.

8. Run of 2cf873d
=================

The repository was cloned at fd45170 into
/var/tmp/r12/a/b/athlone-ulmod-rel, with build/ linked to a new, empty
cache folder, and ``make -j2 signoff JOBS=8 SIGNOFF_FLAGS=--record`` was
run in it. The clone was advanced five times as faults of the later stages
were found and fixed: to 2fa8de4 before the tree stage, and to 650570b,
044b360, 961504d, 7726c8b and 2cf873d before the routed-layout ECO. Each
stage reruns on a change of its inputs' content, so synthesis, placement,
the tree, global and detailed route are those of the final commit. The
flow's stage figures are given in the following table.

==========================  =========================================================
Stage                       Result
==========================  =========================================================
Synthesis                   ce47e5f3 (as 9ccf338), 156 register gates on 4,900
                            registers
Placement                   73,298 cells, +0.062 ns, 0 trial-route overflow
Clock tree                  1,868 gate copies, 68 split by slew, +0.244 ns, hold
                            +0.091 ns fast; clk_core 2.610 ns at most, 0.451 ns skew;
                            tree estimate 66.18 mW
Global route                0 overflow, -0.444 ns
Detailed route              0 violations, -0.152 ns, hold +0.033 ns fast, clk_core
                            2.504 ns at most, 0.587 ns skew
==========================  =========================================================

The routed layout read clk_core's register skew at 0.616 ns on the
extraction (rise, slow corner): three spare leaves tapped 300 um or more
from their tree nets came out 0.17 ns earlier than the tree stage's
estimate. Its worst setup paths, in the precoder's butterfly, were
captured up to 0.09 ns before they were launched. The ECO as it stood
repaired setup with buffers and read +0.147 ns on estimates, but had
strung 16 sg13g2_buf_1 in series, and read -0.534 ns once routed. Sized
only, it read +0.113 ns and -0.220 ns. The ECO now pads early leaves and
early capture gates (section 10.2 of the specification), sizes without
buffers, and runs further rounds on its own extraction. Two versions of it
crashed in OpenSTA (signal 11) while it read the found paths after a
timing query; both are fixed.

The ECO's three rounds read setup at -0.075, -0.029 and +0.012 ns and hold
at +0.030, +0.044 and +0.043 ns (fast), with 4 early leaves and 7 capture
gates padded; the final stage read setup +0.012 ns, hold +0.043 ns and
clk_core from 2.008 to 2.504 ns (0.496 ns). The estimate of section 3 read
66.43 mW on the final database. Sign-off of stepping A then gave the
results below, as far as it had run when this was written.

- power: 67.73 mW (the per-instance table's total), 2.27 mW under the goal.
  Its only failed item was the pending row that the clone's signoff/pending
  still carried from 9ccf338.
- clocks passed the slew limit at every register clock pin; structure,
  crossings, equiv and constrained passed every item but the same stale
  pending rows.
- size, bench, placement, antenna, grid, coverage, electrical, parasitics,
  corners, slack (42 of 42), macros, exceptions, sdc, routing and lvs
  passed.

The strict antenna deck ran for 19 minutes on the final GDS and marked no
gate.

The run's first sign-off ended SIGNOFF FAIL with 19 checks passed, and
every failed item was a pending row of 9ccf338 under which nothing failed
(gatesim, equiv, rtl, structure, crossings, power, ir, clocks, constrained
and goals, whose power_mw item passed at 67.732 of at most 70). ir read
0.925 mV (0.077%), drc and mutants passed, and ``--record`` wrote its
figures to runs/signoff.csv (c39a31b). The project's checks on the same
layout gave the following results.

==================  =================================================================
Check               Result
==================  =================================================================
xprop               PASS, no control output unknown after reset
Scan shift          PASS, 16 chains (14 of 523, 1 of 519, 1 of 58 flops)
Clock tree          PASS after ec30026: clk_core 2.109 to 2.630 ns (skew 0.521 ns),
                    clk_sample 1.214 to 1.417 ns (0.203 ns), slow corner, func mode
Spare cells         PASS, 315 groups, 3.26%, farthest site 52.7 um
TopMetal2           PASS, no shape and no TM2.bR pair
==================  =================================================================

With signoff/pending of c39a31b, which holds no row for stepping A,
``signoff run signoff/ulmod.toml`` on the same layout and build gave
SIGNOFF PASS for ulmod: 30 checks passed (record 16 of 16 against
runs/signoff.csv), with lock, frozen, levels and faults not applicable.

The clock check first failed at 0.649 ns. It read sign-off's SPEF without
its divider (|), so the unit gates' tree nets, whose flat names hold a /,
took no parasitics and the IFFT's registers read 0.13 ns early; ec30026
reads the SPEF with its own divider and fails on one without.

Stepping B was first patched from the database of an earlier ECO of the
same run, since its make rule takes stepping A's database as an order-only
input; that build was discarded (design review C39). Built again on the
final database, its ECO took spare groups 35 to 70 um from the detectors,
and its route was still in its first round after 50 minutes, at 5
violations against held wiring from iteration 7 on. Each round now stops
after 16 router iterations (cba88e2, C40). The first round's markers named
held bus bits, which were never freed, since the report escapes their
brackets (83bca4f, C41). With both fixed the second round ended with one
Metal2 spacing marker between a touched net and a gate copy's leaf net,
which stays held (C42); bd34f10 and 6506ac6 leave such a marker to the
finish stage, which found no router marker on the 44 routed nets of the
joined layout (20 elsewhere, which stepping A has). Stepping B's sign-off
of that build, in the same folder, passed 26 checks, and stopped power and
ir with an error: the block's limits name the workload run test=workload,
which stepping B's bench calls test=stepping_b_workload. Section 10 gives
the release run, which built the same stepping B.

9. Not checked
==============

- Sign-off of a layout with every gate on the tree before 2cf873d. The
  70.81 mW is that of 9ccf338's layout with 3 pins connected and not routed.
- The flow's own power estimate on any gated netlist (section 3).
- Operand isolation and per-set enable duty; sets are gated by size only.
- Stepping B's power and drop under the block's limits, which name a run
  that stepping B's bench does not have (section 10).

10. Release run
===============

The repository was cloned at b8331cd into
/var/tmp/r14/x/athlone-ulmod-1.1, a folder of another name and depth than
the working checkout, with build/ linked to a new, empty cache folder, and
``make -j2 signoff JOBS=8 SIGNOFF_FLAGS=--record`` was run in it. The
clone was advanced three times while stepping A was built: to 6506ac6 in
its detailed route, to a9229ba in its ECO, and to 1041cdc during its
sign-off. These commits change only stepping B's flow files, the
stepping-b-power target, the scripts' self-tests and signoff/pending,
which no stage of stepping A reads; the running make had read the Makefile
of b8331cd, so ``make stepping-b-power`` was run by hand once stepping B
was built. The netlist (ce47e5f3) and every database of stepping A that
was compared, placement, clock tree, detailed route, ECO, fill and the
final .odb, DEF and netlist, is byte for byte that of the run of section
8, and KLayout's layout diff finds the two GDS files identical (they differ
only in their time stamps). The global route stage's .odb is the
exception: it differs in its bytes (69,371,242 and 69,371,106 bytes), with
the same figures (0 overflow, -0.444 ns), and the detailed route that
reads it is byte for byte the same; what differs in it was not traced. The stage figures are given in the following
table, with minutes from the start.

==========================  =======  =================================================
Stage                       Minutes  Result
==========================  =======  =================================================
Synthesis                   2        63,074 cells (sign-off size), 156 register gates
Placement                   12       +0.062 ns, 0 trial-route overflow
Clock tree                  21       +0.244 ns, hold +0.091 ns fast
Global route                30       0 overflow, -0.444 ns
Detailed route              65       0 violations, -0.152 ns
Routed-layout ECO           100      three rounds, +0.012 ns, hold +0.043 ns fast
Stepping A GDS              104
Stepping A sign-off         143      SIGNOFF PASS, 29 checks passed
Stepping B ECO and route    122      5 spare groups 35 to 70 um away; 44 nets routed
                                     in two rounds
Stepping B GDS              127
==========================  =======  =================================================

Stepping A's sign-off gave SIGNOFF PASS for ulmod with 29 checks passed,
and lock (no lock folder beside the clone), frozen, levels, faults and
record (its figures were written to runs/signoff.csv, which came out the
same as the committed one) not applicable. Setup +0.012 ns (slow), hold
+0.043 ns (fast), 67.73 mW, IR drop 0.925 mV (0.077%), 63,074
synthesized and 78,690 placed cells, 3.89 m of wire. Its per-instance power
table is byte for byte that of section 8. The power by kind against
release 1.0 is given in the following table (sign-off's per-instance
tables, cells sorted by kind as in section 5).

=====================  ===========  ===========  ========
Kind                   Release 1.0  Release 1.1  Change
=====================  ===========  ===========  ========
Flip-flops             35.61        20.51        -15.10
Clock tree             29.69        15.12        -14.57
Clock gates            0.01         4.77         +4.76
Combinational          14.56        13.69        -0.87
SRAM macros            13.63        13.63        0.00
Total                  93.52        67.73        -25.79
=====================  ===========  ===========  ========

The power by unit is given in the following table, the flip-flops' share
beside it. The clock tree row is the tree above the leaves and the unit
gates' trees, which no unit owns.

=====================  ===========  ===========  =============  =============
Unit                   Release 1.0  Release 1.1  Flops, 1.0     Flops, 1.1
=====================  ===========  ===========  =============  =============
u_ifft                 15.25        14.98        8.77           8.33
u_precoder             11.36        8.50         7.24           3.02
u_txout                8.08         5.81         5.62           2.60
u_sched                5.82         1.76         5.68           0.83
u_mapper               4.89         2.76         4.75           2.26
SRAM wrappers          16.04        16.01        1.92           1.91
Top level              2.77         3.04         1.63           1.55
Clock tree             29.31        14.87        0              0
Total                  93.52        67.73        35.61          20.51
=====================  ===========  ===========  =============  =============

Stepping B was built beside stepping A's sign-off, in 23 minutes. Its ECO
took the five spare groups 35.0, 40.1, 56.6, 57.9 and 69.7 um from the
detectors, with no cell added, removed, moved or resized. The route's first
round ended with 6 markers and freed 5 held signal nets, two of them bus
bits (u_prec_buf0/net17141, _1522_, pre_wr_data[48], net25451,
u_precoder/u_writer.zero_q[55]); the second ended with one marker against
the held leaf net u_precoder/_15875__copy16, which it left to the finish
stage. The finish stage's router check found 20 markers on the joined
layout, none on the 44 routed nets; the same check on stepping A's final
DEF finds the same 20, at the same places. Its extraction read setup
+0.012 ns and hold +0.043 ns (fast). Every stepping B file of the build is
byte for byte that of the rebuild of section 8.

Stepping B's sign-off gave SIGNOFF OPEN for ulmod_b: 26 checks passed,
frozen 11 of 11 and goals 7 of 8 among them, and power, ir and the goal
power_mw open on the rows of signoff/pending. The power and ir checks
stopped with "power.workload is plusargs, or one of the bench's runs",
since the block's limits name stepping A's run test=workload. ``make
stepping-b-power``, run by hand in the same folder, gave 67.64 mW
(sequential 20.47, clock 19.90, combinational 13.65, macros 13.62 mW) and
passed ir at 0.925 mV (0.077%). The GDS XOR below Metal1 compared 10
layers and found 0 differences.

The project's checks on stepping A's layout gave the following results,
run by ``make signoff`` beside stepping B's sign-off (build/signoff_checks.log).

==================  =================================================================
Check               Result
==================  =================================================================
xprop               PASS, no control output unknown after reset
Scan shift          PASS, 16 chains (14 of 523, 1 of 519, 1 of 58 flops)
Clock tree          PASS: clk_core 2.109 to 2.630 ns (skew 0.521 ns), clk_sample 1.214
                    to 1.417 ns (0.203 ns), slow corner, func mode; fast corner
                    clk_core 0.899 to 1.093 ns, clk_sample 0.516 to 0.609 ns
Spare cells         PASS, 315 groups, 3.26%, farthest site 52.7 um
TopMetal2           PASS, no shape and no TM2.bR pair
==================  =================================================================

The fast-corner clock figures come from the same check with
``CLOCK_CORNERS=fast`` on the run of section 8, whose database is the
same and whose SPEF differs only in its date line. The strict antenna deck ran for 21 minutes on stepping A's
GDS of this run and marked no gate (0 items in every rule).

The whole ``make signoff`` took 3 hours 8 minutes (11,257 s).

On the same build, ``signoff run signoff/ulmod.toml --release`` gave
SIGNOFF PASS for ulmod with 30 checks passed (record 16 of 16 against the
runs/signoff.csv that the run wrote, lock, frozen, levels and faults not
applicable). ``signoff run signoff/ulmod_b.toml --release`` gave
SIGNOFF FAIL for ulmod_b: 27 checks passed, record 15 of 15 among them,
and power, ir and goals failed, as an open item fails there. ``make
views`` wrote every hand-off view of both revisions. The lock check is not
applicable in the release folder, which has no lock beside it; in the working checkout ``--only lock`` passed for
both configurations, and ``signoff lock`` found none of the 28 locked files
missing or changed.

The verdict lines of the four sign-off runs, as they printed them, are
the following.

.. code-block:: text

   SIGNOFF PASS ulmod: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF OPEN ulmod_b (not signed off): 26 passed; open: power, ir, goals; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS ulmod: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF FAIL ulmod_b (not signed off): 27 passed; failed: power, ir, goals; not applicable: lock, rebuilt, levels, faults

Stepping B's power and ir checks each printed the same error:

.. code-block:: text

   ERROR power        0 of 1 items passed, 126 s
           error run: power.workload is plusargs, or one of the bench's runs: test=stepping_b_workload, test=stepping_b_sizes, ...

and ``make stepping-b-power`` printed:

.. code-block:: text

   PASS  power        4 of 4 items passed, 264 s
   PASS  ir           2 of 2 items passed, 454 s
   figures: power_mw=67.643

CI (``.ci/run``) passed on 1041cdc from a fresh clone in
/var/tmp/ci13/ulmod-ci with an empty HOME, in 1,157 s, beside the release
run's sign-offs; later commits change documents and records only.

A third clone, of 9f54d52 (the sources of 1041cdc with documents), in
/var/tmp/r15/q/w/ulmod with build/ on a new, empty cache folder and never
advanced, ran ``make -j2 signoff JOBS=8`` from 03:25. Its stepping A
reached the final database in 99 minutes, and its netlist, placement,
clock tree, detailed route, ECO, fill and final .odb and DEF are byte for
byte those of the release run; its global route .odb differs in its bytes
from both earlier runs', as above. Its sign-offs had not finished when
this was written.

What is still open:

- Stepping B's power, ir and the power goal under the block's limits,
  which name a run that stepping B's bench does not have (signoff/pending).
  With that run's name changed in a generated copy of the limits, sign-off's
  power and ir checks read 67.64 mW and 0.925 mV on stepping B.
- The clone was advanced three times during the run, twice before
  stepping B was built and once before its sign-off; no stage of
  stepping A reads what those commits changed, and its databases are those
  of the run of section 8, byte for byte (global route's .odb aside), but
  the run is not one checkout
  from start to end.

11. Corrected limits and the release run
========================================

The block's limits (signoff/ulmod.limits.toml, locked) no longer hold a
``[power]`` table. With no ``workload`` key, sign-off takes the first run of
each bench whose name holds ``workload``: test=workload in stepping A's
bench and test=stepping_b_workload in stepping B's. The power goal of
70.0 mW and every other limit are as before. The three signoff/pending rows
of section 10 (ulmod_b:power, ulmod_b:ir, ulmod_b:goals:power_mw) and the
``make stepping-b-power`` stand-in with its script and self-tests were
removed, since nothing fails under them now.

On the build of section 10 (build/ linked to its cache folder again, in a
checkout of 1041cdc with the corrected limits and signoff/pending empty),
``signoff run signoff/ulmod_b.toml -j 4 --only power,ir,goals --out
<a folder of its own>`` printed:

.. code-block:: text

   PASS  power        4 of 4 items passed, 272 s
   PASS  ir           2 of 2 items passed, 449 s
   ERROR goals        1 of 7 items passed, 0 s
   figures: power_mw=67.643

Its items:

.. code-block:: text

   power pass total | 67.64 mW on the run test=stepping_b_workload, mode func, corner typ_1p20V_25C
   power pass period/clk_core | the workload test=stepping_b_workload runs clk_core at 9.3 ns, and the mode func signs it off at 9.3 ns
   ir pass drop/VDD | 0.077083 % (at most 3), 0.925 mV at clkbuf_leaf_61_u_ifft/clknet_region_4_clk_ifft24636 (682.54, 1399.09)
   ir pass drop/VSS | 0.054417 % (at most 3), 0.653 mV at clkbuf_leaf_53_clknet_region_3_clknet_gates2463424638 (1506.12, 1077.68)
   goals pass power_mw | 67.643 (at most 70)

The goals check's other six items stop with an error in such a run, since
their figures come from checks that it left out (bench, size, frozen);
the whole sign-off of the release run below runs them.

The release run: ``make -j2 signoff JOBS=8 SIGNOFF_FLAGS=--record`` from a
fresh clone of 8024ec6 (9bc35b3 and 8024ec6 on 5c43544, whose sources
are those of 1041cdc) in /var/tmp/rel16/p/q/ulm11, four folders deep against the
working checkout's two, with build/ linked to the new, empty cache folder
/var/cache/ulmod-rel16. The clone was never advanced. It began at
05:43:33 UTC and ``make signoff`` ended at 08:58:41 (3 h 15 min), with
exit status 0; ``signoff run --release`` of both configurations, each
with its own --out, and ``make views`` followed in the same folder.

==========================  ==========  ==============================================
Step                        Minutes     Result
==========================  ==========  ==============================================
Synthesis                   1.5         63,074 cells, netlist as in section 10
Placement                   10
Clock tree                  18          +0.244 ns slow, hold +0.091 ns fast (flow)
Global route                28          0 overflow, -0.444 ns (flow)
Detailed route              69          -0.152 ns, hold +0.033 ns fast (flow)
Routed-layout ECO           108         +0.012 ns, hold +0.043 ns fast (flow)
Stepping A's GDS            111.5
Stepping B built            112 to 133  eco_b from stepping A's database
Stepping A's sign-off       153         SIGNOFF PASS, 29 passed
Stepping B's sign-off       194         SIGNOFF PASS, 29 passed
Project checks, XOR         195         all PASS; XOR 0 differences on 10 layers
==========================  ==========  ==============================================

Stepping A's netlist, floorplan, placement, tree, detailed route, ECO,
fill, final .odb, DEF and netlist are byte for byte those of section 10's
run; its global route .odb differs in its bytes again with the same
figures, and its SPEF only in the date line. KLayout's layout diff finds
the two GDS files identical. Stepping B's synthesized netlist, final .odb,
DEF and netlist are byte for byte those of section 10's run too. Stepping B's stamp held the checksums of stepping A's
database and DEF that the C39 demonstration had read from section 10's
build (073e16dd..., 7278049...).

The two sign-offs printed:

.. code-block:: text

   figures: bench_cycles_per_sample=3.5 synth_cells=63074 die_area_um2=3.5681e+06 core_area_um2=3.4792e+06 cell_area_um2=1.1958e+06 wire_length_um=3.8928e+06 power_mw=67.732 period_ns=9.3 setup_slack_ns=0.012426 hold_slack_ns=0.043374 timed_endpoints=40
   SIGNOFF PASS ulmod: 29 passed; not applicable: lock, frozen, levels, faults, record
   PASS  power        4 of 4 items passed, 1020 s
   PASS  ir           2 of 2 items passed, 1498 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_cycles_per_sample=3.5 synth_cells=63004 die_area_um2=3.5681e+06 core_area_um2=3.4792e+06 cell_area_um2=1.1958e+06 wire_length_um=3.8941e+06 power_mw=67.643 period_ns=9.3 setup_slack_ns=0.012424 hold_slack_ns=0.043374 timed_endpoints=40
   SIGNOFF PASS ulmod_b: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Stepping B's power and goals items in its sign-off:

.. code-block:: text

   power pass total | 67.64 mW on the run test=stepping_b_workload, mode func, corner typ_1p20V_25C
   power pass period/clk_core | the workload test=stepping_b_workload runs clk_core at 9.3 ns, and the mode func signs it off at 9.3 ns
   power pass period/clk_sample | the workload test=stepping_b_workload runs clk_sample at 32.55 ns, and the mode func signs it off at 32.55 ns
   ir pass drop/VDD | 0.077083 % (at most 3), 0.925 mV at clkbuf_leaf_61_u_ifft/clknet_region_4_clk_ifft24636 (682.54, 1399.09)
   ir pass drop/VSS | 0.054417 % (at most 3), 0.653 mV at clkbuf_leaf_53_clknet_region_3_clknet_gates2463424638 (1506.12, 1077.68)
   goals pass power_mw | 67.643 (at most 70)
   goals pass cells_added | 0 (at most 0)
   goals pass cells_removed | 0 (at most 0)
   goals pass cells_resized | 0 (at most 0)
   goals pass cells_moved | 0 (at most 0)

The two steppings side by side, from this run's sign-offs (power by kind
and unit from each sign-off's per-instance table; the clock check on
stepping A's layout with the sign-off's parasitics, run a second time with
the fast corner first to print its figures):

=============================  ===================  ===================
Figure                         Stepping A (ulmod)   Stepping B (ulmod_b)
=============================  ===================  ===================
Sign-off                       SIGNOFF PASS, 29     SIGNOFF PASS, 29
Workload run                   test=workload        test=stepping_b_workload
Workload power                 67.732 mW            67.643 mW
  flip-flops                   20.51 mW             20.47 mW
  clock tree                   15.12 mW             15.13 mW
  clock gates                  4.77 mW              4.77 mW
  combinational                13.69 mW             13.65 mW
  SRAM macros                  13.63 mW             13.62 mW
  u_ifft                       14.98 mW             14.92 mW
  u_precoder                   8.50 mW              8.49 mW
  u_txout                      5.81 mW              5.81 mW
  u_mapper, u_sched            2.76, 1.76 mW        2.76, 1.76 mW
  SRAM wrappers                16.01 mW             16.00 mW
Static drop VDD, VSS           0.925, 0.654 mV      0.925, 0.653 mV
Setup, slow corner             +0.012426 ns         +0.012424 ns
Hold, fast corner              +0.043374 ns         +0.043374 ns
Synthesized cells              63,074               63,004 (patched RTL)
Wire length                    3.8928 m             3.8941 m
Cycles per output sample       3.5                  3.5
Cells added, removed, resized  not a goal           0, 0, 0, 0
or moved
RTL equivalence                83 of 24,284 points  85 of 24,284 points
                               on random cycles     on random cycles
=============================  ===================  ===================

Project checks on stepping A's layout, in the same run: xprop_check PASS
(32,003 clk_core and 9,144 clk_sample cycles), scan_shift_check PASS (16
chains, 14 x 523, 519 and 58 flops), clock_tree_check PASS (slow: clk_core
2.109 to 2.630 ns, skew 0.521; clk_sample 1.214 to 1.417, 0.203; fast:
clk_core 0.899 to 1.093, 0.194; clk_sample 0.516 to 0.609, 0.093),
spare_check PASS (315 groups, 3.26%, 52.7 um), topmetal2_check PASS (0
shapes). The GDS XOR below Metal1 compared 10 layers and found 0
differences. The strict antenna deck (the stricter copy of the kit's deck, as in
section 8) read stepping A's GDS of this run in 19 minutes and marked no
item on any of its rules.

``signoff run --release`` of both configurations, in the same folder, each
with its own --out (build/signoff/release_a and release_b), compared the
figures that the run had written to runs/signoff.csv:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ulmod: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ulmod_b: 30 passed; not applicable: lock, rebuilt, levels, faults

They ended at 09:32 UTC, and ``make views`` then wrote the GDS, LEF
abstract, slow and fast Liberty models, netlists with and without supply
pins, SPEF at both corners and the SDC of both modes for each revision
(32 files under build/views, exit status 0) by 09:35. The clone stayed at
8024ec6, with runs/signoff.csv its only changed file; that file is
committed as the run's record. signoff/pending was empty throughout. CI
(``.ci/run``) passed on 8024ec6 from another fresh clone with an empty
HOME in 660 s, beside the release run's synthesis and placement.

Still open after the release: design review C35, C37 and C38, the mutant
survivors 17, 93 and 95, and global route's .odb, whose bytes differ from
run to run with the same figures (not traced).
