===========================
Athlone-ULMOD integration
===========================

1. Block
========

Athlone-ULMOD is placed in the chip as one flat hard block named ``ulmod``,
which contains its seven SRAM macros. Its signal pins are on Metal3 at the
west and east edges, its supply pins are TopMetal1 stripes over the whole
core, and it has no shapes on TopMetal2. The outline was fixed from the
synthesized area at RTL freeze and does not change with later layouts.

1.1 Outline and layers
----------------------

The outline and the layers that the block uses are given in the following
table. Coordinates are in um from the lower left corner of the die.

========================  ======================================================
Item                      Value
========================  ======================================================
Die                       2313.60 x 1542.24 um (3.568 mm2)
Core                      (12.00, 11.34) to (2301.60, 1530.90), 2289.60 x 1519.56 um
Rows                      CoreSite, 0.48 um sites, rows 3.78 um high
Signal layers             Metal1 (cell pins) and Metal2 to Metal5 (routing)
Supply layers             Metal1 rails, Metal5 over the SRAMs, TopMetal1 stripes
Pin layers                Metal3 for signals, TopMetal1 for VDD and VSS
Layer left to the chip    TopMetal2 over the whole block
========================  ======================================================

1.2 Pins
--------

The pins are listed by interface in the following table, each interface in
its order from bottom to top along its edge. The stream, strobe and flags
form one group of pins. Every signal pin is on Metal3.

=================  =====  ==========  ==================================================
Interface          Edge   Clock       Ports, bottom to top
=================  =====  ==========  ==================================================
Stream             west   clk_core    s_axis_tvalid, s_axis_tuser, s_axis_tlast,
                                      s_axis_tdata[31] to s_axis_tdata[0], s_axis_tready
Strobe and flags   west   clk_core    sf_strobe, err_flags[3] to err_flags[0], directly
                                      above the stream
Clocks and resets  west   none        rst_sample_n, clk_sample, clk_core, rst_core_n
Scan               west   shift       scan_mode, scan_en, then scan_in[n] and
                                      scan_out[n] for n from 15 down to 0
Front end          east   clk_sample  fe_valid, fe_iq[31] to fe_iq[0]
Supply             core   none        VSS and VDD stripes on TopMetal1, alternating
                                      from the west
=================  =====  ==========  ==================================================

The stream and strobe group faces channel B, where the parser sits. The
clock and reset pins face channel A near the middle of the block's height,
the scan pins face the free west end of the top row, and the front-end pins
face txout at the east end of channel A.

1.3 Positions in the layout
---------------------------

The positions of the pins and stripes in the layout of e3d2404 are given in
the following table. The y values are pin centres.

==========================  ===========================================================
Item                        Layout of e3d2404
==========================  ===========================================================
Stream, strobe and flags    west edge, y 544.32 (s_axis_tvalid) to 611.52 (err_flags[0])
Clocks and resets           west edge, y 974.40 (rst_sample_n) to 979.44 (rst_core_n)
Scan                        west edge, y 1234.80 (scan_mode) to 1290.24 (scan_out[0])
Front end                   east edge, y 972.72 (fe_valid) to 1026.48 (fe_iq[0])
Signal pin shape            0.72 x 0.20 um on Metal3, 1.68 um pitch within a group
VSS stripes                 31 on TopMetal1, 4.0 um wide, centres at x = 25.6 + 75.6 k
                            (k = 0 to 30)
VDD stripes                 31 on TopMetal1, 4.0 um wide, centres at x = 33.6 + 75.6 k
                            (k = 0 to 30)
Stripe extent               VDD y 11.12 to 1531.12, VSS at most y 10.71 to 1531.53,
                            past the core at both ends
==========================  ===========================================================

Each signal pin reaches its die edge, with its centre 0.36 um inside it.
There are no Metal5 stripes over the standard-cell rows. Metal5 carries
supply only over the SRAMs, as section 5 describes.

2. Clocks
=========

The block has two functional clocks, which come from one reference at the
ratio 3.5 with unknown phase. Each enters at its west pin and is buffered on
a trunk to the centre of its registers. In scan shift the tester drives both
clock pins at the same rate. The clocks are given in the following table
with the uncertainty used in timing and the driver assumed at the port.

==========  ================  ============  ===========  ==========  =============
Clock       Frequency         Period (ns)   Setup (ns)   Hold (ns)   Port driver
==========  ================  ============  ===========  ==========  =============
clk_core    107.52 MHz        9.30          0.279        0.050       sg13g2_buf_8
clk_sample  30.72 MHz         32.55         0.977        0.050       sg13g2_buf_8
scan shift  25 MHz            40.0          1.2          0.05        sg13g2_buf_8
==========  ================  ============  ===========  ==========  =============

2.1 Insertion delay and skew
----------------------------

The insertion delay from each clock pin to the register and SRAM clock pins
of the release 1.1 layout, on sign-off's parasitics in functional mode, is
given in the following table. The slow corner is 1.08 V and 125 C, the fast
corner 1.32 V and -40 C. The figures are those of
scripts/clock_tree_check.tcl (``make check-clock-tree``). It prints and
judges only the first corner of ``CLOCK_CORNERS``, so the fast rows come
from the same script with that variable set to ``fast``. Release 1.0's
layout read clk_core at 2.117 to 2.515 ns (0.398 ns) and clk_sample at
1.296 to 1.385 ns at the slow corner (runs/release_1_0.rst).

==========  ======  =====  ==========  ==========  ==========  ==========
Clock       Corner  Sinks  Min (ns)    Max (ns)    Mean (ns)   Skew (ns)
==========  ======  =====  ==========  ==========  ==========  ==========
clk_core    slow    7857   2.109       2.630       2.358       0.521
clk_core    fast    7857   0.899       1.093       0.984       0.194
clk_sample  slow    65     1.214       1.417       1.253       0.203
clk_sample  fast    65     0.516       0.609       0.534       0.093
==========  ======  =====  ==========  ==========  ==========  ==========

The sinks include the seven SRAM clock pins. From release 1.1 most
registers are clocked through a register clock gate (section 2.3), and the
tree stage holds the register arrivals in a window whose latest edge is
2.65 ns at the slow corner on the flow's estimate, leaving 0.05 ns of the
2.7 ns limit.

2.2 Matching the neighbours
---------------------------

The bit-processing and front-end neighbours share both clocks and are built
to an insertion delay of 2.7 ns. The block is held to at most 2.7 ns and a
skew within 0.6 ns at the slow corner, so the chip can deliver each clock to
the block's pin at the same time as to the neighbours' pins. The release 1.1
layout meets both limits at both corners.

The port budgets of section 3 are counted from the clock arrival at a
register near the mean of the block's registers, not from the clock pin.
A neighbour register that is clocked later than that mean launches its data
later by the difference, which therefore counts against the neighbour's part
of the budget. At the slow corner a neighbour at 2.7 ns is 0.34 ns later
than the block's clk_core mean of section 2.1 (0.63 ns on the layout of
e3d2404).

2.3 Clocks inside the block
---------------------------

The precoder runs on ``clk_pre`` and the IFFT on ``clk_ifft``, each the
output of a clock gate (sg13g2_slgcp_1) on clk_core. The gates are opened by
the ``active`` bit of their stage's descriptor, during a core reset and in
a flush cycle, and their test enable is ``scan_en``. No generated clock is
declared for them, since the gated clocks are propagated through the gates.

From release 1.1 every set of at least 4 registers that share a load
enable is clocked through a register clock gate (sg13g2_slgcp_1) of its
own: 156 gates on 4,900 registers, copied into 1,868 gates of at most 8
registers each in the release 1.1 layout. Each gate's test enable is
``scan_en``, so every register is clocked in scan shift. The gates of the
precoder's and the IFFT's registers take their unit's enable as well and
are clocked from clk_core, so that no gate is behind another. Each gate's
enable is timed as a clock-gating check in every mode. The spare flops run
on leaves that no register gate drives. Section 10 of the specification
gives the plan and the tree's build. The tree aims the SRAM clock pins
ahead of the mean register arrival, and sign-off's slack covers their
paths; their arrivals are not held to the register window (design review
C38). The only crossings between the clocks are inside the output FIFO and the reset
observers. All of these are internal and set no requirement on the chip.

3. Port budgets
===============

The input and output delays of each interface are given in the following
table as minimum and maximum, in ns, counted from the mean register arrival
of the named clock. They are those of constraints/ulmod_func.sdc,
constraints/ulmod_shift.sdc and the port entries of signoff/ulmod.toml and
signoff/ulmod.limits.toml.

========================================  ==========  =====  ===========  ============
Ports                                     Clock       Mode   Input delay  Output delay
========================================  ==========  =====  ===========  ============
s_axis_tdata, tuser, tlast, tvalid        clk_core    func   0.0 / 4.2
s_axis_tready                             clk_core    func                0.0 / 4.2
sf_strobe                                 clk_core    func   0.0 / 4.9
err_flags                                 clk_core    func                0.0 / 4.2
fe_iq, fe_valid                           clk_sample  func                0.0 / 14.6
scan_in[14:0], scan_out[14:0]             clk_core    func   0.0 / 2.0    0.0 / 2.0
scan_in[15], scan_out[15]                 clk_sample  func   0.0 / 2.0    0.0 / 2.0
other ports, not scan_en or scan_mode     either      shift  0.0 / 8.0    0.0 / 8.0
========================================  ==========  =====  ===========  ============

In shift mode the scan ports, the core-domain ports and rst_core_n are timed
against clk_core, and chain 15, the front-end outputs and rst_sample_n
against clk_sample. The reset ports are not budgeted in functional mode.
They are bounded inside the block as section 4 describes. ``scan_en`` and
``scan_mode`` are held constant in each mode and are not timed, so they must
be static in functional operation.

Every input of the core domain is registered at the pin, and s_axis_tready,
err_flags, fe_iq and fe_valid come straight from registers. The drivers and
loads that the block was timed with are given in the following table. The
same derates of 0.95 early and 1.05 late apply to cells and nets in both
modes.

=====================  ============================  ===========
Ports                  Driver                        Load
=====================  ============================  ===========
clk_core, clk_sample   sg13g2_buf_8
every other input      sg13g2_buf_2
every output                                         20 fF
=====================  ============================  ===========

4. Resets
=========

Each clock domain has an active-low reset pin, ``rst_core_n`` for clk_core
and ``rst_sample_n`` for clk_sample. The reset tree of a domain is a two-flop
synchronizer at the top level followed by one retiming flop in each unit of
the domain, as given in section 2 of the specification. The pin clears the
two synchronizer flops directly, and the synchronizer output clears every
retiming flop, so the whole domain enters reset as soon as the pin falls. The path from each reset pin to the clears is bounded
to 9.30 ns without a hold check, and the pins need no timing relation to
their clocks at the boundary.

4.1 Release
-----------

The release is resolved in the synchronizer, and all retiming flops of a
domain rise on the same edge. The release of a domain whose reset pin is
first high at rising edge e of its clock is given in the following table.
When the synchronizer's first stage resolves late, every step is one edge
later.

=======  ===================================================================
Edge     Event
=======  ===================================================================
e        reset pin first sampled high by the synchronizer
e + 1    synchronizer output (u_rst_core, u_rst_sample) rises
e + 2    the retiming flops of the domain rise, and in the core domain
         sf_strobe is counted from this cycle
e + 3    the registers of the domain are first clocked out of reset, and
         s_axis_tready is high, so the first beat can be transferred
=======  ===================================================================

4.2 Lengths and order
---------------------

Each reset must be held low for at least 4 clk_sample cycles (130.2 ns, or
14 clk_core cycles), with both clocks running during the reset and for 8
clk_sample cycles after it. This lets the other domain see the reset and
clear its side of the output FIFO. Both resets are asserted at power-up, and
they can be released in either order. What a reset of one domain alone does
at the pins is given in section 9 of the interface document.

4.3 First transfers
-------------------

After a core reset the block discards stream beats up to and including the
first beat with s_axis_tlast high, and then data packets until a complete
SUBFRAME packet has been accepted. A source that was between packets when
the reset came sends a one-beat NOP. The block is idle until the first
strobe, and the first sample with fe_valid high follows that strobe by
23,692 to 23,699 clk_core cycles. After a sample reset alone, fe_iq restarts
15 to 21 clk_sample cycles after rst_sample_n rises and keeps its timing
against the strobe. Sections 7, 8.3 and 9.3 of the interface document give
the details.

5. Power
========

The block has one supply pair, VDD and VSS, at 1.2 V nominal. The SRAM
supplies are joined to them inside the block. The grid is built by
flow/power_grid.tcl and is described in the following table.

==========  ==========================================  ==========  ==========  ===================
Layer       Shapes                                      Width (um)  Pitch (um)  Extent
==========  ==========================================  ==========  ==========  ===================
Metal1      rails along the standard-cell rows          0.44        3.78        every row
TopMetal1   vertical VSS and VDD stripes, 4.0 um apart  4.0         75.6        full core height
Metal5      horizontal stripes across the SRAM straps   2.0         80.64       over the SRAMs only
==========  ==========================================  ==========  ==========  ===================

Each rail takes a via stack to each TopMetal1 stripe of its net, so it is
fed every 75.6 um. The Metal5 stripes over the macros take vias down to the
SRAM supply straps on Metal4 and up to TopMetal1. The TopMetal1 stripes are
the block's supply pins, and the chip connects to them from TopMetal2.

5.1 Feed points and chip straps
-------------------------------

Static IR drop is judged with feed points where the chip's TopMetal2 straps
cross the block's TopMetal1 stripes. The straps are taken to run east to
west over the whole block, 151.2 um apart, the first at y = 86.94 um (half a
pitch above the core's lower edge). Ten strap rows cross 31 stripes of each
net, which gives 310 feed points on each rail. Both nets are fed on each
row, so the chip is taken to run a VDD and a VSS strap side by side on each
row, with a TopVia2 connection to every stripe of its net that it crosses.

A chip grid with fewer straps or without these connections does not meet
the assumption of the drop figures. The feed points are listed in
signoff/ulmod.power.toml, which is generated from the grid by
scripts/feed_points.tcl (``make feed-points``), with the pitch set by
``FEED_STRAP_PITCH_UM``.

5.2 Drop
--------

The block's share of the static drop is 3% (36 mV) per rail, measured from
the feed points to the cells. The chip's drop from its supply to the straps
adds to it and is the chip's to budget. The grid is derived from a split of
the 36 mV in section 7 of the specification, which gives 1.1 mV as its
calculated drop. The figures of sign-off's power and ir checks on the
layout of e3d2404 are given in the following table. The power is that of the
sustained workload at the typical corner (1.20 V, 25 C), and the drop is
static, with each net held ideal at its 310 feed points.

=====================  ====================================================
Item                   Layout of e3d2404
=====================  ====================================================
Power                  94.98 mW, about 79 mA on each net at 1.2 V
VDD drop               1.50 mV (0.13%) at (1445.2, 620.4), at the lower
                       edge of the centre opening
VSS drop               1.55 mV (0.13%) at (1371.4, 971.5), in channel A
                       above the centre opening
=====================  ====================================================

The workload power by unit is given in the following table, from
sign-off's power check on the release 1.0 layout (fb63a46), on the layout
of 9ccf338 with 3 clock pins connected by hand, and on the release 1.1
layout (runs/power_1_1.rst section 10; its per-instance table is the same
as that of the run of 2cf873d, byte for byte). The goal from release 1.1
is 70.0 mW. The clock tree row is the tree above the leaves and the unit
gates' trees, which no unit owns. On the release 1.1 layout sign-off's
static drop read 0.925 mV (0.077%). Stepping B's sign-off power check,
on its own workload run test=stepping_b_workload, read 67.64 mW and the
same drop, in the release run (runs/power_1_1.rst section 11).

=====================  ===========  ===========  ===========
Unit                   fb63a46      9ccf338      Release 1.1
=====================  ===========  ===========  ===========
u_ifft                 15.25 mW     14.96 mW     14.98 mW
u_precoder             11.36 mW     8.46 mW      8.50 mW
u_txout                8.08 mW      5.80 mW      5.81 mW
u_sched                5.82 mW      1.68 mW      1.76 mW
u_mapper               4.89 mW      2.72 mW      2.76 mW
SRAM wrappers          16.04 mW     16.01 mW     16.01 mW
Top level              2.77 mW      2.99 mW      3.04 mW
Clock tree             29.31 mW     18.20 mW     14.87 mW
Total                  93.52 mW     70.81 mW     67.73 mW
=====================  ===========  ===========  ===========

5.3 TopMetal2
-------------

TopMetal2 over the block belongs to the chip, and the block draws no shape
of any datatype on it. scripts/topmetal2_check.py (``make check-topmetal2``)
checks the final GDS for TopMetal2 shapes and for pairs of lines that break
the kit's rule TM2.bR, and found neither in the GDS of e3d2404. The chip's
straps over the block are subject to the same rule. Lines wider than 5 um
that run side by side for more than 50 um must be at least 5 um apart, and
this includes the VDD and VSS straps of one row.

6. Scan
=======

Every register is a scan flop except the first stage of each two-flop
synchronizer. The flops are stitched by placement into 16 chains, each
within one clock and at most 800 flops long. Chains 0 to 14 are on clk_core,
including the registers behind the two clock gates and the spare flops.
Chain 15 is on clk_sample. The tester drives both clock pins at the shift
rate of 25 MHz and in phase. The chains of the release 1.1 layout, as
scripts/scan_shift_check shifts them in the final database, are given in
the following table. The registers behind a register clock gate are
clocked in shift, since each gate's test enable is ``scan_en``.

=============  ==========  ======  =========================================
Chains         Clock       Flops   Remark
=============  ==========  ======  =========================================
0 to 13        clk_core    523     each
14             clk_core    519
15             clk_sample  58
all            both        7,899   7,584 working and 315 spare flops
=============  ==========  ======  =========================================

A load or unload of the longest chain takes 523 shift cycles (20.9 us).
Release 1.0 had 339 spare flops and chains of up to 525 flops.
The 16 synchronizer first stages are not on any chain.

The test-control pins and the state that the tester holds them in are given
in the following table.

==============  ===========================  ===========================================
Pin             Shift                        Capture
==============  ===========================  ===========================================
scan_mode       high                         high, for the whole test
scan_en         high                         low
clk_core        tester clock, 25 MHz         functional clock pulses
clk_sample      tester clock, 25 MHz, in     functional clock pulses
                phase with clk_core
rst_core_n,     high                         high, unless a reset is part of the test
rst_sample_n
==============  ===========================  ===========================================

In scan_mode the outputs of the reset synchronizers and of every retiming
flop follow their reset pins, so each asynchronous clear is controlled from
its pin, and the FIFO clears from the other domain are held off. A reset pin
that is low during shift therefore clears its domain. scan_en is the test
enable of both clock gates, so the gated registers shift with the rest.
Capture is not a timed mode. In functional operation scan_mode and scan_en
must be held low.

7. Spare cells
==============

Spare cells stand in groups spread over the free areas of the rows, so that
a metal-only change finds gates near any logic. Each group is named
``spare_<n>_<role>`` and contains the cells given in the following table.

========  ==================  ===================================================
Role      Cell                Connection as built
========  ==================  ===================================================
flop      sg13g2_sdfrbpq_1    D on the tie, clk_core leaf, core reset and
                              scan_en from a nearby register, on a core chain
nand      sg13g2_nand2_1      both inputs on the tie
nor       sg13g2_nor2_1       both inputs on the tie
inv0      sg13g2_inv_1        input on the tie
inv1      sg13g2_inv_1        input on the tie
mux       sg13g2_mux2_1       select on the tie, data inputs from inv0 and inv1
tie       sg13g2_tielo        eight loads, the kit's fanout limit
diode     sg13g2_antennanp    free, for an antenna repair on a new net
========  ==================  ===================================================

A group covers 119.8 um2. All cells of a group except the flop are marked
dont_touch, and the flop can be resized by repair. The figures of the
release 1.1 layout and of the layout of e3d2404, from
scripts/spare_check.tcl (``make check-spare``), are given in the following
table. The share is taken of the standard-cell area (1,158,122 um2 and
1,210,332 um2).

====================================  ====================  ===================  ===========
Item                                  Release 1.1           Layout of e3d2404    Target
====================================  ====================  ===================  ===========
Groups                                315                   339
Spare area                            37,723 um2, 3.26%     40,601 um2, 3.35%    at least 3%
Farthest standard-cell site           52.7 um               51.3 um              60 um
Spare flops on clk_core leaves        315 of 315            339 of 339           all
and chains
Spare flops on leaves of spare        65 of 315             none of 339
flops only or of their own
====================================  ====================  ===================  ===========

A metal-only change uses a group as follows.

1. A group is free while every gate input is still on the group's tie,
   apart from the MUX2 data inputs. Where a Metal2 wire, Via1 or Via2 of
   another net lies over one of its outputs, that output can only be
   reached if the other net is routed again. Such a group is taken as if
   it were 50 um farther, and its covering nets join the touched nets. A
   group under a clock or supply wire is left out. The nearest group by
   that measure is taken.
2. Each input that the change needs is taken off the tie and connected to
   its new net, and the outputs are connected to their loads. The
   dont_touch mark is lifted for each connection and restored after it.
3. Only the touched nets, covering nets included, are routed again. No
   cell is added, removed, moved or resized, and no clock or supply net is
   touched.
4. The wiring of every other net is taken from the unchanged database, so
   the change stays on the nets that it names.

flow/eco_b.tcl applies these steps for stepping B and stops when any of
them is broken.

8. Stepping B
=============

Stepping B is a metal-only change on the routed database of stepping A. It
uses five spare groups, as the following table gives.

=================================  ==========================================  ======
Change                             Spare cells                                 Groups
=================================  ==========================================  ======
Precoder range detectors on three  two inverters, a MUX2 and a NOR2 for each   4
bits (a quarter of full scale)     of the four detectors
Descriptor ``active`` cleared for  one inverter, whose output replaces the     1
an empty symbol                    tie on ``empty_gate``
=================================  ==========================================  ======

The groups that flow/eco_b.tcl took on the release 1.1 layout and on the
layout of e3d2404 are given in the following table with their distance
from the logic that they change.

==============================  ======================  ======================
Logic changed                   Release 1.1             Layout of e3d2404
==============================  ======================  ======================
Detector low_re                 spare_116, 35.0 um      spare_92, 73.4 um
Detector low_im                 spare_57, 69.7 um       spare_122, 41.6 um
Detector high_re                spare_117, 56.6 um      spare_123, 38.9 um
Detector high_im                spare_86, 40.1 um       spare_91, 38.9 um
``empty_gate`` in u_sched       spare_118, 57.9 um      spare_125, 29.1 um
==============================  ======================  ======================

In release 1.1, of the 315 groups, 194 had another net's wire over an
output, and 31 of those lay under a clock or supply wire and were left
out. Three of the five groups taken were covered, so five covering nets
were routed again. The change touches 39 nets; the route freed 5 more held
signal nets that router markers named (design review
C41 and C42), and every other net keeps its stepping A wiring. On the
layout of e3d2404, 233 of 339 groups were covered, 23 left out, and the
change touched 40 nets.

The change is built and checked by the following steps.

1. ``make stepping-b-src`` applies eco/stepping_b_rtl.patch and
   eco/stepping_b_bench.patch to a copy of the RTL and testbench in
   build/stepping_b/src. A patch that does not apply exactly leaves no copy.
2. ``make stepping-b-probe`` runs the direct test of the two changes on the
   patched copy.
3. ``make stepping-b-synth`` synthesizes the patched RTL with the settings
   of stepping A, as the reference for equivalence.
4. ``make stepping-b`` runs flow/eco_b.tcl on build/ulmod/final/ulmod.odb.
   It rewires the five groups, routes the touched nets, and stops if any
   cell changed or a clock or supply net was reached. The route holds
   every other net's wiring; a held signal net that a router marker names
   is freed and routed too, in up to four rounds of 16 router iterations,
   and clock nets are never freed (flow/eco_b_route.tcl).
   flow/eco_b_splice.py then takes every other net's wiring from stepping
   A's DEF, flow/eco_b_finish.tcl writes the database, netlists and
   parasitics and fails on any router marker of the joined wiring that
   names a net the ECO routed, and KLayout streams the GDS, all in
   build/ulmod_b.
5. ``make stepping-b-xor`` compares the GDS of both steppings with
   scripts/gds_xor.py on every layer below Metal1 and fails on any
   difference.
6. ``signoff run signoff/ulmod_b.toml`` signs off stepping B. Its frozen
   entry names stepping A's database as the start and keeps the pins, pin
   order, outline, placement, clock tree and base layers, so only Metal1 to
   Metal5 and Via1 to Via4 can change. The goals of
   signoff/ulmod_b.limits.toml allow no cell to be added, removed, moved or
   resized.

``make signoff`` runs steps 3, 4, 6 and 5 in that order after the sign-off
of stepping A, and step 1 is made as a prerequisite of step 3. The XOR of
the layout of e3d2404 against its stepping B compared 10 layers and found
0 differences.

Both steppings share every mask below Metal1, and the pins, outline, grid,
clock tree and port budgets of this document apply to both.

9. Sign-off status
==================

Release 1.1 is commit 8024ec6. One ``make signoff`` from a fresh clone of
it, never advanced, with build/ on a new, empty cache folder, built both
revisions and signed them off (runs/power_1_1.rst section 11). The block's
limits name no workload run, so each stepping's power, drop and power goal
are judged on its own bench's workload run (test=workload for stepping A,
test=stepping_b_workload for stepping B). Its sign-off results are given
in the following table.

=========================  ==============================================
Run                        Result
=========================  ==============================================
Stepping A, make signoff   SIGNOFF PASS, 29 checks passed; 67.732 mW
Stepping A, --release      SIGNOFF PASS, 30 checks passed
Stepping A, project        reset, scan shift, clock (both corners), spare
checks                     and TopMetal2 checks pass
Stepping B, make signoff   SIGNOFF PASS, 29 checks passed; 67.643 mW
Stepping B, --release      SIGNOFF PASS, 30 checks passed
GDS XOR below Metal1       0 differences on 10 layers
Strict antenna deck        no gate marked in stepping A's GDS
=========================  ==============================================

signoff/pending is empty. The lock check is not applicable in the release
run's folder, which has no lock beside it; in the working checkout it passes for both configurations.
Setup, hold, recovery and removal are met in both modes at every corner,
with a worst setup slack of +0.012 ns at the slow corner and a worst hold
slack of +0.043 ns at the fast corner, in both steppings. Stepping A's
netlist has 63,074 cells, and stepping B's patched RTL synthesizes to
63,004.

Slew, capacitance, fanout, routing, antennas, LVS and DRC (the kit's main
and extra rules) are clean, but sign-off does not check metal density, and
the SRAMs are black boxes in LVS. The stricter antenna deck, which
sign-off does not run, marks no gate in stepping A's GDS. The static drop
is well within its limit (section 5.2). Equivalence is checked with
scan_en at 0, and 83 of the 24,284 compare points between the RTL and the
netlist (85 in stepping B) rest on 20,000 random cycles rather than a
proof. The mutant
survivors (17 of all, 93 and 95 of the controls) are listed in the
verification plan.

Release 1.0 (fb63a46) gave SIGNOFF PASS for both steppings, in its own
run and with --release (runs/release_1_0.rst).
