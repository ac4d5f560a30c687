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

The targets of the specification are given with the figures of the layout
of e3d2404 (runs/signoff_e3d2404.rst), built by `make signoff` as that
record describes, unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 3.5 core cycles per output sample at most | 3.5 | sign-off bench, workload run |
| Core clock, slow corner setup | 9.30 ns | met, WNS +0.153 ns | sign-off slack |
| Hold, every mode and corner | no miss | met, worst +0.023 ns (fast) | sign-off slack |
| Recovery and removal | no miss | met | sign-off slack |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical |
| Global route | no overflow before detailed routing | 0 | flow 5_1_grt of 830ccd6 |
| Cells | about 33,000 | 73,717 synthesized, 87,729 placed (IFFT_LANES = 2) | sign-off size; runs/lanes.rst |
| Starting utilization | 53% | 52.86% at freeze, 71.27% routed | runs/freeze.rst, flow final |
| Outline | fixed at RTL freeze | 2313.60 x 1542.24 um, 3.568 mm2 | sign-off goals |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | 95.6% lines, 92.1% branches | sign-off coverage |
| Insertion delay, skew | 2.7 ns, 0.6 ns | clk_core 2.338 ns max, skew 0.402 ns with the SRAM clock pins; clk_sample 1.273 ns, 0.088 ns | project clock check, slow corner |
| Spare cells | 3% of cell area, 60 um reach | 3.35%, 51.3 um, every spare flop on a shared leaf | project spare check |
| Static IR drop | 3% per rail | 0.129% (1.55 mV) at 94.98 mW | sign-off ir |
| Routing, DRC and LVS | clean | clean | sign-off routing, drc, lvs |
| RTL equivalence | every register shown equal | 7 of 7 items | sign-off rtl |
| Clock-domain crossings | every crossing of a listed scheme | 8 of 8 items | sign-off crossings |
| Antenna, strict deck | ratio at most 220 | no gate marked | runs/antenna_strict.rst |
| Stepping B, layers below Metal1 | unchanged | XOR empty on 10 layers | make stepping-b-xor |

## Status

Both revisions are signed off. `make signoff` on the layout of e3d2404 gave
SIGNOFF PASS for ulmod, with 30 checks passed and the levels, faults,
frozen and record checks not applicable, and the project's own checks
passed on the same layout: four-state reset simulation, scan shift through
all 16 chains, clock insertion and skew at both corners, spare cells and
TopMetal2. The strict antenna deck marked no gate on its GDS. The flow's
final timing equals sign-off's on the ten worst setup and five worst hold
endpoints (runs/signoff_e3d2404.rst section 3). signoff/pending is empty.

The layout was made in two sittings, since the first sign-off found one
slew miss that the ECO could not size (finding C14): a clean clone of
830ccd6 built everything to the detailed route, and a clone of e3d2404
took those stages by their content hashes and rebuilt from the ECO on.
Stepping B was then built, signed off and compared by its own make targets
and sign-off command at 2572f2a, after two fixes to its ECO (C15). No stage
input differs, and the flow repeats at its pinned thread counts, so one
clean `make signoff` at the current commit is expected to build the same
layouts, but no such single run has been made yet.

Stepping B is built from stepping A's routed database by a metal-only ECO
that rewires five spare groups, 29 to 73 um from the logic that they
change, and routes only the 40 touched nets. Its sign-off with `--record`
passed 30 checks (frozen, goals with no cell changed, and rtl proving the
metal-changed netlist equal to the patched RTL among them) and failed only
on a pending row for its record that had become stale, since removed. The
GDS XOR below Metal1 is empty on 10 layers. `signoff run --release` gave
SIGNOFF PASS for both, with 31 checks passed each
(runs/signoff_e3d2404.rst section 6).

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
At 78892e4, CI took 17 minutes (1,011 s) from a fresh clone with an empty
HOME, on this machine while a sign-off flow ran its placement beside it,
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
B's sign-off. On this machine, at 830ccd6 and e3d2404, synthesis to
stepping A's GDS took 2 hours 28 minutes with the back end on 12 threads,
stepping A's sign-off 44 minutes, stepping B's build 17 minutes and its
sign-off 40 minutes.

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

`build/` is where every result goes. Make it a link to a cache folder if the
results must survive a new checkout.
