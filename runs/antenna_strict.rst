===================================
Antenna ratios with the strict deck
===================================

1. Method
=========

The kit's antenna deck waives every gate whose net has a diode, and so
passes nets at the SRAM edges whose driver only a higher metal joins. Its
stricter copy, made with the edit that ``signoff help closing`` gives for
this kit, drops that waiver and counts a diode of more than 0.16 um2 only
where each ratio is evaluated. It was run on the GDS of the whole block:

    klayout -b -r strict.drc -rd input=ulmod.gds -rd topcell=ulmod \
      -rd report=ulmod.lyrdb -rd threads=2

The cumulative ratio limit of rule Ant.b is 200; a ratio up to 220 may
stand, and one over 220 is repaired.

2. Layout of e67a89f
====================

The run took 26 minutes on two threads and marked two gates, both inside
the SRAM footprints at their input pin edges. Neither is over 220, so none
was repaired.

========================  ==================  ============  =============
Gate                      Rule                Worst layer   Ratio
========================  ==================  ============  =============
(1194.9, 318.9 to 321.5)  Ant.b, Metal3 up    Metal3        213.3
(478.7, 629.0 to 631.6)   Ant.b, Metal4 up    Metal4        202.0
========================  ==================  ============  =============

The first lies in u_prec_buf1, reached by 163.8 of ratio on Metal3; the
second in u_prec_buf2, 138.3 on Metal4.

3. Layout of 6139f68
====================

The run on the final GDS took 19 minutes on two threads and marked 14
gates, 13 of them inside the SRAM footprints by their pin edges. Ten are
over 220, so they call for repair. The gates are
given in the following table, worst first.

================  ===========  ===========  =========  ==========
Gate (um)         Inside       Worst layer  Its ratio  Cumulative
================  ===========  ===========  =========  ==========
(409.3, 302.1)    u_prec_buf0  Metal3       190.1      267.2
(1208.6, 302.1)   u_prec_buf1  Metal3       185.3      257.3
(1206.1, 302.1)   u_prec_buf1  Metal3       179.8      255.4
(1183.1, 306.3)   u_prec_buf1  Metal3       178.6      244.5
(1183.1, 302.1)   u_prec_buf1  Metal3       172.4      243.5
(1206.1, 306.3)   u_prec_buf1  Metal3       172.8      242.2
(398.1, 320.5)    u_prec_buf0  Metal3       190.3      236.6
(1902.9, 931.3)   u_ifft_buf2  Metal3       152.3      234.7
(1194.9, 314.7)   u_prec_buf1  Metal3       172.8      230.1
(1194.9, 318.9)   u_prec_buf1  Metal3       164.1      223.3
(1389.0, 1201.3)  u_ifft_buf0  Metal4       101.5      209.3
(602.3, 630.6)    u_prec_buf2  Metal4       135.8      204.0
(1434.0, 1199.7)  u_ifft_buf0  Metal4       191.0      202.5
(1134.4, 928.2)   core         Metal3       186.4      200.4
================  ===========  ===========  =========  ==========

Each gate but the last sits inside a macro footprint, so its net reaches it
through the SRAM's input pin, on a long Metal3 or Metal4 run. The flow's
antenna check and sign-off's antenna check pass these nets, so the
abstract that both read does not hold the gate that the GDS holds. The repair, not yet made, is a diode (sg13g2_antennanp)
beside each such SRAM input before global routing, as the kit's notes in
``signoff help closing`` describe, which needs a new run from placement.
Section 4 gives the result on the layout built with it.

4. Layout of e3d2404
====================

From 8eb95f5 the flow puts an sg13g2_antennanp beside every SRAM signal
input but the clock, and beside every gate that an SRAM output drives,
before the clock tree. The strict deck was run on the final GDS of e3d2404
(the layout that section 2 of runs/signoff_e3d2404.rst signs off), with the
same command on two threads. It took 23 minutes, ran every rule to Ant.i
without an error, and wrote a report with no marked gate, so no ratio is
over 200 and none needs repair. The GDS of 830ccd6, which differs from it in
one resized buffer and 12 nets, gave the same empty report in 21 minutes.

5. Release 1.2 (cfa2fb8)
========================

The strict deck was run with the same command on two threads on stepping
A's final GDS of cfa2fb8's release run (runs/release_1_2.rst section 3.5),
from 18:53 to 19:07. It ran every rule to Ant.i with exit status 0, and
its report lists the categories of Ant.a to Ant.i with no marked gate.
Stepping B's GDS was not run through it; its layers below Metal1 equal
stepping A's and 47 of its nets were rerouted.
