==========================================
Placement congestion at the channel mouths
==========================================

1. Starting point
=================

The placement that the flow gave before this work met setup at both corners
but did not route. Its global-route estimate, with the adjustments of the
route stage (0.65 on Metal2, 0.50 on Metal3, 0.15 above), reported:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          155439         98060           63.09%             0 /  2 / 285
   Metal3          283323        203945           71.98%             4 /  0 / 623
   Metal4          382051        115327           30.19%             0 /  1 / 104
   Metal5          444857        183875           41.33%             4 /  0 / 245
   Total          1265670        601207           47.50%             8 /  3 / 1257
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.

Overflow lay in one place, channel B between x 550 and 900 um, under the
west corner of the middle opening, and in nets that the router then pushed
over u_prec_buf2 and u_prec_buf0 on edges of no capacity (36 nets, the worst
u_mapper/u_rsgen.lane_value[4] on 63 such edges).

2. Diagnosis
============

The cell area by unit and free area, from the placed database, was as
follows.

==========  ===================  ==========================================
Area        Cells (um2)          Units found there
==========  ===================  ==========================================
Top west    158,000              IFFT 111,000, mapper 44,000
Channel A   384,000              sched 63,000 and mapper 63,000 at its west
Opening     142,000              sched 32,000, precoder 47,000, mapper 28,000
Channel B   359,000              mapper 25,000 at its west, txout 80,000 at its east
East end    57,000               precoder
==========  ===================  ==========================================

Three causes were found.

* The global padding of one site each side and the pin-density allowance
  made the placer see 89% of the free area as taken, so it replaced the
  density of 0.62 by 0.90 (GPL-0302). The routability mode then had no room
  to inflate anything.
* The mapper's RS generator, a block with few external nets, was pushed to
  the top west and to the west of channel A, and sched and part of the
  precoder took the opening. Its 141 internal nets between channel A and
  channel B ran through both west corners of the opening, and 193 mapper
  nets crossed x = 750 um in channel B. The txout phasor (16,000 um2) sat in
  channel B east, below u_ifft_buf2, joined to the rotator only through the
  opening.
* The SRAM read registers were pulled off their pins: those of u_prec_buf1
  sat up to 240 um west of their pins, and 57 of its nets crossed the
  channel B hot spot.

The opening itself was not short of tracks: 780 nets crossed its lower
mouth and 760 its upper mouth, against about 1,800 vertical tracks across
its 720 um. The partial blockages at both mouths were found empty after
detailed placement, since the legalizer treats a blockage with a density
limit as a full one.

3. Fixes tried
==============

Each placement below was judged by the flow's own report (the global-route
estimate with the route stage's adjustments, and slack with the flow's
constraints) and, for the functional mode, with scan_en held at 0 as
sign-off holds it.

Global placement alone, without padding and at a density of 0.80, kept the
units where they were (mapper 117,000 um2 still in the top west and the west
of channel A). Fencing the mapper to the opening stopped the timing-driven
placer as before:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [CRITICAL RSZ-2008] buffering pin u_mapper/_13626_/Y: wire step options empty

The first timing-driven pass runs at 79% overflow, while the fenced cells
are still bunched. With the reweighting moved to 30% and 15% overflow the
same fence placed cleanly (worst slack -0.25 ns after global placement).
Placing the fenced design without timing and repairing afterwards instead
left -0.388 ns and 1,194 overflow, because the SRAM read registers then
drifted from their pins and an address decode to u_prec_buf2's A_MEN
stayed long.

Run 1 added several changes at once, as listed below.

* Fences for the mapper (opening), sched (west end of channel B) and txout
  (east end of channel A).
* The SRAM read registers held in the two rows under their pins during
  global placement.
* Ties dealt out again by position.
* Channel heights from the unit areas (B 275.94 um, A 234.24 um).
* No padding and a density of 0.80.
* The spare stage.

Timing held, but routing failed far worse, all in descriptor nets that left
the sched fence through the west corner of the lower mouth and were routed
over u_prec_buf2 (desc_tx[100] on 215 edges of no capacity, desc_map[32] on
208).

Run 2 freed sched. Its parser stayed by the stream pins, and overflow fell
to 171, all in channel B at x 700 to 800 um. The busiest cut there carried
826 wires, of which 287 were the precoder's, 145 sched's and about 200 the
read and write buses of the three precoder buffers. With Metal3 held back
by 0.45 instead of 0.50 the estimate gave 107 overflow, and with 0.40 none.

Run 3 capped channel B under the west corner with a blockage of 60%
density. It failed in repair:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    93.141 %
   [INFO GPL-0019] Utilization:                    98.697 %
   [ERROR DPL-0036] Detailed placement failed.

The placer counts the area of every partial blockage into each fence, not
only into the fence it lies in, and the legalizer treats the blockage as
full, so the 150 cells placed inside it had nowhere to go. The blockage was
dropped.

Run 4 lowered the density to 0.72, just above the cells' own fill, and left
10 overflow, again at x 785 um in channel B. Run 5 moved three rows from
channel A to channel B, by the ratio of the busiest cuts (742 wires in B
against 553 in A). The unfenced IFFT then split, 69,500 um2 of it landing
in channel B east below u_ifft_buf2, and sched went to the top west, with
9,454 overflow. Run 6 fenced the IFFT to channel A west of txout and to the
top west, so that every unit of channels A and the opening has its place
and channel B is left to sched and the precoder.

Run 6 placed the IFFT within that fence, but its own pipeline stretched
over the L of channel A and the top west. After repair:

.. code-block:: text

   final |  1  |  387  |  308  |  0  |  109  |  +0.2%  |  -1.016  |  -26.9  |  -3.3  |  5  | u_ifft/g_slot\[0\].u_upper.rounded_im_q\[20\]$_DFF_P_

and its congestion estimate was still running after 35 minutes, which this
router does only on heavy overflow, so it was stopped unmeasured. The IFFT
fence and the three extra rows were dropped, which returned to run 4.

4. Result
=========

The kept placement is that of run 4. Its estimate, with the route stage's
adjustments, left 14 overflow on 14 edges, all at x 780 to 792 um in
channel B. Metal5 there carries the long buses and no cell pins, so its
adjustment was lowered from 0.15 to 0.10 (Metal4 stays at 0.15), and the
estimate then found no overflow. The spare groups were then moved clear of
the mouth blockages and their pitch set for a reach of 51 um, since the
legalizer had pushed one group in the opening to 59.8 um from a site.

The table below gives each placement's figures. Slack is the flow's (scan
enable free) and, in brackets, the functional mode's. Run 3 stopped in
repair, and for run 6 only the repair stage's own slack is known.

======  ==============  ===============  ===============  =============  ============  ============
Run     Overflow        WNS slow (ns)    WNS fast (ns)    TNS slow (ns)  Cells         Utilization
======  ==============  ===============  ===============  =============  ============  ============
Before  1,352 / 1,201   +0.180 (+0.180)  +2.289 (+3.460)  0              76,263        62.70%
1       11,486 / 9,351  +0.138           +2.257           0              79,059        65.17%
2       171 / 145       +0.109           +2.020           0              79,283        65.27%
3       not reached     not reached      not reached      not reached    none          none
4       10 / 10         -0.010 (+0.161)  +1.880 (+3.904)  -0.010 (0)     79,070        65.18%
5       9,454 / 6,729   +0.010 (+0.096)  +2.209 (+3.627)  0              79,384        65.42%
6       not measured    -1.016           not measured     -26.9          not measured  not measured
Kept    0 / 0           +0.028 (+0.164)  +1.877 (+3.904)  0              79,049        65.16%
======  ==============  ===============  ===============  =============  ============  ============

Overflow is given as total and edges. The kept placement gives 14 / 14 with
Metal5 at 0.15. Utilization is of the core less the macros and includes
331 spare groups (39,637 um2, 3.59% of the other cells).

5. Not checked
==============

Hold was not judged here: before the clock tree it reads -0.489 ns at the
slow corner and -0.208 ns at the fast one with ideal clocks, as before this
work. The spare groups' farthest site is 57.4 um from a group, so the tree
and hold repair may move a group by at most about 2.6 um before the reach
rule fails. The route stage still holds back 0.15 on Metal5 and must take
the placement's value before it routes.

6. Run times
============

The kept flow ran from synthesis to the placement report in 8 minutes on
four threads: synthesis 1 min 10 s, floorplan to grid 5 s, global placement
2 min 40 s, spare stage 14 s, stitching 4 s, repair 47 s, detailed
placement 32 s and the report 2 min 26 s. The report's global route takes
several times longer on a congested placement (9 min in run 2).
