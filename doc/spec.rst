===============================
Athlone-ULMOD specification
===============================

1. Design
=========

Athlone-ULMOD is the SC-FDMA uplink modulator of an LTE Cat-1 modem. It takes
modulated symbols and configuration packets on one 32-bit AXI4-Stream and
sends a continuous 30.72 MHz I/Q stream to the transmit front end, for
carriers of up to 20 MHz (100 PRBs). The block is built in IHP SG13G2 with a
core clock of 107.52 MHz and is implemented flat as one level named
``ulmod``. It contains about 33,000 standard cells and seven SRAM macros.

The block is made of five units, listed in the following table. Each unit is
a folder under ``rtl/`` and is described in its own chapter.

=============================  ===============  ==========================================
Unit                           Module           Function
=============================  ===============  ==========================================
Parser and scheduler           ulmod_sched      stream parsing, configuration, period
                                                count, descriptors, twiddle writes
Transform precoder             ulmod_precoder   mixed-radix DFT of 12 x 2^a 3^b 5^c points
                                                up to 1,200, block scaling on each pass
RS generator and mapper        ulmod_mapper     Zadoff-Chu DMRS and SRS with hopping,
                                                mapping pass into the IFFT buffer
IFFT                           ulmod_ifft       2,048-point transform, ``IFFT_LANES``
                                                points per cycle
Output                         ulmod_txout      cyclic prefix, half-subcarrier rotation,
                                                asynchronous FIFO into clk_sample
=============================  ===============  ==========================================

.. toctree::
   :maxdepth: 1

   interface
   integration
   units/sched
   units/precoder
   units/mapper
   units/ifft
   units/txout
   design_review
   verification

2. Clocks, resets and modes
===========================

Both clocks come from one reference, so their ratio is exactly 3.5 and only
their phase is unknown. They are treated as asynchronous for timing and for
clock-domain crossings. The clocks are listed in the following table.

==========  ==========  ====================  =====================================
Clock       Port        Frequency             Registers
==========  ==========  ====================  =====================================
clk_core    clk_core    107.52 MHz, 9.30 ns   every unit, output FIFO write side
clk_sample  clk_sample  30.72 MHz, 32.55 ns   output FIFO read side, front-end ports
scan shift  both ports  25 MHz, 40 ns         all scan flops, in mode ``shift``
==========  ==========  ====================  =====================================

Each domain has its own active-low reset port, ``rst_core_n`` and
``rst_sample_n``, and its own reset tree. A tree is a two-flop synchronizer
at the top level (``u_rst_core``, ``u_rst_sample``) followed by one retiming
flop (ulmod_reset_stage) in every unit of the domain and one for the top
level. The port clears the two synchronizer flops directly and reaches no
other flop. The synchronizer output clears every retiming flop of its domain
and is also its release: the retiming flop's D is a constant one, so it
follows the synchronizer output one edge later. When the port falls, the
synchronizer output falls with it and clears the retiming flops at once, so
the whole domain enters reset as soon as the port falls. Each retiming
flop's output to its unit is also held low while the synchronizer output is
low. In the hardware this changes nothing, since the clear already holds the
flop low, but it keeps a two-state simulation that starts the synchronizer
low and the flop high from leaving a unit out of reset until the first
clock edge. The release is resolved in the synchronizer alone, and all
retiming flops of a domain rise on the same clock edge. Each retiming flop is placed in its
unit's region and drives the asynchronous clears of that unit only, so that
every recovery path stays inside one region. The retiming flops are listed in
the following table.

=============================  ==========  ==============================================
Instance                       Clock       Resets
=============================  ==========  ==============================================
u_rst_top                      clk_core    enables of the two clock gates
u_sched.u_rst_stage            clk_core    parser and scheduler
u_precoder.u_rst_stage         clk_pre     transform precoder
u_mapper.u_rst_stage           clk_core    RS generator and mapper
u_ifft.u_rst_stage             clk_ifft    IFFT
u_txout.u_rst_core_stage       clk_core    output unit, FIFO write side, u_sample_seen
u_txout.u_rst_sample_stage     clk_sample  FIFO read side, u_core_seen
=============================  ==========  ==============================================

If a reset port is first high at rising edge e of its clock, the synchronizer
output rises at edge e + 1 and every retiming flop at edge e + 2, so the
registers of the domain are first clocked out of reset at edge e + 3. When
the synchronizer's first stage resolves late, each of these edges is one
later. The retiming flop adds one cycle of its clock to the release (9.30 ns
in clk_core, 32.55 ns in clk_sample) and nothing to the assertion. The first
transfer after a core reset is given in section 7 of the interface chapter,
and the effect of a reset on the other domain and the minimum length of each
reset in its section 9.

The two timing modes are ``func`` (``scan_en`` and ``scan_mode`` low) and
``shift`` (``scan_en`` high). Capture in test uses the functional clocks and
is not a timed mode. The precoder and the IFFT each run on a clock gate
(sg13g2_slgcp_1) whose enable is the ``active`` bit of the descriptor of its
stage, and whose test enable is ``scan_en``. Both gates are also held open
while ``u_rst_top`` is low. The retiming flops of these two units run on the
gated clocks, and so see every edge that the others see during a reset and
at its release.

3. Symbol timing and pipeline
=============================

A symbol moves through the pipeline in fixed symbol periods. A period lasts
7,728 core cycles for the first symbol of each slot (symbols 0 and 7) and
7,672 cycles for the others, which is 3.5 cycles for each of the 2,208 or
2,192 output samples (2,048 samples and a prefix of 160 or 144). Fourteen
periods make a subframe of 107,520 cycles. The scheduler counts periods from
``sf_strobe``. The work for symbol *i* of a subframe, whose input arrives in
period *n* = *i*, is given in the following table.

=======  ================  ===================================================  ======================
Period   Unit              Work                                                 Cycles of the period
=======  ================  ===================================================  ======================
n        ulmod_sched       stream samples into a precoder buffer, one per beat  at most 1,200 beats
n+1      ulmod_precoder    DFT between two precoder buffers                     about 1,100 to 7,100
n+1      ulmod_mapper      RS generation into a precoder buffer (DMRS, SRS)     the whole period
n+2      ulmod_mapper      mapping pass, precoder buffer to IFFT buffer         0 to about 1,100
n+2      ulmod_ifft        six passes between two IFFT buffers                  about 1,100 to 7,400
n+3      ulmod_txout       prefix, rotation, FIFO                               the whole period
=======  ================  ===================================================  ======================

A symbol whose last input arrives in period *n* therefore starts leaving in
period *n* + 3, and the six buffers rotate with no spare period.

3.1 Descriptors
---------------

Each symbol carries a descriptor (``desc_t`` in ``rtl/ulmod_pkg.sv``) from the
scheduler through every stage. Later stages read the descriptor of their own
stage and never the configuration registers, because the configuration of the
next subframe is already active at the input. The descriptors advance in the
first cycle of each period. The output unit latches its descriptor at that
boundary and starts the symbol on its own count, which trails the scheduler
by 0 or 56 cycles. The descriptor fields are listed in the following table.

===========  ======  ==================================================================
Field        Bits    Meaning
===========  ======  ==================================================================
active       1       enables the precoder and IFFT clock gates; txout sends zeros when low
kind         2       none, PUSCH data, DMRS or SRS
sym          4       symbol number in the subframe
zero         1       data late or incomplete, or DFT late, sent as zeros
n_prb        7       PUSCH PRBs, DFT size 12 x n_prb
prb_start    7       first PRB of this slot after slot hopping
tw_half      1       twiddle-table half used by the DFT
pb_in        2       precoder buffer that holds the input
pb_scr       2       precoder buffer used as DFT scratch
pb_end       2       precoder buffer where the DFT ends
ib_map       2       IFFT buffer written by the mapping pass and read by txout
ib_scr       2       IFFT buffer used as scratch
cp_long      1       prefix of 160 samples
level        5       alignment level T of the mapping pass
exponent     5       block exponent E written by the precoder
shift        10      whole samples dropped (positive) or padded (negative) by txout
rs           95      reference-signal parameters of the subframe
===========  ======  ==================================================================

3.2 Buffer rotation
-------------------

Each buffer is single-port, so one word is read or written in each cycle. The
buffers rotate by the following rules, and the RTL asserts each one.

* The precoder buffer that receives symbol *s* + 1 is the one that the DFT of
  *s* - 1 used as scratch and did not end in. It is free from about cycle
  7,100 of the period before when no TWIDDLE write pauses that DFT, so the
  stream has more than one period for 1,200 beats.
* The DFT of *s* uses as scratch the buffer where the DFT of *s* - 1 ended, and
  starts only once the mapping pass of *s* - 1 has read it out.
* The mapping pass of *s* writes the IFFT buffer that the transform of *s* - 1
  used as scratch. With six passes each transform ends where it started, so the
  IFFT buffers rotate by a running symbol count modulo 3.
* The IFFT buffer being read by txout is next written by pass 1 of a
  transform, about 1,100 cycles into the following period, by which time txout
  has read it out.

4. Memories
===========

Every SRAM sits behind a wrapper that ties the BIST inputs inactive, ``A_DLY``
to 1 and the bit masks to all ones, so that every write is a whole word. The
wrapper registers the read data beside the macro pins, so read data reaches
the unit two cycles after the request. The memories are listed in the
following table.

===================  ================================  ===============  ====================================
Instance             Macro                             Size (um)        Use
===================  ================================  ===============  ====================================
u_prec_buf0..2       RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x 336.46  precoder input, DFT passes, RS
u_ifft_buf0..2       RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x 336.46  mapping pass, IFFT passes, txout
u_twiddle            RM_IHPSG13_1P_1024x32_c2_bm_bist  416.64 x 336.46  DFT twiddles, two halves
===================  ================================  ===============  ====================================

A 64-bit word holds two samples: sample 2 *w* in bits 31 to 0 and sample
2 *w* + 1 in bits 63 to 32. A sample is {I[15:0], Q[15:0]} in two's
complement. At four IFFT lanes each IFFT buffer becomes two 512x64 macros,
with word *w* in bank *w* [0].

The twiddle table holds, in each half of 512 words, the first quarter of the
twiddles of one DFT size. A half is released for writing once no live
descriptor and no remaining symbol of the active subframe names it. IFFT
twiddles and rotation phasors are generated in logic, and no table exceeds
2,000 bits.

5. Arithmetic
=============

Every unit rounds with round-half-up shifts, ``rshift_round(v, n) =
floor((v + 2^(n-1)) / 2^n)``, and saturates to 16 bits. Products and sums are
exact integers until the rounding point that the unit's chapter names, so the
Python model in ``model/`` reproduces the RTL bit for bit. The gain of the
chain, for a data symbol of *N* points with input samples *x*, is

* precoder: DFT sum times 2^-E, where E counts the fixed shift of each pass
  and the extra bit of the range detector;
* mapping pass: times 2^(E - T), where T is the configured level, so the
  result no longer depends on E;
* IFFT: inverse DFT sum times 2^-6, one bit for each of the six passes;
* rotation: unit magnitude.

The block exponent of stepping A adds a bit for the next pass when any output
of a pass reaches half of full scale. Stepping B lowers that point to a
quarter of full scale.

6. Timing plan
==============

At the slow corner the SRAM clock-to-output is 7.27 to 7.58 ns over the
Liberty table, of the 9.30 ns period. With 5% late derate (7.65 ns) and 3%
setup uncertainty (0.279 ns), about 1.3 ns remain for the wire to the
register beside the pins and its setup time. Every SRAM output therefore goes
straight to a register, and the SRAM clock pins are clocked about 0.3 ns
ahead of the mean register arrival. Address and write data have over 5 ns.
Multipliers are pipelined to two or three stages, and no path through more
than one adder tree or multiplier stage ends in one cycle.

The port budgets are those of the limits, counted from the mean clock
arrival at the registers. The stream and ``sf_strobe`` have 4.2 and 4.9 ns
of input delay, ``s_axis_tready`` and ``err_flags`` 4.2 ns of output delay,
and the front-end outputs 14.6 ns against clk_sample. Every stream input and
``s_axis_tready`` is registered at the port.

The only crossings are the output FIFO (Gray pointers through two-flop
synchronizers), the reset synchronizers of each domain and their copies in
the other domain, and the FIFO status returned to the core for
``err_flags``. Both pointer buses carry ``set_max_delay -ignore_clock_latency``
of 9.30 ns, the shorter period, so that no more than one Gray step is in
flight, and ``set_false_path -hold``.

7. Floorplan
============

The outline is a 1.5:1 rectangle. Starting utilization is the synthesized
standard-cell area over the core area less the macro footprints, and it is
53%. The six 1024x64 macros cover 1.584 mm2 and the twiddle table 0.140 mm2,
1.724 mm2 in all. With the plan's 0.60 mm2 of cells, the core is 0.60 / 0.53 +
1.724 = 2.856 mm2, which at 1.5:1 is about 2,070 x 1,380 um. The outline is
fixed from the synthesized area at RTL freeze and recorded in ``runs/``.
The register clock gates of section 10 take the hold multiplexers out, so
the synthesized cells now fill 48.75% of the same core, and the floorplan
check holds the utilization at 53% or less.

The macros stand in three rows of 336.46 um. At freeze the core is
2,289.60 x 1,519.56 um, and the two horizontal channels share the remaining
510.18 um in proportion to the cell area of their units, 275.94 um for
channel B and 234.24 um for channel A. Channel A, the upper one, holds the
IFFT and txout. Channel B, the lower one, holds the precoder.
Each macro faces its pins to the channel whose logic uses it. The rows are
given in the following table.

=======================  ================  =============================  ==========================
Row                      West              Centre                         East
=======================  ================  =============================  ==========================
top, at the top edge     free, 500 um      u_ifft_buf0 (N)                u_ifft_buf1 (N)
middle                   u_prec_buf2 (N)   free, 500 um (mapper)          u_ifft_buf2 (FS)
bottom, at bottom edge   u_prec_buf0 (FS)  u_prec_buf1 (FS)               u_twiddle (FS), 83 um free
=======================  ================  =============================  ==========================

Macros block Metal1 to Metal4, and Metal5, the only signal layer over them,
runs horizontally. The two channels meet only through the free 500 um in the
middle row, where the mapping pass crosses from the precoder buffers to the
IFFT buffers. The IFFT buses stay in channel A between its three buffers and
the DFT buses in channel B. The IFFT fills the free west end of the top
row, txout the east end of channel A beside the front-end pins, and the
scheduler, which sends descriptors to every stage, sits beside the opening
in both channels. Clocks, resets, the stream, the strobe, the error flags and
scan are on the west edge, and the front-end interface on the east edge.

The grid uses the Metal1 rails of the rows and TopMetal1 vertical stripes,
and the block's supply pins are its TopMetal1 stripes. Every rail takes a
via stack to each TopMetal1 stripe of its net, so it is fed every 75.6 um.
Over the macros, Metal5 stripes cross the SRAM supply straps on Metal4 and
take vias up to TopMetal1. The core has no Metal5 stripes, because a Metal5
stripe runs along the rails and can reach a rail only by lying on it, and
the grid generator then joins the two with a single via array. Nothing is
drawn on TopMetal2, which belongs to the chip. Static IR drop is judged with
feed points where the chip's TopMetal2 straps cross the TopMetal1 stripes,
and is held within 3% (36 mV) per rail. The chip's straps are taken to run
east to west, 151.2 um apart, the first half a pitch above the core's lower
edge, which gives 310 feed points on each rail.

The grid is sized for a local density of 150 mW/mm2 (0.125 uA/um2 at
1.2 V), above the 137 mW/mm2 of the densest 75.6 um square in the workload.
Resistances are those of the kit's technology LEF, which the IR analysis
also uses. They are 0.135 ohm per square on Metal1, 0.103 on Metal5 and
0.021 on TopMetal1, 20 ohm per cut from Via1 to Via4 and 4 ohm per TopVia1
cut. Against the typical values of the kit's interconnect technology file,
they are 17 to 23% higher on the metals and 80 to 120% higher on the vias.
A rail carries the current of two half rows (0.95 uA/um), and a stack has
10 cuts on each level below Metal5 and 4 TopVia1 cuts (9 ohm). The 36 mV of
a rail is divided as in the following table, which also gives the size that
each share allows and the drop of the grid as built.

=====================  =====  ==================================  ========================  =======
Part                   Share  Allowed by the share                Built                     Drop
=====================  =====  ==================================  ========================  =======
Metal1 rails, 0.44 um  8 mV   stacks at most 470 um apart         stacks every 75.6 um      0.21 mV
Via stacks, 9 ohm      8 mV   stacks at most 940 um apart         71 uA a stack             0.64 mV
TopMetal1 stripes      10 mV  0.07 um of width per 75.6 um        4.0 um, 75.6 um pitch     0.17 mV
Metal5 over the SRAMs  6 mV   one stripe of each net per macro    4 of each net per macro   0.12 mV
Reserve                4 mV
Total                  36 mV                                                                1.1 mV
=====================  =====  ==================================  ========================  =======

A rail drops I r P^2 / 8 between stacks P apart, where I is its current per
unit length and r its resistance per unit length. A TopMetal1 stripe drops
J p r L^2 / 2 over its longest unfed span, the 83.2 um from the last strap
to the core's upper edge, where J is the density and p the stripe pitch.
The Metal5 row is for an IFFT buffer at 3.57 mW, which is fed through 40
TopVia1 arrays.

The grid is therefore much larger than the drop requires, and its size is
set by routing instead. The TopMetal1 pitch also sets which Metal2 and
Metal4 tracks the stacks block, so it is not widened. The 4.0 um width
costs no routing, since TopMetal1 carries no signals. Metal5 is the only
signal layer over the macros, so the SRAM stripes are 80.64 um apart, four
of each net across every macro. The grid takes 5.3% of Metal5 over the
macros, 0.8% elsewhere (the stack landings) and 10.7% of TopMetal1.

Each clock enters at the west edge and runs on a buffered trunk with a
double-width, double-spacing rule to the centre of its registers. Insertion
delay is aimed at 2.2 ns at the slow corner, within the 2.7 ns that the
neighbours are built to, with skew within 0.6 ns. Leaf clusters hold at most
8 sinks because of the kit's fanout limit. The tree builder is given
clusters of 6, which keeps leaf wires short and leaves room on each leaf
for a spare flop and an SRAM clock tap. The register clock gates of section
10 and their leaves are built apart from the tree and tapped onto it once
it is built. The spare flops are kept off the clock while the trees are
built. Each is then connected to a leaf that drives working registers, has
no register clock gate above it and still has room within 100 um, and an
ungated leaf keeps one place for an SRAM tap. A spare flop with no such leaf
gets a leaf buffer of its own.
A spare flop takes the clock of the unit around it. Among the precoder or
IFFT registers it runs behind that unit's gate, as the unit's registers do
in the RTL, and elsewhere in every cycle.

Spare cells are placed after global placement so that no standard-cell site
is more than 60 um from a group. A group holds one scan flop on the core
clock tree and a scan chain, a NAND2, a NOR2, two inverters, a MUX2, a tie
cell and an antenna diode (about 120 um2). Groups stand in staggered
rows across each free area of the rows, four in each channel and six in
each of the top west area, the opening and the east end. The rows are laid
out for a reach of 50 um, and the 10 um margin covers the groups moved off
the mouth blockages and in from the row ends. Every cell of a group but the
flop is fixed where it is placed, so legalization in later stages cannot
carry a site past the limit. The flop stays movable because repair may
resize it. At the spare stage 335 groups on a pitch of 91 um hold 3.66% of
the standard-cell area, and 3.34% once the tree and its repair are built.
The margin over 3% is for the cells that routing and the routed-layout ECO
still add, since the share is measured on the final layout. The spare area
of about 40,000 um2 takes 2.3 points of the utilization, and the margin
over 3% about 0.2.

During global placement the IFFT is fenced to the free west end of the top
row and the west part of channel A, and every SRAM read register is held in
the two rows beside its macro's pins. The other units are placed by their
connections: the mapper takes most of the middle opening, txout the east
end of channel A, and sched and the precoder channel B. The fence and holds
are removed before repair and detailed placement.

8. Scan
=======

Scan flops replace every register except synchronizer first stages. The 16
chains are stitched by placement. Chains 0 to 14 are on clk_core and chain 15
on clk_sample, and no chain holds more than 800 flops. In ``scan_mode`` the
outputs of the reset synchronizers and of every retiming flop follow their
reset ports, so that each asynchronous clear is controlled from its port
and no scan flop of the reset tree can reset a unit while the chains shift.

9. Stepping B
=============

Stepping B is a metal-only change on the routed database of stepping A, so
what it needs is built into stepping A.

* Each precoder range detector is a small module that tests the top bits of a
  pass output. Stepping A tests two bits, stepping B three. The change takes
  two inverters, a MUX2 and a NOR2 from a nearby spare group.
* The widened detector's new bit and its upper neighbour gain spare loads,
  and the new bit a path into the overflow flag. Stepping A's flow keeps
  1.3 ns more setup slack than the period asks on every path through write
  data bits 13, 14, 29, 30, 45, 46, 61 and 62 (a flow constraint only; on
  the layout of 9ccf338 stepping B missed setup there by 0.645 ns).
* The descriptor bit ``active`` enables the precoder and IFFT clock gates for
  its stage and makes txout send zeros when low. Stepping A sets it for every
  symbol of a subframe with any transmission. Stepping B also clears it for
  an empty symbol. The empty flag already exists in the scheduler, so the
  change is one gate.

10. Power
=========

The workload power is held at 70.0 mW or less. It is the typical-corner
power of the sustained workload test, computed from the activity of a
gate-level simulation of the whole test on the routed layout's extracted
parasitics. Release 1.0 took 93.52 mW, divided as in the following table.

=====================  =======  ======  =================================================
Kind                   mW       Share   Cells
=====================  =======  ======  =================================================
Flip-flops             35.61    38%     7,919 scan flops, nearly all clock-pin power
Clock tree             29.65    32%     1,477 sg13g2_buf_8 and 483 sg13g2_buf_16
Combinational          14.62    16%     u_ifft 6.34, u_precoder 3.96, u_txout 2.46
SRAM macros            13.63    15%     IFFT buffers 3.5 each, precoder 0.8, twiddle 0.6
=====================  =======  ======  =================================================

10.1 Register clock gates
-------------------------

Every register was clocked in every cycle, except behind the two unit gates
of section 2, which are open in each symbol that carries data. About 4.3 uW
of each flop's power is its clock pin, whether or not its data changes.
Synthesis therefore gives each set of registers that share a load enable a
clock gate (sg13g2_slgcp_1) in place of the enable's hold multiplexer. The
gate's enable is the registers' own load enable, and its test enable is
``scan_en``, so that every gated flop is clocked during scan shift. A set
needs at least 4 registers. The RTL is unchanged. The gated registers of
each unit are given in the following table, with their power in release 1.0.

==========  ======  =========  ========  ================================================
Unit        Gates   Registers  mW        Largest sets (enable)
==========  ======  =========  ========  ================================================
u_precoder  41      1,681      6.68      butterfly products, writer words (each pass)
u_sched     32      1,186      5.14      descriptors, configuration shadow and active
u_txout     38      1,116      4.57      FIFO words (write of each word), phasor stages
u_mapper    40      626        2.57      RS words (collecting), Gold generators
u_ifft      6       291        1.17      butterfly hold registers (hold enables)
Total       157     4,900      20.13
==========  ======  =========  ========  ================================================

Most of these registers change in under 3% of cycles (the descriptors and
configuration registers only on a packet), so their gates are closed nearly
all the time. The 47 gates of the precoder and the IFFT would sit behind
their unit's gate. Each of them instead takes the unit gate's enable as
well, through an AND2, and is clocked from ``clk_core``, so that no gate is
behind another and the unit's registers are clocked exactly as before.
Before the clock tree, each gate is copied until a copy clocks at most 8
registers within a half-perimeter of 50 um, and each copy is placed at the
centre of its registers, so that it drives them as a leaf buffer would
(1,838 gates on the placement of 9ccf338). Once the tree is built, a copy
whose registers see a slow-corner slew estimate over 0.18 ns is split in
two by location (74 of them there). The gates hang on a branch of their own
from the clock hub, with a tree for each free region, whose leaf buffers
drive up to 6 gates each. The hub's balancing sets the mean
arrival of the gated registers level with the free ones: their tree is
shallower than the free registers' by about the delay of the gate. No spare
flop is clocked through a register gate.

The gate's enable path must arrive before the clock's rising edge at the
gate, whose clock leads its registers by about 0.3 ns, and its hold is
checked at the fast corner against the same early clock. Both are timed
as clock-gating checks in every mode.

10.2 Clock tree
---------------

The trees drive about 3,000 free-running registers, 315 spare flops and the
gates, instead of 7,900 registers. Leaf buffers are sg13g2_buf_4, which
drives a leaf of up to 8 loads (under 40 fF) within the slew limit, in place
of sg13g2_buf_8. The tree builder's trees above the leaves take
sg13g2_buf_8, root included: with sg13g2_buf_16 there, 209 buffers took
5.1 mW of the tree stage's workload estimate. The trunks, the hub and the
forks keep sg13g2_buf_16, and only they have a non-default rule. A fork's
balancing delay is one sg13g2_buf_16 next to the branch, which drives its
wire, and sg13g2_buf_2 before it, about 0.12 ns each. After the taps the
tree is held in a window: the latest register arrival at 2.65 ns or less
(slow corner, placement estimate) and every register within 0.45 ns of it.
A leaf or gate copy that ends later moves its input to an earlier tree net
within 400 um, one that starts earlier takes an sg13g2_buf_2 at its input.
Registers on a tree net that also drives tree buffers get a leaf buffer of
their own, so that every register is one leaf below the tree. The
routed-layout ECO reads the register clock pins again on the extraction and
gives any leaf or gate copy whose first register is clocked over 0.50 ns
before the latest a small buffer at its input. It also delays the clock of
a capture register that is clocked before the register launching its
worst path, where every register of that leaf keeps 0.30 ns of setup and
0.15 ns of hold slack, and it repairs setup by sizing only. A spare flop
with no leaf within 100 um gets a leaf buffer of its own, tapped onto the
free-running tree where the arrival leads the registers by the leaf's
delay. Spare groups stand 91 um apart, and a leaf shared by two of them
broke the clock slew limit of 150 ps at the typical corner.

10.3 Combinational logic and SRAMs
----------------------------------

Each SRAM is enabled only on an access (``A_MEN`` is high in 58% of cycles
for an IFFT buffer, 26% for a precoder buffer and 33% for the twiddle
table), and its Liberty model gives no clock power with ``A_MEN`` low, so
the SRAMs are left as they are. The combinational power is mostly the IFFT
and precoder datapaths while they compute, and gating their registers stops
the hold multiplexers' inputs from toggling while they are idle. Operand
isolation was not added.

