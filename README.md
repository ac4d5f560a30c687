# Athlone-ULMOD

Athlone-ULMOD is the SC-FDMA uplink modulator of an LTE Cat-1 modem. It takes
modulated symbols and configuration packets on a 32-bit AXI4-Stream, runs the
transform precoder (a mixed-radix DFT of up to 1,200 points), generates the
Zadoff-Chu DMRS and SRS with hopping, maps the subcarriers, computes a
2,048-point IFFT, adds the cyclic prefix with the half-subcarrier rotation,
and sends a continuous 30.72 MHz I/Q stream to the transmit front end. It is
built flat in IHP SG13G2 at 107.52 MHz, with seven SRAM macros.

![routed layout](runs/final_layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and each unit has its own
chapter in doc/units/. The design review is
[doc/design_review.rst](doc/design_review.rst) and the test plan
[doc/verification.rst](doc/verification.rst).

## Status

The design is **not signed off**. The flow runs from the RTL to a routed
database and GDS, and the whole sign-off run on that layout gives SIGNOFF
FAIL with the open items listed in [signoff/pending](signoff/pending) and
recorded in [runs/signoff_routed.rst](runs/signoff_routed.rst). The back
end is recorded in [runs/backend.rst](runs/backend.rst), and every run in
[runs/runs.rst](runs/runs.rst).

## RTL freeze

The RTL is frozen at commit a77a311. Later RTL changes need a reason from a
report, a review or a failing test. The outline derived from the frozen
synthesis (927,795 um2 of standard cells at 53% of the core less the macro
footprints, 1.5:1) is a die of 2313.60 x 1542.24 um (3.568 mm2), with a core
of 2289.60 x 1519.56 um (runs/freeze.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 3.5 core cycles per output sample at most | 3.5 | `make bench` (bench run workload) |
| Core clock, slow corner setup | 9.30 ns | WNS -1.364 ns on the routed layout (62 endpoints); the ECO that repairs it is not yet taken | runs/signoff_routed.rst, runs/backend.rst |
| Hold, every mode and corner | no miss | met in func; -0.374 ns in shift (1 endpoint, from rst_sample_n) | runs/signoff_routed.rst |
| Global route | no overflow before detailed routing | 0 | runs/backend.rst |
| Cells | about 33,000 | 68,316 synthesized at freeze, 81,819 routed (IFFT_LANES = 2) | runs/lanes.rst, runs/backend.rst |
| Starting utilization | 53% | 52.86% at freeze, 69.13% routed | runs/freeze.rst, runs/backend.rst |
| Outline | 1.5:1 at 53% | 2313.60 x 1542.24 um die, 3.568 mm2 | runs/freeze.rst |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | `make mutants` |
| Coverage | 90% lines and branches | 94.7% lines, 90.4% branches | `make coverage` |
| Insertion delay, skew | 2.7 ns, 0.6 ns | clk_core 2.542 ns max, skew 0.557 ns; clk_sample 1.288 ns, 0.098 ns (slow, sign-off's parasitics) | runs/signoff_routed.rst |
| Spare cells | 3% of cell area, 60 um reach | 3.38%, 62.1 um; 83 of 331 flops on leaves of their own (first routed layout) | runs/signoff_routed.rst |
| Static IR drop | 3% per rail | VDD 5.85%, VSS 6.61% at 97.6 mW | runs/signoff_routed.rst |
| Routing, DRC and LVS | clean | routing and LVS clean; DRC clean (main and extra rules, density not checked) | runs/signoff_routed.rst |

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off: only its SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang front end,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
kit in `$PDK_ROOT`.

## Use

The test command, which CI (`.ci/run`) calls, is

    make ci

It lints the RTL, runs `signoff run signoff/ulmod.toml --only
lock,design,bench,mutants`, the flow through placement, `signoff run --early`
on the placed database, and the floorplan and scan check. The back end (clock
trees, global and detailed route, the routed-layout ECO, fill, final views and
GDS) is not part of CI, since it takes about 1 hour 20 minutes on 8 threads.

`make signoff` builds everything from the sources to the GDS, runs
`signoff run signoff/ulmod.toml` on it, and then the project's own checks
(four-state reset simulation, scan shift, clock insertion and skew, spare
cells, TopMetal2) on the same layout; it fails if either fails. `make final`
stops at the GDS, and `make feed-points` writes the IR-drop feed points of
signoff/ulmod.power.toml again from the grid. Other targets: `make bench`,
`make mutants`, `make coverage`, `make units` (unit benches against the
models), `make cases` (regenerates tests/cases from the model), `make place`.

`build/` is where every result goes. Make it a link to a cache folder if the
results must survive a new checkout.
