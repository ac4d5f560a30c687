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
that one `make signoff` from a clean checkout of c9f3a36 built
(runs/signoff_c9f3a36.rst). It is identical, shape for shape, to the layout
of e3d2404 (runs/signoff_e3d2404.rst), whose record holds the correlation
tables, unless another run is named.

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

Both revisions are signed off. One `make signoff` from a clean checkout of
c9f3a36 (a fresh clone with build/ linked to a new, empty cache folder)
rebuilt both revisions from the sources in 4 hours 38 minutes. It gave
SIGNOFF PASS for ulmod (30 checks passed; levels, faults, frozen and record
not applicable) and for ulmod_b (30 checks passed, frozen, goals with no
cell changed, and rtl among them), the project's own checks passed on
stepping A's layout (four-state reset simulation, scan shift through all 16
chains, clock insertion and skew at both corners, spare cells and
TopMetal2), and the GDS XOR below Metal1 was empty on 10 layers. `signoff
run --release` then gave SIGNOFF PASS for both on the same build, with 31
checks passed each. Both GDS files are identical to those of e3d2404, on
which the strict antenna deck marked no gate. The flow's final timing
equals sign-off's on the ten worst setup and five worst hold endpoints
(runs/signoff_e3d2404.rst section 3). signoff/pending is empty.

Synthesis at c9f3a36 gave a netlist that depended on the folder that the
repository was cloned into: 73,717 cells in four folders (the signed-off
netlist) and 73,743 in two others. Yosys read the source locations with the
checkout's path in them, and the precoder's fine mapping differed. Since
9319226, synthesis cuts those locations to the path inside the
repository, and gives the same netlist byte for byte from both kinds of
folder, equal to the signed-off one except for those strings. CI at 9319226,
run in a folder of the second kind, wrote a placed database byte for byte
equal to that of the signed-off run. The stages from the clock tree on have not been run again
since that change (runs/signoff_c9f3a36.rst section 6).

Stepping B is built from stepping A's routed database by a metal-only ECO
that rewires five spare groups, 29 to 73 um from the logic that they
change, and routes only the 40 touched nets.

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
at 78892e4 (1,011 s, beside a sign-off flow's placement) and 22 minutes at
9319226 (1,331 s, beside a sign-off run of 8 jobs), against its aim of 20
minutes.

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
B's sign-off. On this machine, in the clean run of c9f3a36, synthesis to
stepping A's GDS took 3 hours 1 minute with the back end on 12 threads,
stepping A's sign-off 48 minutes, stepping B's build 20 minutes (beside
it) and its sign-off 49 minutes, 4 hours 38 minutes in all.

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
