=========================
Athlone-ULMOD interface
=========================

.. Sections 1 to 7 are kept with the parser and scheduler (ulmod_sched).
.. Sections 8 and 9 are kept with the output unit (ulmod_txout).

Athlone-ULMOD takes modulated symbols and configuration packets on one
32-bit AXI4-Stream in the clk_core domain and sends a continuous I/Q stream
to the transmit front end in the clk_sample domain. The subframe strobe
sets the block's symbol timing, and four sticky error flags report what went
wrong. This document gives everything that is seen at the ports.

Cycle numbers refer to clk_core. Cycle t is the clock period that begins
at rising edge t, and a signal "in cycle t" is the value sampled at the
edge that ends it. A beat is transferred in cycle t when s_axis_tvalid and
s_axis_tready are both high in cycle t.

1. Ports
========

The block has the ports in the table below. The front-end and scan ports
are described in sections 8 and 9.

=============== ===== ==== ========== ==========================================
Port            Dir   Bits Clock      Function
=============== ===== ==== ========== ==========================================
clk_core        in    1               core clock, 107.52 MHz
clk_sample      in    1               sample clock, 30.72 MHz, asynchronous
rst_core_n      in    1    async      core-domain reset, active low
rst_sample_n    in    1    async      sample-domain reset, active low
s_axis_tdata    in    32   clk_core   sample {I[15:0], Q[15:0]} or packet word
s_axis_tuser    in    1    clk_core   high on the first beat of a
                                      configuration packet
s_axis_tlast    in    1    clk_core   last beat of a packet or data symbol
s_axis_tvalid   in    1    clk_core   beat valid
s_axis_tready   out   1    clk_core   beat accepted, driven by a register
sf_strobe       in    1    clk_core   one-cycle pulse at each subframe start
err_flags       out   4    clk_core   sticky error flags, driven by registers
fe_iq           out   32   clk_sample output sample {I[15:0], Q[15:0]}
fe_valid        out   1    clk_sample output sample valid
scan_en         in    1               scan shift enable
scan_mode       in    1               scan test mode
scan_in         in    16   shift      scan chain inputs
scan_out        out   16   shift      scan chain outputs
=============== ===== ==== ========== ==========================================

Samples are two's complement with I in bits 31:16 and Q in bits 15:0.
Every input of the core domain is registered at the port before any logic
uses it, and s_axis_tready and err_flags come straight from registers.

2. Stream format
================

2.1 Packets and data symbols
----------------------------

The stream carries two kinds of packet, each ended by a beat with
s_axis_tlast high.

* A configuration packet has s_axis_tuser high on its first beat. Bits
  31:28 of the first beat give the packet type (0 NOP, 1 SUBFRAME,
  2 TWIDDLE). Types 3 to 15 are invalid.
* A data symbol has s_axis_tuser low on its first beat. Beat j carries
  sample j of the symbol's time-domain input, for j = 0 to 12 n_prb - 1.

Only the first beat's s_axis_tuser is examined, so s_axis_tuser on later
beats of a packet has no effect. Reserved bits of configuration words are
ignored.

2.2 Handshake
-------------

A beat is transferred in every cycle in which s_axis_tvalid and
s_axis_tready are high. The source may raise s_axis_tvalid at any time and
must hold the beat until it is transferred. s_axis_tready is the output of a
register and does not depend on s_axis_tvalid in the same cycle. The block
has a four-beat input buffer, and s_axis_tready falls before that buffer
fills and stays low while the block holds the stream off.

The stream is held off only for the reasons listed below, and a beat is
taken in every cycle in which none of them applies.

======================================== ======================================
Held beat                                Released when
======================================== ======================================
data symbol whose input period is more   the symbol's buffer is free (5.2)
than one period ahead, or whose buffer
is not yet free
SUBFRAME packet while a complete set is  the pending set becomes active at the
pending                                  start of the next subframe (3.3)
beat after the header of a TWIDDLE       no live symbol names the half (3.5)
packet whose half is not released
TWIDDLE payload                          the precoder grants the table port,
                                         within 16 cycles
any beat while the core domain is in     2 cycles after rst_core_n rises (7)
reset
beat after a TWIDDLE header or after a   after at most 2 cycles
cut (5.3), and first beat of a data
packet at a period start, at a flush or
right after a SUBFRAME or one-beat data
packet
======================================== ======================================

A held beat holds every beat behind it, because the stream is processed in
order. At most three beats are transferred behind a held beat.

3. Configuration packets
========================

3.1 NOP
-------

A NOP packet is one beat with s_axis_tuser and s_axis_tlast high and bits
31:28 equal to 0. It has no effect apart from ending the discard that
follows a core reset (section 7). A NOP header without s_axis_tlast sets
err_flags[1], and the beats up to the next s_axis_tlast are discarded.

3.2 SUBFRAME
------------

A SUBFRAME packet is six beats long and configures one subframe. The fields
are given in the table below. Field names are those of the model's
configuration dictionary.

==== ======= ============ ====================================================
Word Bits    Field        Meaning
==== ======= ============ ====================================================
0    31:28   type         1
1    31      pusch_en     PUSCH data and DMRS present
1    30:24   n_prb        PUSCH width in PRBs (one of the 34 valid DFT sizes)
1    23:17   prb_start0   first PRB of the PUSCH in slot 0 (symbols 0 to 6)
1    16:10   prb_start1   first PRB of the PUSCH in slot 1 (symbols 7 to 13)
1    9:5     level_data   output level of data symbols
1    4:0     level_dmrs   output level of DMRS symbols
2    31:23   cell_id      physical cell identity
2    22:18   delta_ss     sequence-shift offset
2    17      group_hop    group hopping enabled
2    16      seq_hop      sequence hopping enabled
2    15:12   n1_dmrs      cyclic-shift parameter of the cell
2    11:8    n2_dmrs      cyclic-shift parameter of the grant
2    7:4     subframe     subframe number, 0 to 9
3    31      srs_en       SRS sent in symbol 13
3    30      shorten      cell SRS subframe, no PUSCH in symbol 13
3    29      k_tc         SRS transmission comb
3    28:27   b_srs        SRS bandwidth index
3    26:25   b_hop        SRS hopping bandwidth
3    24:20   n_rrc        SRS frequency-domain position
3    19:17   n_cs_srs     SRS cyclic shift
3    16:7    n_srs        SRS transmission counter
3    6:2     level_srs    output level of the SRS symbol
4    31:24   m_srs[0]     m_SRS,0 in PRBs, at most 100
4    23:16   m_srs[1]     m_SRS,1 in PRBs
4    15:8    m_srs[2]     m_SRS,2 in PRBs
4    7:0     m_srs[3]     m_SRS,3 in PRBs
5    11:8    n_b[0]       N_1
5    7:4     n_b[1]       N_2
5    3:0     n_b[2]       N_3
==== ======= ============ ====================================================

The packet is rejected, with err_flags[1] set, in the cases below. A
rejected packet leaves the pending set unchanged.

* s_axis_tlast is high before word 5, or low on word 5 (the remaining beats
  are then discarded up to s_axis_tlast).
* pusch_en is 1 and n_prb is not a valid DFT size.
* pusch_en is 1 and prb_start0 + n_prb or prb_start1 + n_prb exceeds 100.
* subframe exceeds 9.

The 34 valid values of n_prb are 1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16,
18, 20, 24, 25, 27, 30, 32, 36, 40, 45, 48, 50, 54, 60, 64, 72, 75, 80, 81,
90, 96 and 100.

3.3 Pending and active sets
---------------------------

The block holds one pending set and one active set. An accepted SUBFRAME
packet becomes the pending set when its last beat has been checked. A packet
that is still arriving is never pending, so the start of a subframe cannot
activate a half-written set.

At the start of period 0 of every subframe the pending set, if there is one,
becomes the active set and the pending slot is emptied. If no set is
pending, the subframe has no active set and is sent empty (all zeros). A set
is activated at the first subframe start that follows it. A set whose last
beat is transferred at least 16 cycles before that start is activated
there. For a last beat within those 16 cycles the set is activated either at
that start or at the next one.

While a set is pending, the next SUBFRAME packet is held with s_axis_tready
low until the pending set has become active. It then becomes the new pending
set. A second configuration never overwrites one that has not taken effect.

3.4 TWIDDLE
-----------

A TWIDDLE packet writes one half of the DFT twiddle table. Its header is
given below, followed by N/4 payload words. Payload word k is
{re[15:0], im[15:0]} of exp(-j 2 pi k / N) for k = 0 to N/4 - 1. The block
only stores the words. The model's words are round(32767 cos(2 pi k / N))
and round(-32767 sin(2 pi k / N)).

==== ======= ============ ====================================================
Word Bits    Field        Meaning
==== ======= ============ ====================================================
0    31:28   type         2
0    27      half         table half written, 0 or 1
0    10:0    size         DFT size N, which must be 12 n_prb for a valid n_prb
==== ======= ============ ====================================================

A packet whose size is not 12 times a valid n_prb sets err_flags[1] and is
discarded up to s_axis_tlast, and the half is left unchanged. A packet of an
invalid size is discarded at once, also when its half is locked. A packet
with a valid size writes payload word k to table word 512 half + k. When
s_axis_tlast arrives before word N/4, or is low on word N/4, the half is
marked invalid, err_flags[1] is set, and any beats after word N/4 are
discarded up to s_axis_tlast. A packet of the right length marks the half
valid with size N when its last word is written.

The half is marked invalid when the write begins, so a half that is being
written matches no subframe. The source should send the payload without
gaps, because the precoder pauses its twiddle reads for as long as the
write lasts (300 cycles at N = 1,200).

3.5 Twiddle halves and the DFT size
-----------------------------------

When a set becomes active with pusch_en = 1, its DFT size 12 n_prb is
compared with both halves. The subframe uses half 0 if half 0 is valid with
that size, otherwise half 1 if half 1 is. If neither matches, err_flags[1]
is set and the subframe is sent without PUSCH (data and DMRS symbols
empty), while its SRS, if enabled, is still sent. A TWIDDLE packet counts
for a subframe when its last beat is transferred at least 16 cycles before
that subframe starts. For a last beat within those 16 cycles either outcome
may occur, as for SUBFRAME packets.

A half is locked while any symbol still needs it. A subframe that uses half
h locks it from its start until the end of the period in which the DFT of
its last data symbol is scheduled, whether or not that DFT runs. With data
in symbol 13 this is the end of period 0 of the next subframe, and with
symbol 13 shortened or taken by SRS it is the end of period 13. A pending
set with pusch_en = 1 also locks the half that it matches at that moment,
or both halves when both match, so a half cannot change between the check
of 3.5 and its use. A flush (4.4) releases both halves at once. A TWIDDLE
packet for a locked half is held, with s_axis_tready low, until the half is
released. The source therefore writes a new size to the half that the
current subframe does not use.

3.6 Packets that meet on one resource
-------------------------------------

The outcome of each case in which two requests meet is given below.

====================================== =======================================
Case                                   Outcome
====================================== =======================================
TWIDDLE write while a DFT reads the    the precoder pauses its reads, the
table                                  write takes the table port, the DFT
                                       resumes when the write ends
TWIDDLE write to the half that the     held until the half is released (3.5)
active subframe uses
TWIDDLE write to a half that the       held until the pending subframe has
pending set matches                    finished with the half (3.5)
TWIDDLE packet ending within 16 cycles may or may not count for that subframe
before a subframe start
SUBFRAME packet while a set is pending held until the next subframe start
SUBFRAME packet arriving across a      the start activates nothing of it; it
subframe start                         becomes pending for the next one
sf_strobe during any packet            no effect on the packet
flush during a configuration packet    the packet is completed normally
====================================== =======================================

4. Subframe timing and the strobe
=================================

4.1 Periods
-----------

The block works in symbol periods. Period i of a subframe (i = 0 to 13)
lasts 7,728 cycles for i = 0 and 7 and 7,672 cycles otherwise, so a
subframe lasts 107,520 cycles. Symbol i of a subframe is received in
period i, transformed in period i + 1, mapped and inverse transformed in
period i + 2, and sent by the output unit in period i + 3. Its data may be
received up to one period early (5.2).

The symbols of a subframe are classed as data, DMRS, SRS or empty by its
active set, as shown below. A subframe with no active set has 14 empty
symbols. A PUSCH that matched no twiddle half (3.5) counts as pusch_en = 0.

=============== ====================================== ======================
Symbol          Class                                  PUSCH position
=============== ====================================== ======================
3, 10           DMRS if pusch_en, else empty           prb_start0 / prb_start1
0-2, 4-6        data if pusch_en, else empty           prb_start0
7-9, 11, 12     data if pusch_en, else empty           prb_start1
13              SRS if srs_en, else data if pusch_en   prb_start1
                and not shorten, else empty
=============== ====================================== ======================

Every empty symbol, and every data symbol sent as zeros (5.3), appears at
fe_iq as its prefix length plus 2,048 zero samples.

4.2 The first strobe
--------------------

After a core reset, and after a flush, the block is idle until sf_strobe is
high. If sf_strobe is high in cycle t, period 0 of the first subframe begins
in cycle t + 2, and the nominal time of the strobe of subframe k is
t + 107,520 k. The period count then runs free. It is never set again by a
strobe until the next flush or reset.

The output unit begins transmission with symbol 0 of that first subframe in
its period 3, and the first sample with fe_valid high is the first prefix
sample of that symbol. Section 8 gives the latency to fe_iq.

4.3 Strobe displacement and shift
---------------------------------

Each later strobe is compared with its nominal time. A strobe in cycle s
that belongs to subframe k has the displacement d = s - (t + 107,520 k),
positive when the strobe is late. A strobe with -256 <= d <= 256 is
accepted. It does not move the period count. Instead the output stream is
moved by whole samples at the start of that subframe, and what is less than
a sample is carried forward.

One sample is 3.5 cycles, or 7 half cycles. The shift of subframe k is
computed in half cycles with the rule below, where d_0 = 0 and r_0 = 0 at the
first strobe.

* a_k = r_(k-1) - 2 (d_k - d_(k-1))
* shift_k = floor((a_k + 3) / 7), the nearest whole number of samples
  (7 is odd, so there are no ties), limited to the range -127 to 127
* r_k = a_k - 7 shift_k, which lies between -3 and 3 unless the limit
  applied

A positive shift_k drops the first shift_k samples of symbol 0 of subframe
k, counted from the first sample of its prefix. A negative shift_k sends
-shift_k zero samples ahead of the first prefix sample of that symbol. The
rotation phase of every sample that is sent is unchanged. The shift is
applied whether or not symbol 0 is empty. A strobe 56 cycles early gives
shift 16. A strobe that is one cycle later than its nominal time in each
successive subframe (d_k = k) gives the shifts 0, -1, 0, 0, 0, -1, 0
for k = 1 to 7, which is -2/7 of a sample per subframe.

4.4 Missing, doubled and displaced strobes
------------------------------------------

Each subframe start k has a window of cycles t + 107,520 k - 256 to
t + 107,520 k + 256. The first strobe in a window is accepted. The block
flushes in the three cases below.

* A strobe falls outside every window (displaced by more than 256 cycles).
* A second strobe falls in the window of an accepted one (doubled). The
  first strobe after reset or flush counts as the accepted strobe of
  window 0.
* No strobe falls in a window (missing). The cause is then taken to be in
  cycle t + 107,520 k + 257.

A flush is taken within 4 cycles of its cause, and a strobe in the cycle
after the cause is ignored. When the cause falls in the cycle of a period
boundary, the flags of that boundary (a twiddle mismatch at activation, or
err_flags[0] of a data symbol) may or may not be set. The flush sets
err_flags[2], ends every symbol in the pipeline, empties the active and
pending sets, releases both twiddle halves and stops the period count. The
strobe that caused a flush starts nothing. The block is then idle as in 4.2,
and the next strobe starts a new first subframe and a new transmission. The
data stream after a flush is handled as in 5.5. The samples at fe_iq around
a flush are given in section 8.

5. Data symbols and discard rules
=================================

5.1 Which symbol a data packet fills
------------------------------------

Data packets are counted from the last accepted SUBFRAME packet. The n-th
data packet after it (n = 0, 1, ...) fills the n-th data symbol of that
set's subframe, in the order 0, 1, 2, 4, 5, 6, 7, 8, 9, 11, 12, 13. The
set has 12 data symbols, or 11 when shorten or srs_en is set, and none when
pusch_en is 0. The attribution uses pusch_en from the packet, before the
twiddle comparison of 3.5.

A data packet is expected to hold exactly 12 n_prb beats. Beat j is
written to sample j of the symbol's precoder buffer, two beats to a buffer
word.

5.2 When data is taken
----------------------

The period of data symbol i is period i of its subframe. A data packet is
taken in its own period at once, and in the period before its own once the
precoder buffer that it fills is free. That buffer is the one in which the
DFT two symbols earlier did not end. It is free once that DFT has finished
(by cycle 7,100 of the period when no TWIDDLE write pauses it) or has been
aborted at the end of its period (6), or sooner when that symbol runs no
DFT. A
data packet whose period is more than one period ahead is held. Before the
first strobe (4.2), symbol 0 of the pending set counts as one period ahead,
so it can be taken while the block is idle, and symbol 1 waits for the first
period.

A data symbol is complete in time when all of its beats are transferred in
cycles up to and including the last cycle of its period.

5.3 Data that is not sent
-------------------------

A data symbol is sent as zeros and err_flags[0] is set in each case below.
The table also gives what happens to the rest of the packet. Every beat
that is not used is still taken, so a bad or unwanted packet never stalls
the stream.

================================= ============================================
Case                              Handling of the packet
================================= ============================================
no data packet arrives for the    nothing to take; the symbol is sent as zeros
symbol before its period ends
its first beat is transferred     taken and discarded up to s_axis_tlast
after its period ended (late)
its period ends before the last   the beats after the period are discarded up
beat (incomplete)                 to s_axis_tlast
s_axis_tlast before beat          the symbol is sent as zeros; the packet ends
12 n_prb - 1 (short)              there
s_axis_tlast low on beat          beat 12 n_prb and later are discarded up to
12 n_prb - 1 (long)               s_axis_tlast
================================= ============================================

A data packet beyond the data symbols of its set, including any data packet
for a set with pusch_en = 0, is discarded up to s_axis_tlast and sets
err_flags[0]. Data packets of a subframe that lost its PUSCH through a
twiddle mismatch (3.5) are taken by the normal rules, flagged as above when
they are late or malformed, and not sent. A symbol of such a subframe for
which no packet arrives sets no flag.

5.4 Data for the next subframe
------------------------------

Data packets that follow a pending set belong to the next subframe. They are
held until period 13 of the current subframe, when symbol 0 of the next
subframe is one period ahead, and then taken once its buffer is free. Data
symbols of the current subframe that have not been received by then are sent
as zeros with err_flags[0] at the end of their periods.

5.5 Data after a flush
----------------------

A flush ends the data symbol being received, and its remaining beats are
discarded up to s_axis_tlast. After that, data packets are discarded until
a complete SUBFRAME packet has been accepted, without setting err_flags[0].
A data symbol taken early for the next subframe before the flush is lost.

6. Error flags
==============

err_flags is held in registers that only a core reset clears. Each bit
stays set, and is set within 4 cycles of its cause except err_flags[1] for
a TWIDDLE packet. A header of an invalid size sets it 5 cycles after the
header. A TWIDDLE packet that ends on its header is held like any other
until its half is free and is judged only then, so it sets err_flags[1]
6 cycles after the header when the half is free, and within 4 cycles of the
release when the half is locked. Both figures hold when nothing is buffered
ahead of the header. The causes are listed in the table below.

==== ====================================================================
Bit  Set by
==== ====================================================================
0    a data symbol sent as zeros for any cause of 5.3, a data packet
     beyond the data symbols of its set, or a DFT that has not finished by
     the end of its period, which TWIDDLE writes during that period can
     cause because each pauses the DFT for its whole length (3.4). The DFT
     is then aborted at the end of its period and its symbol is sent as
     zeros.
1    a rejected SUBFRAME packet (3.2), a NOP header without s_axis_tlast, a
     packet of an invalid type, a TWIDDLE packet with an invalid size or
     length (3.4), or an active set whose DFT size matches no twiddle half
     (3.5)
2    a displaced, doubled or missing strobe (4.4)
3    an underrun or overrun of the output FIFO, reported by the output unit
     (section 9)
==== ====================================================================

Discarding that follows a core reset or a flush (sections 5.5 and 7) sets
no flag.

7. Core reset and stream recovery
=================================

rst_core_n clears the core domain asynchronously and is released through a
two-stage synchronizer and one retiming stage in each unit, on one edge for
every unit. While the core domain is in reset, s_axis_tready and err_flags
are low, the stream is not read and sf_strobe is ignored. If rst_core_n is
first high at rising edge e of clk_core, s_axis_tready is high from cycle
e + 3, and the first beat can be transferred in that cycle. The first
strobe that counts is one high in cycle e + 2 or later, and a strobe in an
earlier cycle is ignored. When the synchronizer's first stage resolves
late, both cycles are one later. The minimum reset length is given in
section 9.

A core reset empties the pending and active sets, marks both twiddle halves
invalid (the table contents are kept but no subframe matches them until
they are written again), clears err_flags and makes the block idle until the
first strobe (4.2).

A core reset can cut a packet in the middle, so the block first discards
every beat up to and including the first beat with s_axis_tlast high. It
then discards data packets until a complete SUBFRAME packet has been
accepted. Configuration packets in this second phase are handled normally.
A source that was between packets when the reset came sends a one-beat NOP
packet after the reset, so that the first phase ends on it.

A reset of the sample domain alone does not change s_axis_tready or
err_flags[2:0], and the core side goes on parsing the stream and counting
periods. Its effect on err_flags[3] and fe_iq is given in section 9.

8. Front-end interface and latency
==================================

8.1 Ports
---------

The front-end ports are listed below. Both are driven by registers on
clk_sample and change only at its rising edge.

========= ==== ==== ===========================================================
Port      Dir  Bits Function
========= ==== ==== ===========================================================
fe_iq     out  32   output sample {I[15:0], Q[15:0]}, zero while fe_valid is low
fe_valid  out  1    high from the first sample of a transmission until a reset
========= ==== ==== ===========================================================

8.2 Output stream
-----------------

While fe_valid is high, fe_iq carries a new sample in every clk_sample
cycle. There is no gap and no backpressure. The stream is the sequence of
symbols that the output unit sends, each made of its cyclic prefix and its
body. The prefix is the last CP time samples of the symbol's IFFT output,
with CP = 160 for symbols 0 and 7 of a subframe and 144 otherwise, and the
body is all 2,048 of them in order. Every sample is multiplied by
exp(j pi m' / 2048), where m' is -CP for the first prefix sample and counts
up through the prefix and the body, so the phase is continuous across the
prefix. The integer arithmetic of the product, its rounding and its
saturation to 16 bits are specified in section 3 of the output unit's
document.

An empty symbol, and a data symbol sent as zeros, appears as CP + 2,048
zero samples (4.1). At symbol 0 of each subframe the shift of 4.3 drops
samples from the start of its prefix or sends zero samples ahead of it.
fe_valid stays high through empty symbols, empty subframes and flushes, and
falls only at a reset (9.3).

8.3 Start of transmission and latency
-------------------------------------

A transmission starts with symbol 0 of the first subframe after a core
reset or a flush (4.2). If that first strobe is high in cycle t, fe_valid
rises, with the first prefix sample of symbol 0 on fe_iq, at the first
rising edge of clk_sample that comes more than 23,692 clk_core cycles after
rising edge t, or at the edge after it when a synchronizer flip-flop
resolves late. The latency is therefore 23,692 to 23,699 clk_core cycles
(about 220.4 us). For a given clock phase the first sample comes on one
of two consecutive clk_sample edges, and over all phases the uncertainty is
two clk_sample cycles.

Sample n of the stream, counted from the first, appears n clk_sample cycles
after the first one. A later symbol therefore begins at a fixed distance
from its strobe, apart from the whole samples moved by the shifts of 4.3.

8.4 Flush
---------

The output unit sends its samples in write slots, two in every seven
clk_core cycles. The slots are in cycles O + floor(7 k / 2) for
k = 0, 1, 2, and so on, where O is the cycle after the first transmission
start following a core reset, which is the cycle after period_start of
period 3 (4.2). Sample n of the stream is the word of slot k = 164 + n.

At a flush in cycle f, the slots up to and including cycle f keep their
samples and every later slot carries a zero word, so fe_valid stays high.
A flush in or before the cycle of slot k = 163 of the first transmission
after a core reset, the slot before its first sample, leaves the slots
empty, and fe_valid rises with the first sample of the next transmission.
The next transmission starts with the period_start of period 3 of the new
first subframe, in cycle s. Its first sample is in slot k = 164 + j, where j
is the first slot in or after cycle s + 1. The slots are not moved by a
flush, so this first sample comes 0 to 3 clk_core cycles later than the
latency of 8.3 gives, and the number of zero words between the last word
before the flush and the first word of the new transmission is the number
of slots between them.

8.5 FIFO
--------

The samples cross into clk_sample through a FIFO of 16 words. Its read side
starts when it sees 6 words written after the start of a transmission, and
then reads one word in every clk_sample cycle. Because the clocks have the
exact ratio 3.5, the fill stays between 6 and 11 words, and neither an
underrun nor an overrun occurs in operation.

An underrun is a clk_sample cycle with no word to read. It sends a zero
word with fe_valid high, and the stream continues one sample later. An
overrun is a write into a full FIFO. The word is lost, and the stream
continues one sample earlier. Either sets err_flags[3], which stays set
until a core reset. err_flags[3] rises two clk_core cycles after the cycle
of an overrun, and within five clk_core cycles of the clk_sample edge that
sends the zero word of an underrun.

9. Resets and clock domains
===========================

9.1 Clock domains
-----------------

The block has the two clock domains listed below. Their clocks come from
one reference with the ratio 3.5, but their phase is unknown, and every
signal between them crosses as between asynchronous clocks.

============ =========== ======================================================
Domain       Clock       Logic
============ =========== ======================================================
core         clk_core    every unit, the write side of the output FIFO
sample       clk_sample  the read side of the output FIFO, fe_iq, fe_valid
============ =========== ======================================================

9.2 Crossings
-------------

Every signal that crosses between the domains is listed in the table below.
Each two-flop synchronizer is a ulmod_sync instance, reset by the output
unit's retiming stage of its destination domain.

====================== ========== ========== ==================================
Signal                 From       To         Crossing
====================== ========== ========== ==================================
rst_core_n             port       clk_core   two-stage reset synchronizer,
                                             whose output clears and releases
                                             every clk_core retiming stage
rst_sample_n           port       clk_sample two-stage reset synchronizer,
                                             whose output clears and releases
                                             the clk_sample retiming stage
rst_core_n             port       clk_sample two-flop synchronizer, clears the
                                             FIFO read side
rst_sample_n           port       clk_core   two-flop synchronizer, clears the
                                             FIFO write side
FIFO write pointer     clk_core   clk_sample 5-bit Gray code, two-flop
                                             synchronizer per bit
FIFO read pointer      clk_sample clk_core   5-bit Gray code, two-flop
                                             synchronizer per bit
read side ready        clk_sample clk_core   two-flop synchronizer, enables
                                             FIFO writes
underrun flag          clk_sample clk_core   two-flop synchronizer, sets
                                             err_flags[3]
FIFO words             clk_core   clk_sample held, selected by the read pointer
====================== ========== ========== ==================================

Both pointer buses are bounded by set_max_delay of 9.30 ns with
-ignore_clock_latency and have a false path for hold, so that no more than
one Gray step is in flight. A FIFO word is written at least three clk_sample
cycles before the read side selects it, so its path needs a bound below two
clk_sample cycles, and the 9.30 ns bound of the pointers is sufficient.

9.3 Resets
----------

rst_core_n and rst_sample_n are asserted asynchronously and released through
a two-stage synchronizer and one retiming stage in their own domain. The port
clears only the synchronizer; its output clears the retiming stages, so
they enter reset with the port and leave it one edge after the synchronizer
output rises. If a
port is first high at edge e of its clock, the registers of its domain are
first clocked out of reset at edge e + 3 (section 2 of the specification). A
reset of either domain also clears both sides of the output FIFO. Each FIFO
side is cleared synchronously while it sees the other domain's reset port
low through a two-flop synchronizer, and the write side starts only after
the read side reports that it is cleared and released. FIFO transfers are
blocked, fe_iq is zero and fe_valid is low until both sides are out of
reset. The two resets can be released in either order.

Each reset must be held low for at least 4 clk_sample cycles (130.2 ns, or
14 clk_core cycles), and both clocks must run during the reset and for 8
clk_sample cycles after it. This length lets the other domain see the reset
and clear its side of the FIFO before the reset domain starts again. At
power-up both resets are asserted. What a reset of one domain alone does at
the ports is given in the table below.

=========================== ============================ ============================
Port behaviour              rst_core_n alone             rst_sample_n alone
=========================== ============================ ============================
core ports during and after as in section 7, with        s_axis_tready and err_flags
                            err_flags cleared            unchanged, periods go on
fe_valid and fe_iq at the   fe_valid falls and fe_iq     fe_valid low and fe_iq zero
start of the reset          becomes zero at the third    at once
                            clk_sample edge after
                            rst_core_n falls, or the
                            fourth; the samples before
                            it are the correct ones
fe_valid and fe_iq in the   fe_valid low, fe_iq zero     fe_valid low, fe_iq zero
first clk_sample cycle
after the release
restart of the stream       with the next transmission   15 to 21 clk_sample cycles
                            (4.2) and the latency of     after rst_sample_n rises,
                            8.3                          with the sample due at that
                                                         time; the samples due
                                                         during the reset are lost,
                                                         and the stream keeps its
                                                         timing against the strobe
=========================== ============================ ============================

A reset of both domains at once acts as rst_core_n alone, except that
fe_valid and fe_iq fall at once.

9.4 Scan mode
-------------

In scan_mode the outputs of every reset synchronizer and retiming stage
follow their reset ports, and the clears of the FIFO sides by the other
domain's reset are held off, so that each side is reset by its own port
only.
