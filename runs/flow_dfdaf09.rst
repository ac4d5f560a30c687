=====================================================
Flow of dfdaf09: reset crossing, SRAM diodes and skew
=====================================================

1. Changes under test
=====================

The layout of 6139f68 left three items open (runs/signoff_closed.rst): the
reset crossing, clk_core skew with the SRAM clock pins, and the strict
antenna deck at the SRAM inputs. The following commits address them, and
the flow was run on them from a fresh clone with build/ linked to a new,
empty cache folder (``make -j2 signoff JOBS=8 SIGNOFF_FLAGS=--record``).

========  ==================================================================
Commit    Change
========  ==================================================================
1451fb6   The unit retiming stages are cleared and released by their
          domain's synchronizer output; the port reaches only the two
          synchronizer stages, and the reset crossings list two stages.
8eb95f5   An sg13g2_antennanp beside every SRAM signal input but the clock
          and beside every gate that an SRAM output drives, before the tree
          (2,276 diodes); SRAM clock lead 0.10 ns (was 0.30 ns).
130cce1   The tree stage gives the tree's escaped names a plain /.
07128ac   Global placement stops at an overflow of 0.12.
ddfe734   Each stage's output is also held low while the synchronizer output
          is; the back end runs on 12 threads.
a3cd2bf   The spare stage follows the stage's output gates to each unit's
          reset tree.
dfdaf09   The tree stage removes setup repair's buffer chains and repairs
          setup again by resizing and pin swaps.
========  ==================================================================

The flow was started several times while these commits landed, each time
from the first stage whose inputs had changed; the figures below are those
of dfdaf09.

2. Global placement
===================

On the netlist of 1451fb6 the placer's main area reached an overflow of
0.107 at iteration 940. Once the mapper's fence had finished, the main
area's overflow rose to 0.134, and its last 32 iterations spread the cells
from 3.81 to 5.69 m of wire, for a worst slack of -12.0 ns at the end of
global placement (the layout of 6139f68 had stopped on a divergence at the
same point). Three stopping points were tried on that netlist, each from the
same grid database on 4 threads.

=========  ==========  ==========  ==========================================
Overflow   WNS (ns)    TNS (ns)    Note
=========  ==========  ==========  ==========================================
0.10       -12.04      -2,126      the stock target, 5.69 m of wire
0.12       -0.73       -9.6        after both timing-driven passes, 3.73 m
0.15       -1.71       -70.4       misses the timing-driven pass at 15%
0.18       -1.21       -47.8       misses the timing-driven pass at 15%
=========  ==========  ==========  ==========================================

On the netlist of ddfe734 the stop at 0.12 gave -0.87 ns (TNS -30.8) at
3.82 m, and the placement report -0.824 ns.

3. Tree stage
=============

The setup repair after the tree strung one-load buffers in chains: 34
sg13g2_buf_1 in series (rebuffer31229 to rebuffer31262, 4.0 ns) lay on the
paths into the precoder butterfly's b1_im_q[15], b2_im_q[15] and
early_b_q[15], whose hold slack through the chain was 2.37 ns, so the
chain served no hold path. 298 such buffers in all left -1.829 ns. On the
same database, removing them gave -0.882 ns with the fast-corner hold slack
unchanged (+0.045 ns), and a repair by resizing and pin swaps only gave
-0.642 ns; dfdaf09 makes that the stage's repair.

====================  ===========  ===========
Figure                a3cd2bf      dfdaf09
====================  ===========  ===========
setup WNS (ns)        -1.829       -0.569
setup TNS (ns)        -42.9        -13.2
hold, fast (ns)       +0.075       +0.083
chain buffers         298 left     298 removed
clk_core insertion    2.649 ns     2.649 ns
clk_core skew         0.318 ns     0.318 ns
SRAM clock lead       0.001 to     0.001 to
                      0.187 ns     0.187 ns
cells                 88,663       88,365
utilization           72.14%       72.03%
====================  ===========  ===========

The worst paths after the tree are the precoder butterfly's adder chains,
about 55 cells and 9 ns of logic from u_imaginary_q to b2_im_q[32], with no
long wire. Skew and insertion are the flow's figures over registers at the
slow corner; the SRAM clock pins lead the mean register arrival by at most
0.187 ns, where the layout of 6139f68 had 0.346 ns.

4. Reset crossing
=================

Sign-off's crossings check was run alone (``signoff run --only
crossings``) on the tree stage's database of dfdaf09, with the spare
inverters' nets renamed as the final stage renames them, since the netlist
reader stops on a net that shares an instance's name. It passed 8 of 8
items: reset/rst_core_n and reset/rst_sample_n with two crossings each,
the FIFO pointers and words as before. This is a partial run on a database
before routing, not the sign-off of a layout.

5. Global route
===============

The placement report's trial route already showed the cause: 118 overflow
on 85 edges, against 3 on 3 edges for the placement of 6139f68, with the
placed utilization at 68.14% (66.60% on 6139f68). To tell the diodes from
the placement, the detail-placement stage was run again on the same
repaired database without the diode block, and the same report gave 120
overflow on 90 edges at 67.42%, so the diodes do not cause it. The
overflow edges lie in channel A's west half and at the top of the centre
opening (x 600 to 1,000 um, y 800 to 1,200 um: 53, 35, 26 and 4 of the 118
in four 200 um squares), where the scheduler's descriptors, the IFFT
buffers' data and the output unit's nets all pass between the channels.
The stop at an overflow of 0.12 (section 2) leaves the cells there packed
closer than the stock stop did on 6139f68.

The stage's first whole route ended over capacity (GRT-0116) after 233
extra iterations, with 180 overflow on 152 listed edges:

=======  =========  ========  ========  ==========
Layer    Resource   Demand    Usage     Overflow
=======  =========  ========  ========  ==========
Metal2   273,833    151,911   55.48%    3
Metal3   388,821    256,209   65.89%    70
Metal4   407,159    86,852    21.33%    20
Metal5   514,424    178,328   34.67%    87
Total    1,584,237  673,300   42.50%    180
=======  =========  ========  ========  ==========

runs/grt_congestion_dfdaf09.png is the stage's congestion map of that
route. The stage then routed again with congestion allowed, repaired design
rules (167 buffers, 45 resized) and was still routing the moved cells
incrementally, on one thread, 40 minutes later, when this record was
written. A detailed route from it is not a closure candidate: the next
step is a placement that keeps the trial route's overflow near that of
6139f68 without the late spreading of section 2 (C11 in the design
review).

6. Placement trials after the run
=================================

Two placements were made afterwards from the same grid database of ddfe734,
each through the spare, stitch, repair and detail-placement stages (with
the diodes) and the placement report, on 4 threads, to tell the stopping
point from the density target.

================================  ==========  ==========  =================
Global placement                  WNS at GP   WNS placed  Trial-route
                                  (ns)        (ns)        overflow (edges)
================================  ==========  ==========  =================
stop at 0.12, density 0.72 (run)  -0.87       -0.824      118 (85)
stop at 0.10, density 0.72        -0.56       +0.023      3,641 (3,461)
stop at 0.12, density 0.68        -1.40       -0.563      489 (419)
layout of 6139f68 (0.10, 0.72)    +0.55       +0.140      3 (3)
================================  ==========  ==========  =================

On this netlist the stock stop did not spread the cells late (it ended at
iteration 1,018 with 3.85 m of wire), and its timing was the best of the
three, but its trial route overflowed on 3,461 edges. A lower density
target at the 0.12 stop improved the placed slack to -0.563 ns but raised
the overflow to 489. The placement of 6139f68 ended on a divergence at an
overflow near 0.12 and kept 3 overflow, so neither the stopping point nor
the density target alone reproduces it, and its low overflow cannot be
taken as a property of the settings. The trials were not carried further; where the
routing demand through channel A and the centre opening comes from is the
next question for C11.

7. Not done in this run
=======================

No detailed route, ECO, GDS, sign-off run, project check or strict
antenna deck was made on this flow, and stepping B was not built from it.
The routed figures of the README remain those of 6139f68.
