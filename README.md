# Athlone-ULMOD

Athlone-ULMOD is the SC-FDMA uplink modulator of an LTE Cat-1 modem. It takes
modulated symbols and configuration packets on a 32-bit AXI4-Stream, runs the
transform precoder (a mixed-radix DFT of up to 1,200 points), generates the
Zadoff-Chu DMRS and SRS with hopping, maps the subcarriers, computes a
2,048-point IFFT, adds the cyclic prefix with the half-subcarrier rotation,
and sends a continuous 30.72 MHz I/Q stream to the transmit front end. It is
built flat in IHP SG13G2 at 107.52 MHz, with seven SRAM macros, in two
revisions: stepping A, and stepping B, a metal-only change of stepping A.

![routed layout of release 1.2, cfa2fb8](runs/layout_cfa2fb8.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes for the
chip team in [doc/integration.rst](doc/integration.rst), and each unit has
its own chapter in doc/units/. The design review is
[doc/design_review.rst](doc/design_review.rst) and the test plan
[doc/verification.rst](doc/verification.rst).

## Targets and results

The targets of the specification are given with the figures of release
1.2 and of release 1.1. Release 1.2 is commit cfa2fb8: one `make signoff`
from a fresh clone of it, with an empty build, built and signed off both
revisions (runs/release_1_2.rst section 3.5). Release 1.1 is commit
8024ec6 (runs/power_1_1.rst section 11), and release 1.0 is commit fb63a46
(runs/release_1_0.rst).

| Target | Specification | Release 1.2 | Release 1.1 | Run |
|---|---|---|---|---|
| Throughput | 3.5 core cycles per output sample at most | 3.5 | 3.5 | sign-off bench, workload run |
| Core clock, slow corner setup | 9.30 ns | met, WNS +0.072 ns | met, +0.012 ns | sign-off slack |
| Hold, every mode and corner | no miss | met, worst +0.038 ns (shift, fast) | met, +0.043 ns | sign-off slack |
| Recovery and removal | no miss | met | met | sign-off slack |
| Slew, capacitance, fanout | Liberty and SDC limits | met; register clock pins 121.77 ps (limit 150) | met | sign-off electrical, clocks |
| Global route | no overflow before detailed routing | 0 | 0 | flow 5_1_grt |
| Cells | about 33,000 | 63,096 synthesized, 78,602 final | 63,074 and 78,690 | sign-off size; runs/lanes.rst |
| Starting utilization | 53% | 48.75% of the frozen core with the register gates | the same | flow floorplan; runs/freeze.rst |
| Outline | fixed at RTL freeze | 2313.60 x 1542.24 um, 3.568 mm2 | the same | sign-off goals |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | 96.0% lines, 92.8% branches | 95.6% and 92.1% | sign-off coverage |
| Insertion delay, skew | 2.7 ns, 0.6 ns | clk_core 2.577 ns max, skew 0.522 ns; clk_sample 1.470 ns, 0.269 ns | 2.630 and 0.521 ns; 1.417 and 0.203 ns | project clock check, slow corner, with the SRAM clock pins |
| Spare cells | 3% of cell area, 60 um reach | 3.26%, 52.7 um | 3.26%, 52.7 um | project spare check |
| Workload power | 70.0 mW at most (from release 1.1) | 67.41 mW; stepping B 67.32 mW on its own workload run | 67.73 and 67.64 mW | sign-off power |
| Static IR drop | 3% per rail | 0.082% (0.978 mV) | 0.077% (0.925 mV) | sign-off ir |
| Routing, DRC and LVS | clean | clean | clean | sign-off routing, drc, lvs |
| RTL equivalence | every register shown equal | 7 of 7 items; 86 of 24,326 compare points by 20,000 random cycles | 7 of 7; 83 of 24,284 | sign-off rtl |
| Clock-domain crossings | every crossing of a listed scheme | 8 of 8 items | 8 of 8 | sign-off crossings |
| Antenna, strict deck | ratio at most 220 | no gate marked (stepping A) | no gate marked | project strict deck; runs/antenna_strict.rst section 5 |
| Stepping B, layers below Metal1 | unchanged | XOR empty on 10 layers | the same | make stepping-b-xor |

## Status

Release 1.2 is commit cfa2fb8. It mends four faults of release 1.1's RTL,
shared by both steppings, and lays the design out again from the sources:

- After a reset of the sample domain alone the stream could restart one
  clk_sample edge off its timing. After a clear, the output FIFO takes no
  word until one that the sequencer marks: the first word after a core
  reset, whatever its slot, and from then on the words of slots at that
  word's cadence count (24f4e11, b596789, ac1c556). A transmission that
  begins in an odd write slot after a flush that left the first one empty
  so keeps its first sample and its restarts.
- A DFT that TWIDDLE writes held past the end of its period ran on into the
  next one, and the next symbols could go out wrong. The scheduler now
  aborts it at the period end, and its symbol is sent as zeros (4b0bd75,
  626387d).

The top-level bench holds the new trials as later sections of reset_sample,
twiddle_pause and strobe_flush, for both steppings, so stepping A has 11
runs and stepping B 12. Each of these runs fails on the RTL that it was
written against (8024ec6, 5bb5b5d, 8cedf03) and passes on release 1.2
(runs/release_1_2.rst section 2). The mends were carried by the new
layout, so no ECO script or metal patch was written for them.

One `make -j2 signoff SIGNOFF_FLAGS=--record` from a fresh clone of
cfa2fb8 in /var/tmp/rel22/p/q/ulm, with build/ linked to the new, empty
folder /var/cache/ulmod-rel22, built both revisions from the sources in 2
hours 26 minutes (stepping A's GDS after 1 hour 10) and exited with status
0 (runs/release_1_2.rst section 3.5):

- ulmod (stepping A): SIGNOFF PASS, 29 checks passed; setup +0.0716 ns,
  hold +0.0384 ns, workload power 67.41 mW, static drop 0.978 mV (0.082%).
- ulmod_b (stepping B): SIGNOFF PASS, 29 checks passed; no cell added,
  removed, resized or moved, 47 nets rerouted; workload power 67.32 mW on
  its own workload run.
- The project's checks on stepping A's layout passed (four-state reset
  simulation, scan shift through all 16 chains, clock insertion and skew,
  spare cells, TopMetal2), and the GDS XOR below Metal1 found 0 differences
  on 10 layers. signoff/pending is empty.

Within the run of c1d7c01, which ran the two sign-offs side by side on 7
cores, stepping A's rtl check failed and the same check passed alone. The
cause: the check matches the registers that synthesis removed or merged in
a search with a fixed 30-minute budget, and its solver runs waited for
cores that the run's other checks held, so the search ran out and the
check reported registers as different. make signoff now runs the two
sign-offs one after the other with every core (cfa2fb8); in the release
run the searches ended 15 and 18 minutes after the RTL was read
(runs/release_1_2.rst section 3.6). CI passed on cfa2fb8 (810 s).

Still open: the rtl check's search keeps about 12 minutes of its 30 as
margin on this machine; the global-route repair can string buffers in
series on a setup path; design review C35, C37 and C38; mutant survivors
17, 93 and 95, listed as misses in the verification plan; global route's
.odb differs in its bytes between runs with the same figures.

### Release 1.1

Release 1.1 takes the workload power from 93.52 to 67.73 mW, under the
goal of 70.0 mW, with every other target of the specification held. One
`make -j2 signoff JOBS=8 SIGNOFF_FLAGS=--record` from a fresh clone of
8024ec6 in /var/tmp/rel16/p/q/ulm11 (four folders deep, against the
working checkout's two), with build/ linked to the new, empty cache folder
/var/cache/ulmod-rel16, rebuilt both revisions from the sources in 3 hours
15 minutes, and gave:

- ulmod (stepping A): SIGNOFF PASS, 29 checks passed; `--release` SIGNOFF
  PASS, 30 passed (record 16 of 16). Workload power 67.732 mW on
  test=workload.
- ulmod_b (stepping B): SIGNOFF PASS, 29 checks passed; `--release`
  SIGNOFF PASS, 30 passed (record 16 of 16). Workload power 67.643 mW on its own workload run,
  test=stepping_b_workload, and the power goal passes; no cell added,
  removed, resized or moved.
- Both: setup +0.012 ns (slow), hold +0.043 ns (fast), static drop 0.925 mV
  (0.077%).
- The project's checks on stepping A's layout passed: four-state reset
  simulation, scan shift through all 16 chains, clock insertion and skew at
  both corners (clk_core 2.630 ns and 0.521 ns slow, 1.093 and 0.194 ns
  fast), spare cells (3.26%, 52.7 um) and TopMetal2. The GDS XOR below
  Metal1 found 0 differences on 10 layers, and the strict antenna deck
  marked no gate. `make views` wrote every view of both revisions from the
  same build, and CI passed on 8024ec6 (660 s).

The block's limits name no workload run, so sign-off takes the run of each
bench whose name holds workload; stepping B's power, drop and power goal
are signed off from its own bench. signoff/pending is empty. The lock
check is not applicable in the release folder, which has no lock beside
it; in the working checkout `signoff lock` passes. Stepping B's first
stage follows the content of stepping A's final database and DEF (C39).

Closed in release 1.1: the workload power goal on both steppings, release
1.0's open antenna item (the strict deck marks no gate) and C39. Still
open:

- design review C35 (fork pads overshoot up to about 0.1 ns), C37 (nets
  that stepping B's route frees are not timed before sign-off) and C38
  (the arrival window is printed, not enforced, and leaves out the SRAM
  clock pins);
- mutant survivors 17, 93 and 95, listed as misses in the verification
  plan;
- global route's .odb differs in its bytes between runs with the same
  figures (not traced; every later stage's database is byte-identical).

The power comes from the clock. Synthesis gives every set of at least 4
registers with one load enable its own clock gate (156 gates on 4,900
registers, with scan_en as each gate's test enable), the tree stage copies
the gates to at most 8 registers each and builds them into the clock tree,
the tree builder's trees are of sg13g2_buf_8, and the register arrivals
are held in a window (82c627e, 22a581a, fd45170, 2fa8de4). The routed-layout
ECO pads clock leaves that the extraction shows early, delays capture
clocks that come before their launch on the worst paths, repairs setup by
sizing only and runs up to three rounds (650570b to 2cf873d; four since
c1d7c01). The RTL and
the testbench are unchanged, and the project's copy of the lock equals it.
By kind, the flip-flops fell from 35.61 to 20.51 mW, the clock tree from
29.69 to 15.12 mW, the combinational cells from 14.56 to 13.69 mW, and the
1,938 clock gates take 4.77 mW; the SRAMs stay at 13.63 mW. By unit, and
with the tree above the leaves as a row of its own, see
doc/integration.rst section 5.2.

Stepping B's ECO route frees any held signal net that a router marker
names, in up to four rounds of 16 router iterations (cba88e2, 83bca4f),
and leaves a marker against a held clock net to the finish stage, which
fails on any router marker of the joined wiring on a net that the ECO
routed (bd34f10, 6506ac6). On release 1.1 it took five spare groups 35 to
70 um from the changed logic and routed 44 nets in two rounds.

Release 1.0, the earlier release, is commit fb63a46. One `make signoff`
from a fresh clone of it, in a folder of another name and depth than the working checkout and with
build/ linked to a new, empty cache folder, rebuilt both revisions from the
sources in 3 hours 20 minutes (runs/release_1_0.rst). It gave SIGNOFF PASS
for ulmod (29 checks passed, with lock, frozen, levels, faults and record
not applicable) and for ulmod_b (29 passed, frozen, goals with no cell changed,
and rtl among them). The project's own checks passed on stepping A's layout
(four-state reset simulation, scan shift through all 16 chains, clock
insertion and skew at both corners, spare cells and TopMetal2), and the GDS
XOR below Metal1 was empty on 10 layers. `signoff run --release` gave
SIGNOFF PASS for both, with 30 checks passed each, and `make views` wrote
every hand-off view of both revisions from the same build. The
lock check is not applicable in a folder with no lock files beside it. In
the working checkout, whose limit files are those of fb63a46, it passed
for both configurations. signoff/pending was empty at release 1.0.

Release 1.0 fixes two faults that a run of 1d47128 from a fresh clone showed:

- The mapped netlist followed inert changes to the caller's environment
  (LANG, the make command line), so that one commit synthesized 73,717 or
  73,743 cells. The folder was not the cause, and C16's fix had not
  removed it. The mapping now runs in a fixed environment from a folder of
  its own (fb63a46). Three clones of different name and depth, one of them
  CI's own command with an empty HOME, built byte-identical netlists
  (b0d247d1) and placed databases (67fe7ce7) (runs/determinism.rst).
- The placement had no routing margin, since the mapper's and txout's
  fences filled to their targets, and the placer ran away once a fence finished.
  Only the IFFT is fenced now (164d876). Both netlists place with no
  trial-route overflow, also with 0.10 more capacity held back on every
  layer, and global route ends with no overflow on its first pass. Its
  repairs stop at -0.25 ns, set from its correlation with sign-off
  (c98670c), and the stage took 19 minutes instead of 63
  (runs/routing_margin.rst).

Release 1.0 left open the strict antenna deck's six gate shapes inside
u_twiddle at ratios of 223.6 to 234.9, over the 220 that may stand (the
kit's deck, which sign-off uses, passes). They belong to its A_ADDR[0],
[1] and [6], whose long Metal4 and Metal2 runs met their diode and driver
only on a higher metal; 308a136 buffers each such pin beside its macro,
and the strict deck marks no gate in release 1.1's GDS.

Stepping B is built from stepping A's routed database by a metal-only ECO.
In release 1.0 it rewired five spare groups, 11 to 79 um from the logic
that they change, and routed only the 34 touched nets.

The back end's findings are in sections 4 and 7 of the design review,
those of the power review in sections 5 and 6, and every run in
[runs/runs.rst](runs/runs.rst).

## RTL freeze

The RTL was frozen at commit a77a311, and the outline was fixed from its
synthesis (runs/freeze.rst). Later changes each came from a report: the
reset tree (recovery misses), the register bits that hold constants or
are never read (the RTL equivalence check), and the reset stages cleared by
the synchronizer output (the crossings check, 1451fb6 and ddfe734).

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off: only its SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang front end,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
kit in `$PDK_ROOT`.

## Use

The test command, which CI (`.ci/run`) calls, is

    make -j3 --output-sync=target ci

It lints the RTL, runs the unit benches, `signoff run signoff/ulmod.toml
--only lock,design,bench,mutants,coverage`, the flow through placement,
`signoff run --early` on the placed database, the floorplan and scan check,
and the project scripts' own tests. The back end is not part of CI, and
neither is the placement report with its trial global route (`make place`
writes it). The flow and the checks that need no layout run side by side.
From a fresh clone with an empty HOME on this machine, CI took 17 minutes
at 78892e4 (1,011 s, beside a sign-off flow's placement), 22 minutes at
9319226 (1,331 s, beside a sign-off run of 8 jobs), 20 minutes at
69a2373 (1,218 s, beside the release run's clock tree and global route),
19 minutes at 1041cdc (1,157 s, beside sign-off runs), 11 minutes at
8024ec6 (660 s, beside release 1.1's synthesis and placement), 29 minutes
at 9a47b5c (beside a release run's synthesis and placement) and 24 minutes
at c1d7c01 (1,437 s, beside release 1.2's synthesis and placement and an
ECO trial of 4 threads) and 14 minutes at cfa2fb8 (810 s, beside release
1.2's placement and routing), against its aim of 20 minutes.

`make signoff` builds both revisions from the sources and judges them. For
stepping A it runs the flow to GDS (synthesis, floorplan, placement with
spare cells and scan, clock trees, global and detailed route, the routed-
layout ECO, fill, final views), `signoff run signoff/ulmod.toml`, and the
project's own checks on the same layout (four-state reset simulation, scan
shift through every chain, clock insertion and skew, spare cells,
TopMetal2). For stepping B it applies the patches in eco/ to a copy of the
sources, makes the metal change on stepping A's routed database (flow/eco_b.tcl,
routing only the touched nets with every other wire held, and the held
signal nets that a router marker names in up to four rounds), synthesizes the
patched RTL, runs `signoff run signoff/ulmod_b.toml`, and XORs the two GDS
files on every layer below Metal1. Stepping B is rebuilt when the
content of stepping A's final database or DEF changes. Every step runs even when an earlier one
fails, and the target fails if any does. The two sign-offs run one after
the other, each with every core of the machine (`SIGNOFF_JOBS`, by default
`nproc`): the rtl check matches the registers that synthesis removed or
merged in a search with a fixed time budget, which counts the waits of its
solver runs for a core that the other checks of the run hold. Stepping B
is built beside stepping A's sign-off, since it uses none of the sign-off's
cores, and the project's checks run while it is built. In release 1.2's run (cfa2fb8, 15 cores) synthesis to stepping A's GDS
took 1 hour 10 minutes, stepping A's sign-off 38 minutes with stepping B
built beside it, and stepping B's sign-off and the XOR 37 minutes. On the
earlier machine, in the release run of release 1.1,
synthesis to stepping A's GDS took 1 hour 52 minutes with the back end on
12 threads, stepping A's sign-off 41 minutes and stepping B's build 21
minutes (beside it), and stepping B's sign-off 41 minutes, 3 hours 15
minutes in all. In the release run of fb63a46 the same steps took 1 hour
54, 44, 21 and 40 minutes. Synthesis
maps under `env -i` with yosys taken from /usr/local/bin, /usr/bin or /bin.

`make views` writes the hand-off views of both revisions into build/views:
GDS, LEF abstract, Liberty models at the slow and fast corners (one corner a
session, from constraints without drivers), netlists with and without supply
pins, SPEF at both corners and the SDC of each mode. `make final` stops at
stepping A's GDS, `make stepping-b` at stepping B's, `make correlation`
tables sign-off's worst endpoints against the flow's stages, and `make
feed-points` writes the IR-drop feed points of signoff/ulmod.power.toml
again from the grid. Other targets: `make bench`, `make mutants`, `make
coverage`, `make units`, `make cases` (regenerates tests/cases from the model
for both steppings), `make stepping-b-probe` (the clock-gate enables of
stepping B's empty symbols), `make place`.

`make power-estimate POWER_ODB=...` simulates the whole workload test on a
database's netlist and gives its power by kind and unit with estimated
parasitics (build/checks/power). On release 1.0's final and clock-tree
databases it read 94.58 and 92.15 mW against sign-off's 93.52 mW. On a
netlist with the register gates its bench build stops in Verilator (an
internal fault while it builds the SAIF trace), so it is not yet of use
on the current design. `make power-tree-estimate POWER_ODB=...
POWER_SIGNOFF=build/signoff/ulmod` reads such a database with the pin
activity of an earlier sign-off run instead (build/checks/power_tree). On
the layout of 9ccf338 it read 69.25 mW at the tree stage and 69.49 mW on
the final database, against sign-off's 70.81 mW, and on release 1.1's
layout 66.18 and 66.43 mW against 67.73 mW.

`build/` is where every result goes. Make it a link to a cache folder if the
results must survive a new checkout.
