# Athlone-ULMOD

Athlone-ULMOD is the SC-FDMA uplink modulator of an LTE Cat-1 modem. It takes
modulated symbols and configuration packets on a 32-bit AXI4-Stream, runs the
transform precoder (a mixed-radix DFT of up to 1,200 points), generates the
Zadoff-Chu DMRS and SRS with hopping, maps the subcarriers, computes a
2,048-point IFFT, adds the cyclic prefix with the half-subcarrier rotation,
and sends a continuous 30.72 MHz I/Q stream to the transmit front end. It is
built flat in IHP SG13G2 at 107.52 MHz, with seven SRAM macros, in two
revisions: stepping A, and stepping B, a metal-only change of stepping A.

![routed layout](runs/final_layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes for the
chip team in [doc/integration.rst](doc/integration.rst), and each unit has
its own chapter in doc/units/. The design review is
[doc/design_review.rst](doc/design_review.rst) and the test plan
[doc/verification.rst](doc/verification.rst).

## Targets and results

The targets of the specification are given with the figures of release
1.0, the layout that one `make signoff` from a fresh clone of fb63a46 built
(runs/release_1_0.rst), unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 3.5 core cycles per output sample at most | 3.5 | sign-off bench, workload run |
| Core clock, slow corner setup | 9.30 ns | met, WNS +0.187 ns | sign-off slack |
| Hold, every mode and corner | no miss | met, worst +0.044 ns (fast) | sign-off slack |
| Recovery and removal | no miss | met | sign-off slack |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical |
| Global route | no overflow before detailed routing | 0, on the router's first pass | flow 5_1_grt |
| Cells | about 33,000 | 73,743 synthesized, 87,075 placed (IFFT_LANES = 2) | sign-off size; runs/lanes.rst |
| Starting utilization | 53% | 52.86% at freeze, 70.91% routed | runs/freeze.rst, flow final |
| Outline | fixed at RTL freeze | 2313.60 x 1542.24 um, 3.568 mm2 | sign-off goals |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | 95.6% lines, 92.1% branches | sign-off coverage |
| Insertion delay, skew | 2.7 ns, 0.6 ns | clk_core 2.515 ns max, skew 0.398 ns with the SRAM clock pins; clk_sample 1.385 ns, 0.089 ns; on the layout of 2cf873d clk_core 2.630 ns, 0.521 ns and clk_sample 1.417 ns, 0.203 ns | project clock check, slow corner |
| Spare cells | 3% of cell area, 60 um reach | 3.33%, 51.1 um, every spare flop on a shared leaf | project spare check |
| Workload power | 70.0 mW at most (from release 1.1) | 93.52 mW in release 1.0; 67.73 mW on the layout of 2cf873d (stepping A signed off, stepping B not) | sign-off power; runs/power_1_1.rst section 8 |
| Static IR drop | 3% per rail | 0.113% (1.35 mV) at 93.52 mW | sign-off ir |
| Routing, DRC and LVS | clean | clean | sign-off routing, drc, lvs |
| RTL equivalence | every register shown equal | 7 of 7 items; 89 of 24,284 compare points by 20,000 random cycles | sign-off rtl |
| Clock-domain crossings | every crossing of a listed scheme | 8 of 8 items | sign-off crossings |
| Antenna, strict deck | ratio at most 220 | not met in release 1.0: six gate shapes in u_twiddle at 223.6 to 234.9; on the layout of 9ccf338 one gate at 200.7 and none in an SRAM | runs/release_1_0.rst section 6; runs/power_1_1.rst section 4 |
| Stepping B, layers below Metal1 | unchanged | XOR empty on 10 layers | make stepping-b-xor |

## Status

Release 1.1 (workload power at most 70.0 mW, every other target held) is
not reached: stepping A of 2cf873d is signed off at 67.73 mW, stepping B
of it is not. Synthesis gives every set of at least 4 registers with a load
enable its own clock gate (156 gates on 4,900 registers), and the tree
stage copies the gates, builds them into the clock tree on a branch of
their own, splits copies whose clock slew is over its estimate's limit,
builds the tree builder's trees of sg13g2_buf_8 and holds the register
arrival in a window (82c627e, 22a581a, fd45170, 2fa8de4). The routed-layout
ECO pads clock leaves that the extraction shows early, delays capture
clocks that come before their launch on the worst paths, repairs setup by
sizing only and runs up to three rounds (650570b to 2cf873d). The RTL and
the testbench are unchanged, and the project's copy of the lock equals it.

On the placement of 9ccf338 the tree stage's workload estimate
(`make power-tree-estimate`, the activity of a sign-off run) fell from
69.25 to 66.01 mW with the new tree; it reads 2.2% under sign-off
(runs/power_1_1.rst). One `make signoff` from a fresh clone of fd45170,
advanced to 2cf873d as the ECO's faults were fixed, read 66.18 mW at the
tree stage, clk_core at 2.610 ns at most with 0.451 ns of skew, and routed
with no violation; its ECO brought setup from -0.152 ns to -0.029 ns in two
rounds, to +0.012 ns with clk_core's skew at 0.496 ns. On that layout
sign-off's power check read 67.73 mW, and size, bench, placement, antenna,
grid, coverage, electrical, parasitics, corners, slack (42 of 42), macros,
clocks, exceptions, constrained, sdc, routing, lvs, structure, crossings
and equiv passed all their items except the stale pending rows of
9ccf338 that the clone carried, as did gatesim, ir (0.925 mV), rtl, drc,
mutants and goals. The project's checks passed on it once the clock check
read sign-off's SPEF with its divider (ec30026), and the strict antenna
deck marked no gate on its GDS. With the pending rows of stepping A
removed (c39a31b), sign-off of the same layout gave SIGNOFF PASS for ulmod,
30 checks passed, record 16 of 16. Stepping B of this layout and the
--release runs were not finished (runs/power_1_1.rst section 8).
signoff/pending lists what is open.

Release 1.0 is commit fb63a46. One `make signoff` from a fresh clone of it,
in a folder of another name and depth than the working checkout and with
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
for both configurations. signoff/pending is empty.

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
only on a higher metal; 308a136 buffers each such pin beside its macro.

Stepping B is built from stepping A's routed database by a metal-only ECO
that rewires five spare groups, 11 to 79 um from the logic that they
change, and routes only the 34 touched nets.

The back end's findings are in section 4 of the design review, and every
run in [runs/runs.rst](runs/runs.rst).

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
9319226 (1,331 s, beside a sign-off run of 8 jobs) and 20 minutes at
69a2373 (1,218 s, beside the release run's clock tree and global route),
against its aim of 20 minutes.

`make signoff` builds both revisions from the sources and judges them. For
stepping A it runs the flow to GDS (synthesis, floorplan, placement with
spare cells and scan, clock trees, global and detailed route, the routed-
layout ECO, fill, final views), `signoff run signoff/ulmod.toml`, and the
project's own checks on the same layout (four-state reset simulation, scan
shift through every chain, clock insertion and skew, spare cells,
TopMetal2). For stepping B it applies the patches in eco/ to a copy of the
sources, makes the metal change on stepping A's routed database (flow/eco_b.tcl,
routing only the touched nets with every other wire held), synthesizes the
patched RTL, runs `signoff run signoff/ulmod_b.toml`, and XORs the two GDS
files on every layer below Metal1. Every step runs even when an earlier one
fails, and the target fails if any does. Stepping B is built while
stepping A's sign-off runs, and the project's checks run beside stepping
B's sign-off. On this machine, in the release run of fb63a46, synthesis to
stepping A's GDS took 1 hour 54 minutes with the back end on 12 threads,
stepping A's sign-off 44 minutes, stepping B's build 21 minutes (beside
it) and its sign-off 40 minutes, 3 hours 20 minutes in all. Synthesis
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
the final database, against sign-off's 70.81 mW.

`build/` is where every result goes. Make it a link to a cache folder if the
results must survive a new checkout.
