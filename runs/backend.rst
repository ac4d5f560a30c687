===================================
Back end from clock tree to GDS
===================================

1. Run
======

The routed layout was built by ``make final``, placement on 4 threads and
every back-end stage on 8, on the placement of ddb18e1's flow (79,049
cells, 65.16%, global-route estimate without overflow, recorded in
runs/place_congestion.rst). The clock-tree, global-route and detailed-route
stages are those of b803705, and the final views and GDS those of dc3159e.
The figures below come from each stage's own report in
``build/ulmod/reports``, with scan_en left free as in the flow.

The following table gives each stage's figures. The detailed-route
stage's timing is the placement estimate, not the routed parasitics: its
script extracted the layout but did not read the result back, which was
found only by sign-off (runs/signoff_routed.rst).

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - WNS slow (ns)
     - Hold slow / fast (ns)
     - clk_core insertion max, skew (ns)
     - Cells
     - Utilization
     - Run time
   * - 4_cts
     - placement
     - +0.170
     - +0.097 / +0.092
     - 2.686, 0.533
     - 81,509
     - 68.90%
     - 4 min 26 s
   * - 5_1_grt
     - global route
     - +0.120
     - +0.132 / +0.101
     - 2.427, 0.361
     - 81,796
     - 69.12%
     - 9 min 24 s
   * - 5_2_route
     - placement estimate
     - +0.183
     - +0.109 / +0.037
     - 2.606, 0.552
     - 81,819
     - 69.13%
     - 42 min 41 s
   * - sign-off of that layout
     - extracted, max and min RC
     - -1.364
     - met in func at every corner; -0.822 in shift
     - 2.542, 0.557 (project check)
     - 81,819
     - 69.13%
     - 31 min

The global route ended with no overflow on any layer and none listed. Use
was 52.3% on Metal2, 59.8% on Metal3, 14.4% on Metal4 and 31.8% on Metal5.
The largest clock-pin slew at the slow corner on the global route was
0.150 ns, and no clock net drove more than 8 loads. Detailed routing went
from 35,380 markers to none in six iterations, and one antenna round
cleared 19 nets with 23 diodes. Fill added 58,605 filler cells.

2. Findings on the way
======================

A first pass on the placement of ddb18e1 reached detailed routing and
showed the following, each fixed before the run above.

* Global route after the tree with 0.65, 0.50, 0.15 and 0.10 held back
  left 91 overflow in channel B; 0.50, 0.40, 0.10 and 0.10 left none
  (688f020).
* After antenna repair one write-data net into u_prec_buf2 came back
  0.48 pF long, with -0.79 ns at A_DIN[42] and 4.5 ns of slew. The repairs
  now run once more after the diodes (3efed96).
* Spare flops hung on the nearest ungated leaf after the tree. In the
  IFFT's part of the top row those leaves were up to 850 um away, and 23
  clock pins had over 150 ps of slew at the typical corner. The flops are
  now sinks of the tree (890f141).
* Detailed routing converged from 29,121 markers to none in five
  iterations, but the stage then stopped on its wire-length figure before
  it wrote the database. The figure is gone and the database is written
  first (890f141).

The run above needed four more fixes to the global-route stage, all in
how the router's congestion rule is set and read (209eec4, 3ef3913,
7a7d8f7, b803705). With the spare flops in the tree, the placement's
0.50 and 0.40 on Metal2 and Metal3 left 15 edges at the west corner of the
lower mouth over capacity after the diodes, so the route stages hold back
0.40 and 0.30.

3. ECO on the routed layout
===========================

Sign-off of the layout above found the timing and design-rule misses that
the stage's estimate had hidden. The ECO stage now extracts the written
database in a session of its own, reads the SPEF back for both corners,
repairs design rules, setup (0.15 ns of margin, for sign-off's 12% more
wire capacitance at the slow corner) and hold, and routes the touched nets
again. Read so, the layout had setup -0.654 ns at the slow corner and hold
+0.052 ns at the fast one. Repair inserted 39 buffers, resized 6 cells and
reached +0.165 ns, and with the unchanged cells locked only 99 nets were
routed again.

No ECO result has yet been taken. Each of four attempts stopped or was
rejected, as the following list gives, and each cause but the last is
fixed.

* Extraction in the session that then routed rewrote the router's patches
  (DRT-1010, non-orthogonal wires). Fixed in 1c0de42.
* With every cell free in legalization, 1,204 nets lost their wires, and
  the rerouted clk_core port net came out without connections. Fixed in
  70390f7.
* Holding every cell on a trunk net stopped repair on RSZ-3006. Fixed in
  2aff3d7.
* With the trunk buffers held and no trunk wire destroyed, the detailed
  router still rerouted the clk_core port net at the die edge, and it again
  came out of extraction without connections. The ECO stage now rejects
  such a result and passes its input on (e67a89f). The cause in the router
  is not found.

The layout that sign-off judged second (runs/signoff_routed.rst, section
3) is therefore the detailed route of section 1 without an ECO, written
before any extraction.

4. Not checked here
===================

Only one placement was taken to the end. The stricter antenna deck for the
SRAM edges was not run, so diodes at the macros' pins are not judged. The
run times are from a machine shared with a CI run and a sign-off run.
