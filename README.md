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
of 6139f68 (runs/signoff_closed.rst, built by `make signoff` from a clean
checkout as described there) unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 3.5 core cycles per output sample at most | 3.5 | sign-off bench, workload run |
| Core clock, slow corner setup | 9.30 ns | met, WNS +0.218 ns | sign-off slack, layout of 6139f68 |
| Hold, every mode and corner | no miss | met, worst +0.063 ns (fast) | sign-off slack |
| Recovery and removal | no miss | met | sign-off slack |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical |
| Global route | no overflow before detailed routing | 0 | flow 5_1_grt |
| Cells | about 33,000 | 73,363 synthesized, 85,487 placed (IFFT_LANES = 2) | sign-off size; runs/lanes.rst |
| Starting utilization | 53% | 52.86% at freeze, 70.78% routed | runs/freeze.rst |
| Outline | fixed at RTL freeze | 2313.60 x 1542.24 um, 3.568 mm2 | sign-off goals |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | 95.6% lines, 92.1% branches | sign-off coverage |
| Insertion delay, skew | 2.7 ns, 0.6 ns | clk_core 2.588 ns max, skew 0.611 ns with the SRAM clock pins (0.285 ns over registers); clk_sample 1.392 ns, 0.101 ns | project clock check, slow corner |
| Spare cells | 3% of cell area, 60 um reach | 3.38%, 50.7 um, every spare flop on a shared leaf | project spare check |
| Static IR drop | 3% per rail | 0.137% (1.64 mV) at 96.9 mW | sign-off ir |
| Routing, DRC and LVS | clean | clean (density not checked by sign-off) | sign-off routing, drc, lvs |
| RTL equivalence | every register shown equal | 7 of 7 items | sign-off rtl |
| Clock-domain crossings | every crossing of a listed scheme | the core reset crossing fails on 6139f68; 8 of 8 on the tree database of dfdaf09 (crossings alone) | sign-off crossings |
| Antenna, strict deck | ratio at most 220 | 267.2 at an SRAM input, 10 gates over 220 | runs/antenna_strict.rst |
| Stepping B, layers below Metal1 | unchanged | XOR empty on 10 layers | make stepping-b-xor |

## Status

Neither revision is signed off. The figures above are those of the layout
of 6139f68, the last one built to GDS and judged. Its sign-off gave SIGNOFF
OPEN: every check passed but clock-domain crossings, where the core reset's
synchronizer fed six unit retiming stages where the reset scheme wants one.
The project's checks passed but the clock check, whose clk_core skew of
0.611 ns counted the led SRAM clock pins, and the strict antenna deck found
ten gates over 220 at SRAM inputs.

Each of the three has a fix on main, and none is yet judged on a routed
layout (runs/flow_dfdaf09.rst):

- Reset crossing (1451fb6, ddfe734): the unit stages are cleared and
  released by the synchronizer output, so the port reaches only the
  synchronizer. Sign-off's crossings check alone passes 8 of 8 on the tree
  stage's database of dfdaf09. Bench, mutants and coverage are unchanged,
  and CI passed on a3cd2bf and ddeb497.
- clk_core skew (8eb95f5): the SRAM clock lead is 0.10 ns. The tree stage
  of dfdaf09 reads 0.318 ns over registers, with the SRAM pins at most
  0.187 ns ahead of the mean register arrival.
- Antennas (8eb95f5): a diode beside every SRAM signal input but the clock
  and beside every gate an SRAM output drives (2,276). On dfdaf09 the
  placement report's trial route had 118 overflow, against 3 on 6139f68, and
  global routing ended its first route over capacity (section 5 of that
  record).

The tree stage of dfdaf09 misses setup by 0.569 ns on the precoder
butterfly's adder chains, after removing 298 chain buffers that setup
repair had strung (C12 of the design review). Open items are listed in
[signoff/pending](signoff/pending) with their figures and causes.

Stepping B is built from stepping A's routed database by a metal-only ECO
that rewires five spare groups and routes only the touched nets. On the
layout of 6139f68 the GDS XOR below Metal1 was empty, and its sign-off gave
SIGNOFF FAIL on the same reset crossing and on its record, which no run
with `--record` has written yet; its other 29 checks passed, the rtl check
among them proving the metal-changed netlist equal to the patched RTL. The
release runs (`signoff run --release`) were not made.

The back end's closure is recorded in
[runs/signoff_closed.rst](runs/signoff_closed.rst), its findings in section
4 of the design review, and every run in [runs/runs.rst](runs/runs.rst).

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

    make ci

It lints the RTL, runs the unit benches, `signoff run signoff/ulmod.toml
--only lock,design,bench,mutants,coverage`, the flow through placement,
`signoff run --early` on the placed database, the floorplan and scan check,
and the project scripts' own tests. The back end is not part of CI. CI
took 36 minutes on a loaded machine (ddeb497, 2,167 s), over its aim of 20.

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
B's sign-off. The whole target took about four hours on this machine at
6139f68, with the back end on 8 threads; it now runs on 12.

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
