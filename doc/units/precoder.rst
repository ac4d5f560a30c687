==========================================
Transform precoder (ulmod_precoder)
==========================================

1. Design
=========

``ulmod_precoder`` computes the DFT of N = 12 x ``desc.n_prb`` points for the
34 valid values of ``n_prb``, with block floating point on 16-bit stored
samples. It reads the symbol from precoder buffer ``desc.pb_in`` and runs up to
six passes that alternate between ``desc.pb_in`` and ``desc.pb_scr``, so the
result lands in natural order in ``desc.pb_end``. The result is the DFT sum
times 2^-E, and E is reported on ``exponent`` with the ``done`` pulse. The
unit runs on the gated clock ``clk_pre``.

The buffers move two samples per cycle, one 64-bit word read from the source
buffer and one written to the other. One butterfly engine serves the two
samples of every word (the two lanes) in turn, and one complex multiplier
applies the twiddles, one product per cycle. Radix-4 and radix-2 butterflies
need only adders. Radix-3 and radix-5 butterflies use shift-add products with
exact regroupings of the radix constants. The DFT of 1,200 points ends about
4,600 cycles after ``start``, well inside the budget of 6,000 cycles that also
covers a twiddle-write pause of 300 cycles.

The unit is built from the modules in the following table, one per file in
``rtl/precoder/``.

==========================  ===============================================================
Module                      Function
==========================  ===============================================================
ulmod_precoder              symbol parameters, pass plan, pass control, twiddle handshake
ulmod_precoder_fetch        buffer read addresses and tags, one pair of butterflies at a time
ulmod_precoder_twiddle      twiddle exponents and table reads, one per butterfly output
ulmod_precoder_butterfly    input gathering, pre-adds, radix products, output sums
ulmod_precoder_constant     shift-add product with a fixed and a switched radix constant
ulmod_precoder_multiplier   Booth twiddle multiply, rounding and saturation, two stages
ulmod_precoder_booth        radix-4 Booth digits of a 16-bit twiddle component
ulmod_carry_save_tree       reduction of many rows to sum and carry
ulmod_precoder_writer       output word assembly, write addresses, range detection
ulmod_range_det             range detector of one output component
==========================  ===============================================================

2. Ports
========

The ports are those of ``u_precoder`` in ``rtl/ulmod.sv``. They are listed in
the following table.

==========  ====  =======  ===============================================================
Port        Dir   Bits     Use
==========  ====  =======  ===============================================================
clk         in    1        ``clk_pre``, enabled for the whole period when ``desc_pre.active``
rst_core_n  in    1        core reset port, clears the retiming stage at once
core_rst_n  in    1        synchronizer output, released through the retiming stage
scan_mode   in    1        the unit's reset follows ``rst_core_n`` while high
desc        in    desc_t   ``n_prb``, ``tw_half``, ``pb_in``, ``pb_scr``, ``pb_end``,
                           sampled with ``start``
start       in    1        one-cycle pulse, accepted only when idle
flush       in    1        abort to idle, at a flush of the block
abort       in    1        abort to idle, for a DFT still running at the end of its period
done        out   1        one-cycle pulse in the cycle after the last write
exponent    out   5        block exponent E, valid from ``done`` until the next ``start``
rd_en       out   1        buffer read request
rd_buf      out   2        buffer read by the current pass
rd_addr     out   10       word address
rd_data     in    64       read data, two cycles after the request
wr_en       out   1        buffer write request
wr_buf      out   2        buffer written by the current pass
wr_addr     out   10       word address
wr_data     out   64       sample 2w in bits 31 to 0, sample 2w + 1 in bits 63 to 32
tw_rd_en    out   1        twiddle table read request
tw_rd_addr  out   10       ``tw_half`` x 512 + k
tw_rd_data  in    32       {re, im} of table word k, two cycles after the request
tw_req      in    1        the scheduler wants to write the twiddle table
tw_gnt      out   1        ``tw_req`` and no twiddle read in flight or to come
==========  ====  =======  ===============================================================

3. Algorithm
============

3.1 Passes
----------

The DFT is a decimation-in-frequency Stockham transform, which needs no
reordering. N factors as r_1 r_2 ... r_P in the order of ``dft_plan``:
radix-4 passes, one radix-2 pass if needed, then radix-3 and radix-5 passes.
Pass p has stride s_p = r_1 ... r_(p-1) (s_1 = 1) and m_p = N / (s_p r_p)
groups. For every q < s_p and every group index g < m_p, the pass takes the r
inputs

  x_k = a[q + s (g + k m)],  k = 0 .. r - 1,

and writes the r outputs

  b[q + s (r g + j)] = y_j,  j = 0 .. r - 1,

where output j >= 1 is multiplied by the twiddle W^e with e = s j g. Pass 1
reads ``pb_in`` and writes ``pb_scr``, pass 2 reads ``pb_scr`` and writes
``pb_in``, and so on, so an even pass count ends in ``pb_in`` and an odd one in
``pb_scr``. The pass plans of some sizes are given in the following table.

=========  ===========================  ==========
N          Radices, pass 1 first        End buffer
=========  ===========================  ==========
12         4, 3                         pb_in
24         4, 2, 3                      pb_scr
60         4, 3, 5                      pb_scr
972        4, 3, 3, 3, 3, 3             pb_in
1,152      4, 4, 4, 2, 3, 3             pb_in
1,200      4, 4, 3, 5, 5                pb_scr
=========  ===========================  ==========

3.2 Butterfly outputs
---------------------

With the radix constants C_r[m] (Q15, 32768 = 1), output j >= 1 is first formed
as the exact complex integer

  Y_j = sum over k of C_r[(j k) mod r] x_k,

and rounded to 18 bits, u_j = rshift_round(Y_j, 14 + F(r)) for the real and
imaginary parts. F(r) is the fixed shift of the radix: 1 for radix 2, 2 for
radix 3 and 4, 3 for radix 5. The twiddle product u_j W^e is exact and is
rounded once more,

  y_j = sat16(rshift_round(u_j W^e, 16 + d)),

where d is the detector bit of section 3.4. Output 0 needs no twiddle, since
C_r[0] = 32768 for every radix, and is rounded once from the plain sum,

  y_0 = sat16(rshift_round(x_0 + ... + x_(r-1), F(r) + d)).

The magnitude of each part of u_j is at most 65,536 (radix 2 and 4), 61,146
(radix 3) and 51,723 (radix 5), so 18 bits always hold it. The shift of pass p is
s_p = F(r_p) + d_p, and the exponent is E = s_1 + ... + s_P.

3.3 Twiddles
------------

The exponent e = s j g is below N. It splits as e = qd (N/4) + k with
k < N/4, and

  W^e = (-j)^qd T[k],  T[0] = (32768, 0),  T[k] = table word k for k > 0.

Index 0 is taken as exactly one and is never read, so every twiddle at a
multiple of N/4, and every twiddle of the last pass, is exact. Word k of half
h sits at address h x 512 + k and holds {re, im} of exp(-j 2 pi k / N). The
source sends re = round(32767 cos(2 pi k / N)) and im = round(-32767
sin(2 pi k / N)), rounded half away from zero, as ``twiddle_words`` in
``model/precoder.py`` does. Multiplication by -j maps (re, im) to (im, -re).

3.4 Block scaling
-----------------

The fixed shift F(r) absorbs the growth of a radix-r butterfly, and the
detector adds one bit for the next pass. d_1 = 0, and d_(p+1) = 1 when any
output of pass p, I or Q of either sample, has its two top bits different,
which is v >= 16384 or v < -16384. Outputs saturate, so an input beyond full
scale clips and never wraps. Inputs of complex magnitude up to 32767 stay
within full scale apart from rounding, because a radix-r butterfly grows the
magnitude at most r times, F(r) divides by at least r, and a twiddle has
magnitude at most one. QPSK with both components at 32767 has a magnitude of
1.41 times full scale and can saturate after a twiddle.

``model/precoder.py`` provides ``twiddle_words(n)``, ``dft(x, table_words)``,
which returns the samples and E, and ``dft_float(x)``. ``dft`` also takes
``detector_bits=3`` for stepping B.

3.5 Stepping B
--------------

Each of the four detectors (I and Q of both samples of a written word) is one
``ulmod_range_det`` on bits 15 and 14 of its component, a single XOR. Stepping
B tests three bits, v >= 8192 or v < -8192, which is (b15 XOR b14) OR (b14 XOR
b13). The metal change takes one spare group per detector: an inverter makes
NOT b13, a MUX2 with select b14 picks b13 or NOT b13 to give b14 XOR b13, a
NOR2 combines it with the existing XOR, and the second inverter restores the
OR. Bit 13 is already present on the write data.

4. Butterflies
==============

4.1 Input slots and pre-adds
----------------------------

The inputs of one butterfly sit in five slots s_0 to s_4. Radix 5 and radix 3
use s_k = x_k, radix 4 places x_0, x_1, x_2, x_3 in s_2, s_1, s_3, s_4, and
radix 2 places x_0, x_1 in s_1, s_2. Unused slots read as zero. One set of
pre-adds then serves every radix,

  p = s_1 + s_4,  m = s_1 - s_4,  g = s_2 + s_3,  h = s_2 - s_3,

  S = s_0 + p + g,  d = p - g,  u = m + h,

with A = 4 s_0 - p - g for radix 5, A = 4 s_0 - 2 (p + g) for radix 3 and A = 0
otherwise.

4.2 Outputs
-----------

The outputs are formed as Y = 2^13 A + P-term + B-term from the values in the
following table, where primes mean times 2^15. Radix 5 uses the exact
regroupings c1 + c2 = -16384, (c1 - c2)/2 = 18318, s1 - s2 = 11903 and
s1 + s2 = 50425 of C5 = (c1 - j s1, c2 - j s2, c2 + j s2, c1 + j s1), and
radix 3 uses C3[1] = -16384 - j 28378, so every Y equals the sum of section
3.2 exactly.

=====  =================================  ==================================================
Radix  Held values                        Outputs
=====  =================================  ==================================================
5      P = 18318 d, B1 = 31164 u -        Y1 = 2^13 A + P - j B1, Y4 = 2^13 A + P + j B1,
       11903 h, B2 = 50425 m - 31164 u    Y2 = 2^13 A - P - j B2, Y3 = 2^13 A - P + j B2
3      B = 28378 d                        Y1 = 2^13 A - j B, Y2 = 2^13 A + j B
4      h', m', d'                         Y1 = h' - j m', Y2 = -d', Y3 = h' + j m'
2      d'                                 Y1 = d'
=====  =================================  ==================================================

The products are formed by two shift-add units in non-adjacent form, each one
adder tree. One unit forms 18318 d, or 28378 d at radix 3. The other forms
31164 u minus 11903 h or 50425 m, that is B1 or -B2. A unit takes the real
part in one cycle and the imaginary part in the next. Radix 5 forms P and B2 in
the two cycles before its outputs and B1 in the first two output cycles, so
its outputs leave in the order 2, 3, 4, 1. The output sum is one four-row
adder tree with the rounding constant, and keeps bits 14 + F to 31 + F.

5. Datapath and schedule
========================

5.1 Lanes and reads
-------------------

From pass 2 on, s is a multiple of 4, so butterflies q and q + 1 of one group
read and write the same words. They form a pair, lane 0 in the low half of each
word and lane 1 in the high half, with the same twiddles. A pair takes
2 (r - 1) cycles: r reads in its first r cycles, lane 0's r - 1 outputs, then
lane 1's. Word k of pair n is read at n + k N / (2 r). Word 0 arrives while lane
1 still needs the previous pair's sample in that slot, so its high half waits
one cycle in a skid register. Pair n writes word j at q/2 + (s r / 2) g +
j s / 2, word 0 first and then in the order of lane 1's outputs.

Pass 1 pairs butterflies g and g + 1, whose inputs have the stride N/4 = 3
``n_prb``. With ``n_prb`` odd this stride is odd, so inputs 1 and 3 of the pair
straddle two words. The pass therefore reads six words per pair in six cycles:
input 1 of lane 0, inputs 0 and 2 of both lanes, input 3 of lane 0, input 1 of
lane 1 and input 3 of lane 1. With an even stride the same word is simply read
twice. Each lane writes its four outputs to words 2g and 2g + 1 of its own
butterfly. With N/4 odd the last pair has no lane 1, and its writes are left
out.

Every output j >= 1 passes the multiplier, so the multiplier sets the pace of
2 (r - 1) cycles per pair. Output 0 has its own rounding path. In pass 1 it is
written with output 1 of its lane, and in later passes it forms word 0 of the
pair, written just before lane 1's first multiplied output.

5.2 Pipeline
------------

The register stages of one butterfly are listed in the following table,
counted in cycles from its start t. Radix 2 runs every stage after t + 1 one
cycle earlier. Each stage holds at most one adder tree or one multiplier stage,
and the SRAM read data enters the slot registers directly.

==================  ================================================================
Cycle               Stage
==================  ================================================================
before t            slot registers loaded from ``rd_data``, two cycles after each read
t                   first pre-adds p, m, g, h of the lane
t + 1               second pre-adds S, A, d, u
t + 2               real parts of P and B2 (radix 3 and 5)
t + 3               imaginary parts, and P, B1, B2, A and S held for the outputs
t + 4 to t + r + 2  output sums, one per cycle, with output 0 rounded in the first
                    cycle and B1 of radix 5 formed in the first two
==================  ================================================================

Each output then takes three more stages, counted from its output-sum cycle c
in the following table. The twiddle read for cycle c is issued two cycles
earlier, so that its table word arrives in cycle c.

======  =======================================================================
Cycle   Stage
======  =======================================================================
c       output sum rounded to 18 bits, twiddle Booth digits rotated by (-j)^qd
c + 1   Booth rows of both products reduced to sum and carry
c + 2   carry-propagate add, shift by 16 + d, saturate into the write data
c + 3   write request
======  =======================================================================

The datapath runs exactly two cycles behind the request side. Reads, tags and
twiddle requests are issued in cycle n of the schedule, and the datapath
handles cycle n two cycles later, when the data arrives. The last word of a
pass is written about 2 r + 7 cycles after its last read request, and the next pass
issues its first read three cycles after that.

5.3 Cycle budget
----------------

Pass 1 takes 6 ceil(N/8) cycles and a later radix-r pass takes N (r - 1) / r
cycles, plus about 15 cycles each for the pipeline and the pass set-up. The
cycles from ``start`` to ``done``, measured by the testbench, are given in the
following table. The worst size is 1,152, with three radix-4 passes.

=========  ======  ==================  =======================
N          Passes  Cycles, no pause    With a 300-cycle pause
=========  ======  ==================  =======================
12         2       46
60         3       178
300        4       966
972        6       4,054
1,080      6       4,459
1,152      6       4,789               5,088
1,200      5       4,596               4,895
=========  ======  ==================  =======================

6. Twiddle-write pause
======================

The scheduler raises ``tw_req`` before it writes the other half of the
twiddle table. While ``tw_req`` is high the unit issues no request of any kind,
buffer or table, and both sides of the pipeline freeze together two cycles
apart, so every read in flight still lands in the cycle it was planned for.
``tw_gnt`` is ``tw_req`` and a registered flag that is set when no twiddle read
was issued in the previous cycle and ``tw_req`` was high. It rises at most two
cycles after ``tw_req``, and it is high whenever the unit is idle, also while
``clk_pre`` is gated. The DFT resumes in the cycle in which ``tw_req`` falls,
so a pause lengthens it by exactly the cycles that ``tw_req`` is high. Because
the table writes go to the other half, reads issued before the pause stay
valid.

7. Start, done and flush
========================

``start`` is accepted only when idle. It samples ``desc.n_prb``,
``desc.tw_half``, ``desc.pb_in``, ``desc.pb_scr`` and ``desc.pb_end``. ``done``
is a one-cycle pulse in the cycle after the last write of the last pass, and
``exponent`` stays valid until the next ``start``. ``flush`` and ``abort``
each return the unit to idle at the next edge and clear every token of the
pipeline. The scheduler raises ``abort`` in the last cycle of the period of a
DFT that it started and has not seen done. No read is issued in the cycle of
either and no request of any kind after it. A flush gives no ``done``, and
nor does an abort, except in the cycle in which the DFT ends by itself,
since ``done`` looks at ``flush`` alone; that DFT is then complete.

8. Implementation figures
=========================

The figures in the following table come from
``tests/unit/precoder/run_precoder.py --synth``, which runs Yosys with
``read_slang``, the Kogge-Stone carry map and ABC mapping to the slow-corner
library, then OpenROAD buffering and sizing with an ideal clock and no
placement. They are therefore first estimates.

===================================  ============
Figure                               Value
===================================  ============
cells                                17,489
flip-flops                           1,820
cell area (um2)                      249,343
worst setup slack at 9.30 ns         +1.45 ns
===================================  ============

The complex multiplier takes about 5,400 cells, the butterfly engine about
9,100 (of which the two product units take 2,000 and the output sums about
1,500), the writer 1,200 and the request side and control about 1,700. Roughly
700 of the cells are multiplexers that hold registers between loads, since the
kit has no flip-flop with an enable. The count is about twice the plan's
estimate of 8,000 cells, mostly because the kit has no full-adder cell and the
radix-3 and radix-5 sums are exact to 36 bits.

9. Verification
===============

``tests/unit/precoder/run_precoder.py`` builds the testbench
``tests/unit/precoder/precoder_tb.sv`` with Verilator into
``build/unit_precoder/``, or with Icarus when given ``--simulator icarus``,
which is slow enough to be used on a few cases picked with ``--only``. The
testbench holds the unit on a gated clock, three ``ulmod_sram_1024x64`` and one
``ulmod_sram_1024x32`` over the kit's SRAM models, and a host port that loads
the input, the twiddle half and junk in every other location. One run of 73
DFTs, back to back without reset, holds the cases below.

* Every one of the 34 sizes with random full-magnitude inputs, a third of them
  with a pause of random position and length, and random inputs inside the
  unit circle at 12, 24, 36, 60, 72, 1,152 and 1,200 points.
* Full-scale QPSK (components 23170), full-scale tones and DC at 12, 24, 36,
  60 and 1,200 points, and the 1-PRB QPSK symbol at 0.35 of full scale.
* QPSK with both components at 32767 at 36, 60 and 1,200 points, which
  saturates, and an all-zero input.
* Pauses of 300 cycles in the middle of 1,152 and 1,200 points, pauses of 1,
  2, 3, 17 and 300 cycles at random points, a pause from the first cycle, a
  flush in mid-DFT followed by a full DFT, and ``tw_gnt`` with the clock gated.

Every output word and the exponent are compared with ``model/precoder.py``.
The script also checks the cycles from ``start`` to ``done`` against 6,000,
the grant delay against 3 cycles and, outside the over-range cases, the model
against ``dft_float`` scaled by 2^-E. The testbench checks that ``done`` lasts
one cycle, that the third buffer is never touched and that no twiddle read meets
a table write. The script exits with a non-zero status on any mismatch,
missing output, failed check or reported assertion, and ``--corrupt`` shows
it failing on one flipped expected bit.

The error against the float reference over the case lists of seeds 1 to 10
is given in the following table, in output LSB of complex magnitude.

======================================  =========  =======
Error against the float reference       Measured   Limit
======================================  =========  =======
largest, any sample                     1.63       2.0
RMS over one DFT, largest               0.81
======================================  =========  =======

The RTL asserts, outside synthesis, that ``start`` never arrives while busy,
that no twiddle read is issued while ``tw_gnt`` is high, that ``n_prb`` is
valid at ``start``, that a pass never reads and writes one buffer, that each
pass reads the buffer the previous pass wrote, that the last pass ends in
``desc.pb_end``, and that the writer puts out at most one word per cycle and
none after the last of a pass.
