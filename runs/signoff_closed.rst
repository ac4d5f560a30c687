=================================
Sign-off of the layout of 6139f68
=================================

1. Run
======

The repository was cloned at 8919ac7 into a fresh folder, with build/
linked to a new, empty cache folder, and ``make signoff JOBS=10`` was run
in it. The back end was still being closed, so the clone was fast-forwarded
before each stage that a later commit changes: to the ECO fixes (dff9e76,
d21f40c) before the ECO stage started, and to 6139f68 before the final
stage. The make was stopped once in the ECO stage and started again at
5f682a1, and it took every earlier stage from the cache by its content
hash. No stage's inputs differ between 6139f68 and the commit that closes
this record, so the layout is the one that a clean make at 6139f68 builds.
The placement report, which make signoff of 8919ac7 did not yet build, was
made in the same folder before the back end ended.

The stages' own figures are given in the following table (slow-corner
setup and fast-corner hold, in ns; from the ECO on, the flow's extraction).

==============  =======  =======  ========  ======  ===========  ==========
Stage           Setup    Hold     Overflow  Cells   Utilization  Time (min)
==============  =======  =======  ========  ======  ===========  ==========
Clock tree      +0.298   +0.082   -         84,676  70.18%       5
Global route    -0.148   +0.090   0         85,238  70.67%       30
Detailed route  -0.646   -0.096   -         85,422  70.73%       59
ECO             +0.197   +0.021   -         85,487  70.78%       20
Final           +0.218   +0.063   -         85,487  70.78%       2
==============  =======  =======  ========  ======  ===========  ==========

The detailed route ended with no violation after two antenna rounds. Its
timing figures still read about 2,000 clock buffers and nets of the gated
trees without parasitics, since the tree builder had named them with an
escaped / that the SPEF reader drops (fixed in the final stage by 6139f68);
the ECO's repair read them the same way. The ECO repaired 114 setup and 53
hold endpoints with one resized cell, 2 buffers and 59 hold buffers, routed
123 nets again with the clock trunks laid afresh, and left no cut wire
(eco_cut_nets 0), so its result was taken.

2. Sign-off of stepping A
=========================

The tool's summary of the run in make signoff::

    FAIL  crossings    7 of 8 items passed, 112 s
            fail reset/rst_core_n: rst_core_n to u_rst_core.stage1_q: stage 2 of 3
            (u_rst_core.stage2_q) must feed one flip-flop of its own clock and nothing
            else, and feeds u_ifft.u_rst_stage.stage_q, u_mapper.u_rst_stage.stage_q,
            u_precoder.u_rst_stage.stage_q and 3 more
    FAIL  electrical   19 of 20 items passed, 131 s
            fail pending/*: nothing fails under the pending row ulmod:electrical: remove the row
    FAIL  slack        42 of 43 items passed, 136 s
            fail pending/*: nothing fails under the pending row ulmod:slack: remove the row
    PASS  clocks       16 of 16 items passed, 254 s
    PASS  routing      6 of 6 items passed, 600 s
    PASS  ir           2 of 2 items passed, 788 s
    PASS  rtl          7 of 7 items passed, 832 s
    PASS  lvs          11 of 11 items passed, 850 s
    PASS  drc          3 of 3 items passed, 1987 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       10 of 16 items passed, 0 s
    SIGNOFF FAIL ulmod (not signed off): 27 passed; failed: crossings, slack,
    electrical, record; not applicable: frozen, levels, faults

Setup, hold, recovery and removal pass in both modes at every corner, and
so do slew, capacitance and fanout; they failed only on the pending rows
written before the layout was judged. The record check compared the new
figures with those of the layout of e67a89f. The one real miss is the core
reset crossing: the reset tree's synchronizer feeds six unit stages, and
the reset scheme wants each synchronizer stage to feed one flip-flop. The
fix, to clear the unit stages from the synchronizer's output and keep the
two-stage entries, is an RTL change that has not been run through layout.

With the pending rows corrected (4a86baf: the crossing and the project's
own rows), a second whole run on the same layout wrote the record of
runs/signoff.csv::

    signoff run signoff/ulmod.toml -j 8 --record --out build/signoff/ulmod_record
    OPEN  crossings    7 of 8 items passed, 107 s
    PASS  drc          3 of 3 items passed, 2165 s
    SIGNOFF OPEN ulmod (not signed off): 29 passed; open: crossings;
    not applicable: frozen, levels, faults, record

The figures of the run are given in the following table.

=======================  ==========================  ===============
Figure                   Layout of 6139f68           Limit or target
=======================  ==========================  ===============
Setup, slow corner       +0.218 ns                   0
Hold, fast corner        +0.063 ns                   0
Clock skew (registers)   0.285 ns                    0.6 ns
Clock latency, mean      2.314 ns                    2.7 ns
Clock-pin slew, typical  121.5 ps                    150 ps
Static IR drop           0.137% (1.64 mV)            3%
Power, workload          96.92 mW                    -
Cells placed             85,487                      -
Standard-cell area       1.2425 mm2                  -
Wire length              4.66 m                      -
Router and DRC markers   0                           0
Synthesized cells        73,363                      99,000
Die                      2313.60 x 1542.24 um        goal 3.568 mm2
=======================  ==========================  ===============

3. Correlation with sign-off
============================

Sign-off's ten worst setup and five worst hold endpoints are given against
the flow's stages in the following table (make correlation; slack in ns;
placement with ideal clocks, the routed figures before the ECO).

=====  ======  ==========================================  =========  ============  ======  =====  ========
Check  Corner  Endpoint                                    Placement  Global route  Routed  Final  Sign-off
=====  ======  ==========================================  =========  ============  ======  =====  ========
setup  slow    u_sched/u_config.shadow_rs[12]$_DFFE_PP_/D  1.673      -0.063        -0.587  0.218  0.218
setup  slow    u_sched/u_config.shadow_rs[44]$_DFFE_PP_/D  1.652      -0.027        -0.555  0.232  0.232
setup  slow    u_sched/u_config.shadow_rs[13]$_DFFE_PP_/D  1.676      -0.005        -0.560  0.246  0.246
setup  slow    u_sched/u_config.shadow_rs[45]$_DFFE_PP_/D  1.640      -0.036        -0.533  0.254  0.254
setup  slow    u_sched/u_config.shadow_rs[49]$_DFFE_PP_/D  1.679      -0.013        -0.528  0.258  0.258
setup  slow    u_sched/u_config.shadow_rs[43]$_DFFE_PP_/D  1.695      0.040         -0.541  0.264  0.264
setup  slow    u_sched/u_config.shadow_rs[46]$_DFFE_PP_/D  1.666      -0.031        -0.520  0.267  0.267
setup  slow    u_sched/u_config.shadow_rs[84]$_DFFE_PP_/D  1.961      -0.146        -0.646  0.321  0.321
setup  slow    u_sched/u_config.shadow_rs[83]$_DFFE_PP_/D  1.967      -0.148        -0.627  0.341  0.341
setup  slow    u_sched/u_config.shadow_rs[90]$_DFFE_PP_/D  1.998      -0.091        -0.622  0.349  0.349
hold   fast    u_prec_buf2/u_sram/A_DIN[60]                -0.037     0.125         0.034   0.063  0.063
hold   fast    u_ifft_buf0.g_one.u_bank0/u_sram/A_DIN[62]  0.035      0.090         0.124   0.069  0.069
hold   fast    u_prec_buf2/u_sram/A_DIN[42]                -0.004     0.121         0.074   0.075  0.075
hold   fast    u_prec_buf2/u_sram/A_DIN[59]                -0.037     0.137         0.041   0.082  0.082
hold   fast    u_mapper/u_pass.rd_data_q[4]$_DFF_P_/SCD    0.196      0.161         0.206   0.082  0.082
=====  ======  ==========================================  =========  ============  ======  =====  ========

The flow's final extraction reads every one of these endpoints as sign-off
does, so the target of 50 ps is met with no difference. The routed column
is 0.8 ns short of the final one, since the ECO repaired those paths.

4. Project checks
=================

The project's own checks on the same layout, from make signoff (the spare
and TopMetal2 checks were run by hand after the clock check stopped the
make's list)::

    xprop_check: PASS, 32003 clk_core and 9144 clk_sample cycles (660 with fe_valid high) without an unknown output
    scan_shift_check: PASS, 16 chains shift (14 x 525, 1 x 515, 1 x 58 flops)
    clock_tree_check func slow: clk_core     7881 sinks  min 1.977  max 2.588  mean 2.288  skew 0.611 ns
    clock_tree_check func slow: clk_core skew 0.611 ns from u_ifft_buf0.g_one.u_bank0/u_sram/A_CLK to u_precoder/u_rst_stage.stage_q$_DFF_PN0_/CLK, over 0.6 ns
    clock_tree_check func slow: clk_sample     65 sinks  min 1.292  max 1.392  mean 1.315  skew 0.101 ns
    clock_tree_check: FAIL, 1 of 4 mode and corner sessions failed
    spare_check: PASS, 339 groups, 40597 um2 or 3.38% of 1201906 um2 (at least 3.0%), farthest site 50.7 um (at most 60.0 um), 339 of 339 spare flops on clk_core leaves and chains
    topmetal2_check: PASS, 0 shapes on TopMetal2 (134/*) in ulmod.gds, 0 TM2.bR spacing edge pairs

The clock check counts the SRAM clock pins, which the tree leads by up to
0.3 ns for their read paths; with u_ifft_buf0's pin at 1.977 ns the skew is
11 ps over its limit. Insertion is within 2.7 ns on both clocks. The strict
antenna deck is recorded in runs/antenna_strict.rst.

5. Stepping B
=============

Stepping B was built by the same make from the final database of stepping
A (flow/eco_b.tcl at fe8854e, which handles both pair-gate polarities and
the detector that synthesis merged into its neighbour's joining gate). The
stage's figures:

=====================================  ==========================================
Item                                   Stepping B of 6139f68
=====================================  ==========================================
Spare groups used                      5 (33, 63, 94, 32 for the detectors; 204
                                       for empty_gate), 57 to 136 um away
Groups left out as unreachable         217 of 339 (an output pin under another
                                       net's Metal2 or Via1/Via2)
Nets rerouted                          33, every other wire held
Cells added, removed, moved, resized   0, 0, 0, 0
Router markers in the held route       0; the checker's 42 Metal spacing markers
                                       on the whole layout are all on clock trunk
                                       nets under their double-spacing rule, which
                                       sign-off holds to the LEF's spacing
GDS XOR below Metal1                   0 differences on 10 layers
Flow's timing                          +0.218 ns setup, +0.063 ns hold
=====================================  ==========================================

The tool's summary of stepping B's sign-off::

    FAIL  crossings    7 of 8 items passed, 139 s
            fail reset/rst_core_n: (the same item as stepping A's)
    PASS  frozen       11 of 11 items passed, 717 s
    PASS  routing      6 of 6 items passed, 737 s
    PASS  rtl          7 of 7 items passed, 1140 s
    PASS  drc          3 of 3 items passed, 2190 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ulmod_b: run once with --record, and commit it
    SIGNOFF FAIL ulmod_b (not signed off): 29 passed; failed: crossings, record;
    not applicable: rebuilt, levels, faults

Setup (+0.218 ns), hold, electrical, routing, DRC, LVS, IR drop and the
frozen check pass, and the rtl check proves the metal-changed netlist equal
to the patched RTL; equiv compares it with a synthesis of that RTL and
passes. Stepping B shares stepping A's crossing miss, and its record has
not yet been written by a run with --record. Both stand in
signoff/pending. The release runs (signoff run --release) were not made.

