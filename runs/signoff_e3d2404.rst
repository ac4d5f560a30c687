=================================
Sign-off of the layout of e3d2404
=================================

1. Run
======

The repository was cloned at 830ccd6 into a fresh folder, with build/
linked to a new, empty cache folder, and ``make -j2 signoff JOBS=8
SIGNOFF_FLAGS=--record`` was run in it. Its sign-off failed on one slew
miss (runs/flow_830ccd6.rst section 5), and e3d2404 changed the ECO
script to repair it. make signoff was then run in a clone of e3d2404 whose
build folder held the first run's stages from synthesis to the detailed
route with their content hashes. No input of those stages differs between
830ccd6 and e3d2404, so make took them from the folder and rebuilt from the
ECO on. The layout is therefore the one that a clean make at e3d2404
builds, made in two sittings. Stepping B is covered in section 5.

The stages' own figures are given in the following table (slow-corner
setup and fast-corner hold, in ns; from the detailed route on, the flow's
extraction read back at each corner).

==============  =======  =======  ========  ======  ===========  ==========
Stage           Setup    Hold     Overflow  Cells   Utilization  Time (min)
==============  =======  =======  ========  ======  ===========  ==========
Placement       +0.351   -0.198   0         84,744  67.29%       14
Clock tree      +0.269   +0.088   -         87,381  71.02%       4
Global route    -0.240   +0.100   0         87,700  71.25%       51
Detailed route  +0.153   -0.005   -         87,722  71.26%       61
ECO             +0.153   +0.023   -         87,729  71.27%       23
Final           +0.153   +0.023   -         87,729  71.27%       2
==============  =======  =======  ========  ======  ===========  ==========

Placement hold is before hold repair, with ideal clocks. The detailed route
ended with no violation after two antenna rounds. The ECO resized one
buffer for slew (C14), added five hold buffers, and routed 12 nets again
with no violation and no cut net, so its result was taken.

2. Sign-off of stepping A
=========================

The tool's summary of the run in make signoff::

    PASS  crossings    8 of 8 items passed, 150 s
    PASS  electrical   19 of 19 items passed, 227 s
    PASS  slack        42 of 42 items passed, 235 s
    PASS  routing      6 of 6 items passed, 907 s
    PASS  lvs          11 of 11 items passed, 1253 s
    PASS  ir           2 of 2 items passed, 1310 s
    PASS  rtl          7 of 7 items passed, 1544 s
    PASS  drc          3 of 3 items passed, 2556 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ulmod: 30 passed; not applicable: frozen, levels, faults, record

The main figures of its report are given in the following table.

=========================  ======================  ======================
Figure                     Sign-off                Limit or target
=========================  ======================  ======================
setup slack, slow          +0.153 ns               0
setup slack, fast          +3.614 ns               0
hold slack, fast           +0.023 ns               0
hold slack, slow           +0.127 ns               0
clock latency, clk_core    2.092 ns mean, slow     2.7 ns
clock skew                 0.271 ns                0.6 ns
port skew                  0.130 ns                -
power, workload            94.98 mW                -
IR drop                    1.545 mV (0.129%)       3% per rail
cells                      73,717 synthesized,     about 33,000
                           87,729 placed
cell area                  1.251 mm2               -
die area                   3.568 mm2               fixed at RTL freeze
wire length                4.32 m                  -
DRC violations             0                       0
mutants killed             96.7%, 90% control      -
coverage                   95.6% lines,            90% each
                           92.1% branches
=========================  ======================  ======================

3. Correlation with sign-off
============================

``make correlation`` tables sign-off's ten worst setup and five worst hold
endpoints against the flow's stages. The flow's routed and final figures
equal sign-off's on every row, within a picosecond.

=====  ======  ================================================  =========  ============  ======  =====  ========
Check  Corner  Endpoint                                          Placement  Global route  Routed  Final  Sign-off
=====  ======  ================================================  =========  ============  ======  =====  ========
setup  slow    u_precoder/u_butterfly.b1_im_q[31]$_DFFE_PP_/D    0.595      -0.142        0.153   0.153  0.153
setup  slow    u_precoder/u_butterfly.early_b_q[31]$_DFFE_PP_/D  0.575      -0.169        0.173   0.173  0.173
setup  slow    u_precoder/u_butterfly.early_b_q[32]$_DFFE_PP_/D  0.680      -0.157        0.213   0.213  0.213
setup  slow    u_precoder/u_butterfly.b1_im_q[32]$_DFFE_PP_/D    0.698      -0.164        0.220   0.220  0.220
setup  slow    u_precoder/u_butterfly.b2_im_q[31]$_DFFE_PP_/D    0.598      -0.240        0.227   0.227  0.227
setup  slow    u_precoder/u_butterfly.b1_im_q[33]$_DFFE_PP_/D    0.681      -0.197        0.233   0.233  0.233
setup  slow    u_precoder/u_butterfly.b2_im_q[33]$_DFFE_PP_/D    0.689      -0.191        0.243   0.243  0.243
setup  slow    u_precoder/u_butterfly.b2_im_q[32]$_DFFE_PP_/D    0.719      -0.169        0.245   0.245  0.245
setup  slow    u_precoder/u_butterfly.early_b_q[33]$_DFFE_PP_/D  0.685      -0.182        0.248   0.248  0.248
setup  slow    u_precoder/u_butterfly.early_b_q[30]$_DFFE_PP_/D  0.736      -0.168        0.271   0.271  0.271
hold   fast    u_ifft_buf0.g_one.u_bank0/u_sram/A_DIN[27]        -0.008     0.119         0.037   0.023  0.023
hold   fast    u_prec_buf1/u_sram/A_ADDR[2]                      0.077      0.129         0.035   0.034  0.034
hold   fast    u_ifft_buf0.g_one.u_bank0/u_sram/A_DIN[12]        -0.104     0.141         0.038   0.035  0.035
hold   fast    u_ifft_buf0.g_one.u_bank0/u_sram/A_DIN[28]        -0.033     0.130         0.040   0.037  0.037
hold   fast    u_prec_buf1/u_sram/A_ADDR[1]                      0.093      0.111         0.047   0.046  0.046
=====  ======  ================================================  =========  ============  ======  =====  ========

Global route reads setup about 0.4 ns worse than the extracted layout, as
in earlier runs, so its repair margin of 0.30 ns was not reached there and
the routed layout met setup without repair. The worst setup paths are the
precoder butterfly's adder chains, which are logic.

4. Project checks
=================

make signoff ran the project's checks on the same layout, with sign-off's
parasitics. Each passed:

::

    xprop_check: PASS, 32003 clk_core and 9144 clk_sample cycles (660 with fe_valid high) without an unknown output
    clock_tree_check func slow: clk_core     7881 sinks  min 1.936  max 2.338  mean 2.073  skew 0.402 ns
    clock_tree_check func slow: clk_sample     65 sinks  min 1.185  max 1.273  mean 1.210  skew 0.088 ns
    scan_shift_check: PASS, 16 chains shift (14 x 525, 1 x 515, 1 x 58 flops)
    spare_check: PASS, 339 groups, 40601 um2 or 3.35% of 1210332 um2 (at least 3.0%), farthest site 51.3 um (at most 60.0 um), 339 of 339 spare flops on clk_core leaves and chains
    topmetal2_check: PASS, 0 shapes on TopMetal2 (134/*) in ulmod.gds, 0 TM2.bR spacing edge pairs
    clock_tree_check: PASS, insertion within 2.7 ns and skew within 0.6 ns, no set_max_transition -clock_path to judge clock slew by

The clock check judges its first corner only, so it was run once more with
``CLOCK_CORNERS=fast``: clk_core 0.846 to 1.039 ns (skew 0.193 ns) and
clk_sample 0.521 to 0.570 ns (skew 0.049 ns). The clock skew of 0.402 ns at
the slow corner counts the SRAM clock pins, which lead by up to 0.153 ns
(the flow's final figures); over registers alone the flow reads 0.271 ns.
The strict antenna deck marked no gate on the final GDS
(runs/antenna_strict.rst section 4).

5. Stepping B
=============

Stepping B was built from stepping A's final database in a clone of
2572f2a whose build folder held a copy of stepping A's stages
(``make stepping-b stepping-b-synth``), and then signed off with
``signoff run signoff/ulmod_b.toml --record`` and compared with
``make stepping-b-xor``. A first build of 830ccd6's stepping B had missed
setup by 0.147 ns into u_precoder/u_writer.over, through a spare group
379 um from its detector (finding C15). With covered groups allowed, the
ECO took the following groups, and the change touched 40 nets.

::

    eco_b: detector low_re at u_precoder/_39447_ (sg13g2_xnor2_1), 1 loads
    eco_b: spare group 92, 73.4 um away
    eco_b: detector low_im at u_precoder/_39446_ (sg13g2_xnor2_1), 1 loads
    eco_b: spare group 122, 41.6 um away
    eco_b: detector high_re at u_precoder/_39449_ (sg13g2_xnor2_1), 1 loads
    eco_b: spare group 123, 38.9 um away
    eco_b: detector high_im at u_precoder/_39448_ (sg13g2_xnor2_1), 1 loads
    eco_b: spare group 91, 38.9 um away
    eco_b: empty_gate at u_sched/u_desc.u_active/_2_/A2
    eco_b: spare group 125, 29.1 um away
    eco_b: 40 nets to route again

The sign-off run passed 30 checks, frozen (11 of 11), goals (7 of 7, no
cell added, removed, moved or resized), rtl (7 of 7, the ECO'd netlist
equal to the patched RTL) and equiv among them. Its record check failed
only because signoff/pending still held the row for the missing record:

::

    PASS  frozen       11 of 11 items passed, 346 s
    PASS  rtl          7 of 7 items passed, 1067 s
    PASS  drc          3 of 3 items passed, 2304 s
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row ulmod_b:record: remove the row
    SIGNOFF FAIL ulmod_b (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The row was removed (b2f2900), and the figures went into runs/signoff.csv.
Setup slack is +0.153 ns (the same precoder endpoint as stepping A), hold
+0.023 ns, and the path into u_writer.over has +1.160 ns. The workload's
power is 94.89 mW. The GDS XOR below Metal1 passed:

::

    10 layers compared, 0 differences
    gds_xor: PASS

The ECO's own detailed route of the touched nets ended with one Metal2
spacing violation in the router's count, between spare_92_low and
u_precoder/_14780_ at (730.8, 508.6). Sign-off's routing and drc checks
passed on the GDS. The marker was examined after the clean run of c9f3a36
(runs/signoff_c9f3a36.rst section 5).

6. Release runs
===============

Both configurations were run once more with the release bars, from a clone
of the commit that emptied signoff/pending (b2f2900, and 7757d1e for
stepping B), on the same layouts, each with its own output folder:

::

    signoff run signoff/ulmod.toml --release -j 6 --out build/signoff/release_a
    signoff run signoff/ulmod_b.toml --release -j 8 --out build/signoff/release_b

Stepping A gave the following lines, its record check comparing the
figures that the make signoff run had recorded.

::

    PASS  drc          3 of 3 items passed, 1259 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ulmod: 31 passed; not applicable: frozen, levels, faults

Stepping B gave the following lines.

::

    PASS  frozen       11 of 11 items passed, 329 s
    PASS  rtl          7 of 7 items passed, 1131 s
    PASS  drc          3 of 3 items passed, 1033 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ulmod_b: 31 passed; not applicable: rebuilt, levels, faults

Both revisions are therefore signed off, with nothing open.
