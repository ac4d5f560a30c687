=====================
Athlone-ULMOD runs
=====================

Each physical run is listed in the following table, with slow-corner setup,
hold (worst of both corners) and the global-route overflow. A record of each
run that decided something is in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Std-cell area (mm2)
     - Record
   * - place_trial
     - c0ae4de
     - placement
     - +0.180
     - 0
     - -0.443 (ideal clocks, not repaired)
     - 1,352
     - not run
     - 0.929 synthesized
     - place_trial.rst, lanes.rst
   * - signoff_unrouted
     - 8f88f1b
     - placement (sign-off of sources and synthesis)
     - not timed
     - not timed
     - not timed
     - 1,352
     - not run
     - 0.928 synthesized
     - signoff_unrouted.rst
   * - place_ci
     - ffb006a
     - placement (CI, clean checkout)
     - +0.442
     - 0
     - -0.429 (ideal clocks, not repaired)
     - 102
     - not run
     - 1.099 placed
     - place_ci.rst
   * - cts_ci
     - a26b2fe
     - clock tree (global route not finished)
     - +0.123
     - 0
     - +0.091 slow, +0.092 fast
     - not finished
     - not run
     - 1.151 placed
     - cts_ci.rst
   * - backend_first
     - b803705 to dc3159e
     - GDS and whole sign-off
     - -1.364 (sign-off)
     - -21.18 (sign-off)
     - met in func; -0.822 in shift (sign-off)
     - 0
     - 5 rules broken (router patches)
     - 1.214 placed
     - backend.rst, signoff_routed.rst
   * - backend_second
     - e67a89f
     - GDS and whole sign-off, no ECO taken
     - -1.364 (sign-off)
     - -21.18 (sign-off)
     - met in func; -0.374 in shift (sign-off)
     - 0
     - clean
     - 1.214 placed
     - backend.rst, signoff_routed.rst
   * - parasitics_dev
     - 4b1b9a3 to d21f40c
     - detailed route and ECO from the placement of e67a89f, the flow's parasitics set as sign-off's
     - +0.156 at global route; -0.683 routed and -0.144 after the ECO (flow extraction, some clock nets on estimates)
     - -1.353 routed
     - +0.064 slow, -0.013 fast routed
     - 0
     - 0 after the ECO
     - 1.234 placed
     - timing_correlation.rst; decided the ECO's design rules (d21f40c)
   * - closed
     - 6139f68 (make signoff from a clean checkout)
     - GDS, whole sign-off of both revisions, project checks
     - +0.218 (sign-off)
     - 0 (sign-off)
     - +0.063 fast (sign-off)
     - 0
     - clean
     - 1.243 placed
     - signoff_closed.rst, setup_paths.rst, rtl_equivalence.rst, antenna_strict.rst
   * - reset_antenna
     - dfdaf09 (make signoff from a clean checkout, still running when recorded)
     - global route; crossings alone on the tree database
     - -0.569 after the tree (flow)
     - -13.2 after the tree (flow)
     - +0.083 fast after the tree (flow)
     - 180 (first whole route; 118 in the placement report)
     - not run
     - 1.196 placed
     - flow_dfdaf09.rst
   * - place_fences
     - ddfe734's grid database, five trials
     - placement report
     - -13.36 to +0.351 (flow)
     - see record
     - not repaired
     - 0 to 30,597 (trial route)
     - not run
     - 1.181 placed (chosen trial)
     - flow_830ccd6.rst section 2; decided the IFFT fence (830ccd6)
   * - fence_clean
     - 830ccd6 (make signoff from a clean checkout)
     - GDS and whole sign-off of stepping A
     - +0.153 (sign-off)
     - 0 (sign-off)
     - +0.023 fast (sign-off)
     - 0
     - clean; one slew miss (electrical)
     - 1.251 routed
     - flow_830ccd6.rst; decided the ECO's slew sizing (e3d2404)
   * - signed_off
     - e3d2404 (stages to detailed route from fence_clean)
     - GDS, whole sign-off of both revisions, project checks, strict antenna deck
     - +0.153 (sign-off)
     - 0 (sign-off)
     - +0.023 fast (sign-off)
     - 0
     - clean
     - 1.251 routed
     - signoff_e3d2404.rst, antenna_strict.rst
   * - clean_release
     - c9f3a36 (make signoff from a clean checkout)
     - GDS and whole sign-off of both revisions, project checks, GDS XOR, --release of both
     - +0.153 (sign-off)
     - 0 (sign-off)
     - +0.023 fast (sign-off)
     - 0
     - clean
     - 1.251 routed
     - signoff_c9f3a36.rst; both GDS identical to signed_off; found the checkout-folder dependence of synthesis (9319226)
   * - place_b0d247d1
     - 1d47128 on the 73,743-cell netlist b0d247d1
     - placement report
     - -0.027 (flow)
     - -0.478 (flow)
     - -0.444 slow (ideal clocks, not repaired)
     - 5,341 on 4,583 edges (trial route)
     - not run
     - 1.209 placed
     - determinism.rst, routing_margin.rst; decided the fixed synthesis environment (fb63a46) and the IFFT fence alone (164d876)
   * - place_ifft_fence
     - 164d876 on both netlists, and four other placements
     - placement report
     - +0.076 and +0.043 (flow)
     - 0
     - -0.427 and -0.441 slow (ideal clocks, not repaired)
     - 0, also with 0.10 more held back (trial route)
     - not run
     - 1.172 placed
     - routing_margin.rst
   * - release_1_0
     - fb63a46 (make signoff from a fresh clone in another folder)
     - GDS and whole sign-off of both revisions, project checks, GDS XOR, --release of both, strict antenna deck
     - +0.187 (sign-off)
     - 0 (sign-off)
     - +0.044 fast (sign-off)
     - 0, on the first pass
     - clean
     - 1.245 routed
     - release_1_0.rst; release 1.0; strict antenna deck not met (six gate shapes in u_twiddle)
   * - gates_9ccf338
     - 9ccf338 (make signoff from a fresh clone in another folder; 6d89969 for stepping B)
     - GDS of both revisions, sign-off of stepping A (failed), power on a copy with 3 clock pins connected, strict antenna deck
     - +0.104 (flow)
     - 0 (flow)
     - +0.062 fast (flow)
     - 0, after 6 extra iterations
     - clean (sign-off drc)
     - 1.202 routed
     - power_1_1.rst; 70.81 mW; 3 gate copies left unclocked by the tree builder, 109 clock pins over 150 ps
   * - cts_53fea61
     - 53fea61, and a trial of gate copies driving leaf buffers, from the placement of 9ccf338
     - clock tree
     - +0.141 and +0.263 (flow)
     - 0
     - +0.088 and +0.085 fast (flow)
     - not run
     - not run
     - not measured
     - power_1_1.rst section 6; clk_core skew 0.83 and 0.81 ns (estimates), not routed
   * - tree_9ccf338
     - 22a581a to 2fa8de4, tree stage only, from the placement of 9ccf338
     - clock tree
     - +0.245 (flow)
     - 0
     - +0.084 fast (flow)
     - not run
     - not run
     - not measured
     - power_1_1.rst section 7; tree estimate 66.01 mW against 69.25 with sg13g2_buf_8 trees
   * - gates_2cf873d
     - fd45170 (make signoff from a fresh clone in another folder), advanced to 2fa8de4 before the tree and to 2cf873d before the ECO
     - GDS and sign-off of stepping A (SIGNOFF PASS, 30 checks, with stepping A's pending rows removed), project checks, strict antenna deck; stepping B not finished
     - +0.012 (sign-off)
     - 0 (sign-off)
     - +0.043 fast (sign-off)
     - 0
     - 0 router violations
     - 1.196 final
     - power_1_1.rst section 8; 67.73 mW; clk_core skew 0.521 ns (project clock check)
   * - release_1_1_advanced
     - b8331cd (make signoff from a fresh clone in another folder), advanced to 6506ac6 and a9229ba before stepping B was built and to 1041cdc before its sign-off (stepping B's flow, stepping-b-power and signoff/pending only)
     - GDS and sign-off of both revisions (stepping A SIGNOFF PASS, 29 checks; stepping B SIGNOFF OPEN, 26 checks, with power, ir and goals open as the locked limits name a run that its bench does not have), project checks, strict antenna deck, GDS XOR, --release
     - +0.012 (sign-off)
     - 0 (sign-off)
     - +0.043 fast (sign-off)
     - 0
     - clean (sign-off drc)
     - 1.196 final
     - power_1_1.rst section 10; 67.73 mW (stepping B 67.64, make stepping-b-power); every stage database compared byte for byte that of gates_2cf873d, but for global route's .odb (same figures, bytes differ)
   * - release_1_1
     - 8024ec6 (make signoff from a fresh clone in another folder, never advanced; the release commit)
     - GDS and sign-off of both revisions under the corrected limits (stepping A SIGNOFF PASS, 29 checks; stepping B SIGNOFF PASS, 29 checks), --release of both, project checks, strict antenna deck, GDS XOR, make views
     - +0.012 (sign-off)
     - 0 (sign-off)
     - +0.043 fast (sign-off)
     - 0
     - clean (sign-off drc)
     - 1.196 final
     - power_1_1.rst section 11; 67.73 mW, stepping B 67.64 mW on its own workload run; every stepping A database but global route's .odb (same figures, bytes differ as before), stepping A's GDS (KLayout diff), and stepping B's netlist, .odb and DEF equal those of release_1_1_advanced
   * - release_1_2_stopped
     - 5935419 (make signoff from a fresh clone, never advanced)
     - routed-layout ECO round 3, stopped on RSZ-0074; no sign-off
     - +0.002 after ECO round 2 (flow)
     - 0 (flow)
     - +0.047 fast (flow)
     - 0
     - 0 router violations
     - not read
     - release_1_2.rst section 3.1
   * - round2_5935419
     - 5935419, with ECO round 2's database copied by hand to the ECO output
     - GDS and sign-off of stepping A (not a release)
     - +0.002 (sign-off)
     - 0 (sign-off)
     - +0.034 fast, shift mode (sign-off)
     - 0
     - lvs and routing passed; drc not ended
     - not read
     - release_1_2.rst section 4; 67.29 mW
   * - release_1_2_stopped_cts
     - 9a47b5c (make signoff from a fresh clone, never advanced)
     - clock tree, stopped on EST-0104; no sign-off
     - +0.005 at placement (flow)
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - release_1_2.rst section 3.2
   * - release_1_2_32e65dd
     - 32e65dd (make signoff from a fresh clone, never advanced)
     - GDS and sign-off of both revisions; SIGNOFF FAIL (slack, clocks), stepping B's sign-off stopped before its end
     - -0.020 (sign-off)
     - -0.020 (sign-off)
     - +0.045 fast (sign-off)
     - 0
     - clean (sign-off drc)
     - 1.195 final
     - release_1_2.rst section 3.3; clock pin slew 173.85 ps (typical) against 150
   * - release_1_2
     - c1d7c01 (make signoff from a fresh clone, never advanced) for stepping A; e4675d2 for stepping B on that database
     - GDS and sign-off of stepping A (SIGNOFF FAIL: rtl, 28 checks passed; rtl alone afterwards 7 of 7); stepping B built from e4675d2 on that database, SIGNOFF PASS (29 checks), GDS XOR 0 differences
     - +0.072 (sign-off)
     - 0 (sign-off)
     - +0.038 fast, shift mode (sign-off)
     - 0
     - clean (sign-off drc)
     - 1.194 final
     - release_1_2.rst section 3.4; 67.41 mW; layout_c1d7c01.png
   * - release_1_2_cfa2fb8
     - cfa2fb8 (make signoff from a fresh clone with an empty build, never advanced)
     - GDS and sign-off of both steppings: SIGNOFF PASS for ulmod and ulmod_b (29 checks each), project checks passed, GDS XOR 0 differences on 10 layers
     - +0.072 (sign-off)
     - 0 (sign-off)
     - +0.038 fast, shift mode (sign-off)
     - 0
     - clean (sign-off drc)
     - 1.194 final
     - release_1_2.rst sections 3.5 and 3.6; 67.41 mW (B 67.32 mW); layout_cfa2fb8.png
