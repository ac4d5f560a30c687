========================
IFFT unit (ulmod_ifft)
========================

1. Design
=========

``ulmod_ifft`` computes the 2,048-point inverse DFT of IFFT buffer
``desc.ib_map`` and leaves the time samples in natural order in the same
buffer. The transform takes six passes, one radix-2 pass followed by five
radix-4 passes. Each pass reads one buffer and writes the other, starting
with ``desc.ib_map`` and using ``desc.ib_scr`` as scratch, so that the sixth
pass writes ``desc.ib_map``. Every pass shifts right by one bit, so the result
is the inverse DFT sum times 2^-6.

The unit is sized by ``LANES``. At two lanes it reads one 64-bit word (two
samples) and writes one word in every cycle of a pass. At four lanes it moves
two words per cycle, one in each 512x64 bank of a buffer. Each word slot has
one butterfly engine, one twiddle generator and two complex multipliers, and a
shared controller sequences the passes and forms every address. The unit runs
on the gated clock ``clk_ifft``.

The unit is built from the modules in the following table, one per file in
``rtl/ifft/``.

======================  ==============================================================
Module                  Function
======================  ==============================================================
ulmod_ifft              pass sequencing, index maps, buffer requests, word slots
ulmod_ifft_butterfly    serial radix-4 and radix-2 butterflies for one word slot
ulmod_ifft_twiddle      twiddle from a coarse and a fine table, one complex product
ulmod_ifft_multiplier   three-multiplier twiddle product, rounding, saturation
ulmod_ifft_booth        radix-4 Booth rows of one signed product
ulmod_ifft_compressor   carry-save reduction of rows to a sum and a carry
======================  ==============================================================

2. Ports
========

The ports are those of ``u_ifft`` in ``rtl/ulmod.sv``. They are listed in the
following table, in which W is ``LANES``/2 and A is 10 at two lanes and 9 at
four lanes. Every output is driven by a register, except that at four lanes
``wr_addr`` and ``wr_data`` pass a bank swap multiplexer after their
registers.

==========  ====  =======  ===============================================================
Port        Dir   Bits     Use
==========  ====  =======  ===============================================================
clk         in    1        ``clk_ifft``, enabled for the whole period when ``desc.active``
rst_core_n  in    1        core reset port, clears the retiming stage at once
core_rst_n  in    1        synchronizer output, released through the retiming stage
scan_mode   in    1        the unit's reset follows ``rst_core_n`` while high
desc        in    desc_t   ``ib_map`` and ``ib_scr`` are sampled with ``start``
start       in    1        one-cycle pulse, mapping pass done
flush       in    1        abort to idle
done        out   1        one-cycle pulse with the last write of pass 6
rd_en       out   1        read request
rd_buf      out   2        buffer read
rd_addr     out   W x A    word address, or the row in bank k in bits k*9 + 8 to k*9
rd_data     in    W x 64   read data, two cycles after the request
wr_en       out   1        write request
wr_buf      out   2        buffer written
wr_addr     out   W x A    as ``rd_addr``
wr_data     out   W x 64   two samples per word, sample 2w in bits 31 to 0
==========  ====  =======  ===============================================================

A ``start`` while the unit is busy is ignored. ``flush`` takes effect in the
cycle in which it is high, and no request or ``done`` follows. ``flush`` is
sampled on ``clk_ifft``, so it must be raised while ``desc.active`` still
enables that clock.

3. Algorithm
============

3.1 Decomposition
-----------------

The input is X[b], bin b at sample position b, and the output is
x[k] = sum over b of X[b] W^(bk) times 2^-6, with W = exp(+j 2 pi / 2048).
The transform is a decimation in frequency on the bin index. Time index k is
written k = m0 + 2 m1 + 8 m2 + 32 m3 + 128 m4 + 512 m5, with m0 in 0..1 and
m1 to m5 in 0..3.

Pass 1 is radix-2. For n = 0..1023 it forms

* u0[n] = X[n] + X[n + 1024], multiplied by t(0);
* u1[n] = X[n] - X[n + 1024], multiplied by t(n).

This leaves two 1,024-point transforms, one for each m0. Pass p (2 to 6)
works on both halves alike. Within a half, the index n of a sample has 10
bits and splits into an upper part U (2p - 4 bits), a butterfly digit d
(2 bits) and a position r (s = 12 - 2p bits), n = U 2^(s+2) + d 2^s + r.
The pass replaces digit d by the output digit m:

* z[U, m, r] = (sum over d of j^(m d) y[U, d, r]) multiplied by
  t(r m 2^(2p-3)).

After pass 6 the index of a sample within half m0 holds the digits m1, m2, m3,
m4, m5, most significant first, and that sample is x[k].

3.2 Butterflies and rounding
----------------------------

Butterfly sums are exact. A radix-2 result is a 17-bit integer and a radix-4
result an 18-bit integer (at most 131,072 in magnitude). Each result z is
multiplied exactly by the 16-bit twiddle t(e) = (t_re, t_im), scaled so that
2^14 is one, and rounded once:

* Re = sat16(rshift_round(Re(z) t_re - Im(z) t_im, 15));
* Im = sat16(rshift_round(Re(z) t_im + Im(z) t_re, 15)).

The shift of 15 removes the twiddle scale and the one bit of the pass. The
twiddle t(0) is exactly (16384, 0), so results without a twiddle are rounded
by one bit. ``rshift_round`` and ``sat16`` are defined in section 5 of the
specification.

3.3 Twiddle generation
----------------------

Twiddle t(e) approximates exp(+j 2 pi e / 2048) for an 11-bit exponent e. It is
formed from the first octant, from two constant tables and one complex
product. The tables are listed in the following table, with values rounded
half up from the exact cosine and sine at 2^16 = 1.

======  =======  ===========================================================  =====
Table   Entries  Entry                                                        Bits
======  =======  ===========================================================  =====
coarse  32       C[i], (cos, sin) of pi i / 128, 17 and 17 bits               1,088
fine    9        F[k] = (2^16 - delta, sigma) for pi k / 1024, 5 and 11 bits  144
======  =======  ===========================================================  =====

Exponent e is split into the quadrant Q = e[10:9], the octant bit o = e[8], the
coarse index i = e[7:3] and the fine index k = e[2:0]. When o is 1 the mirrored
angle 512 - (e mod 512) is used, so i becomes 31 - i and k becomes 8 - k. Then

* T = C[i] F[k], an exact complex product;
* c0 = rshift_round(Re(T), 18), s0 = rshift_round(Im(T), 18);
* (c, s) = (c0, s0), or (s0, c0) when o is 1;
* t(e) = j^Q (c + j s), an exact rotation.

Both parts of T are positive, c and s lie in 0 to 16,384, and every t(e) lies
within 0.65 of 2^14 exp(+j 2 pi e / 2048) in each part.

4. Pass schedule
================

4.1 Buffers and storage order
-----------------------------

The passes are listed in the following table. The storage order gives the
word address bits, most significant first. In every order the two samples
of a word differ in the lane bit, which is b0 before pass 1 and m0 after it.
The layout after pass 5 moves m1[0] to address bit 0, so that it selects the
bank at four lanes in pass 6 as in the natural order.

====  ======  ==========  ==========  =================================================
Pass  Radix   Reads       Writes      Storage order written
====  ======  ==========  ==========  =================================================
1     2       ib_map      ib_scr      b9..b0
2     4       ib_scr      ib_map      m1, b7..b0
3     4       ib_map      ib_scr      m1, m2, b5..b0
4     4       ib_scr      ib_map      m1, m2, m3, b3..b0
5     4       ib_map      ib_scr      m1[1], m2, m3, m4, b1, b0, m1[0]
6     4       ib_scr      ib_map      m5, m4, m3, m2, m1 (natural order)
====  ======  ==========  ==========  =================================================

For each k = b9..b1, pass 1 reads the bin words with b10 = 0 and b10 = 1 and
then writes word n, which holds u0[n] and u1[n], for n = 2k and n = 2k + 1.
The lower lane forms u0 with t(0) and the upper lane forms u1 with t(n). A
word slot of a radix-4 pass reads the four words of one butterfly group,
d = 0 to 3, and writes them in digit order 0, 2, 1, 3. The two lanes of a slot
take the halves m0 = 0 and m0 = 1 of the same group, so they share one twiddle
in every radix-4 pass.

4.2 Four lanes
--------------

At four lanes, slot k always reads bank k. The groups of the two slots differ
in b0 in passes 2 to 4, in b0 and m1[0] in pass 5, and in m1[0] in pass 6. In
pass 1 the slots take neighbouring b9..b1 and slot 1 writes its two words in
reverse order. In passes 1 and 5 slot 0 can write bank 1, so the write address
and data halves are swapped on the bank bit of slot 0. Each slot has its own
twiddle generator, since the two slots need different twiddles.

5. Timing
=========

5.1 Cycle budget
----------------

A pass has S = 1,024 / W read steps. The request of read step n leaves in
cycle n + 1 of the pass and its data returns in cycle n + 3. The write of
write step w leaves in cycle w + 12. The next pass starts only after the last
write, because a buffer may not be read and written in one cycle, so a pass
takes S + 11 cycles. The budget is given in the following table, counted from
the ``start`` cycle to the ``done`` cycle.

===========  =========  =============  ==============
Lanes        Steps S    Pass (cycles)  Start to done
===========  =========  =============  ==============
2            1,024      1,035          6,211
4            512        523            3,139
===========  =========  =============  ==============

With ``map_done`` near cycle 1,100 of the period, the transform ends near
cycle 7,311 at two lanes.

5.2 Pipeline
------------

The register stages are listed in the following table for the result of
write step w, counted in cycles of the pass. Each stage holds at most one
adder tree or one multiplier stage, and the SRAM read data enters the first
stage directly.

=======  ==================================================================
Cycle    Stage
=======  ==================================================================
w + 4    twiddle exponent formed from the write step
w + 5    exponent register
w + 6    coarse and fine table outputs
w + 7    Re(T) and Im(T) with the rounding constant, in carry-save form
w + 8    c0 and s0 rounded, butterfly stage 2 result (18 bits)
w + 9    sample sum Re + Im, factors t_re, t_re + t_im and t_im - t_re
w + 10   k1, k2 and -k3 from Booth rows, in carry-save form
w + 11   final sums with the rounding constant, shifted by 15
w + 12   saturated write data, write request at the port
=======  ==================================================================

Butterfly stage 1 forms x0 + x2, x1 + x3, x0 - x2 and x1 - x3 of a lane, one
per cycle, from the held inputs and the arriving word. Stage 2 forms
a + c, a - c, b + jd and b - jd, one per cycle, from two delay registers.
The complex product uses three real products, k1 = t_re (Re + Im),
k2 = Re (t_im - t_re) and k3 = Im (t_re + t_im), with Re(z t) = k1 - k3 and
Im(z t) = k1 + k2. Each product is formed from eight radix-4 Booth rows of its
16-bit factor and reduced by full adders to a sum and a carry, so that the
only carry-propagate adders come after the last reduction. The radix-2 pass
passes stage 2 through with the same latency, and its lower lane selects the
unity twiddle.

6. Implementation figures
=========================

The figures in the following table come from ``tests/unit/ifft/synth_ifft.sh``,
which runs Yosys generic synthesis with the Kogge-Stone carry map and ABC
mapping to the slow-corner library, then OpenROAD buffering and sizing with
an ideal clock and no placement. The slack is therefore only a first check,
and it leaves recovery checks out, since the unplaced reset net of the unit
cannot be buffered there; the flow builds that net as a tree and sign-off
times it.

==============================  ===========  ===========
Figure                          2 lanes      4 lanes
==============================  ===========  ===========
cells                           16,167       32,284
flip-flops                      1,576        3,071
cell area (um2)                 231,817      458,025
worst setup slack at 9.30 ns    +1.74 ns     +0.45 ns
==============================  ===========  ===========

At two lanes the two multipliers take about 9,700 cells, the twiddle
generator about 3,600, the butterfly engine about 2,500 and the controller
about 300. The multipliers dominate because the kit has no full-adder cell.

7. Verification
===============

``tests/unit/ifft/run_ifft_test.py`` builds the testbench
``tests/unit/ifft/ifft_tb.sv`` with Verilator, or with Icarus when given
``--simulator icarus``. The testbench holds the unit, three ``ulmod_ifft_buf``
wrappers over the kit's SRAM models and a host port for loading and reading.
It runs 20 bin vectors at both lane counts: random vectors at full scale and at
levels 1,024 to 8,192 over the 1,200 used bins, QPSK, five single tones, DC,
zero, extreme values and five sign patterns that drive each radix-4 digit to
its largest sum. Every output word is compared with ``model/ifft.py``. Each run
also rotates ``ib_map`` and ``ib_scr`` over the three buffers, checks that the
third buffer is untouched, aborts one transform with ``flush`` in pass 3 and
repeats it, and checks the cycles from ``start`` to ``done``. The script exits
with a non-zero status on any mismatch, missing output, failed check or
reported assertion. Icarus takes about a minute per vector, so it is run on
the first six vectors with ``--cases 6``, and it gives the same words.

The same script compares ``model/ifft.py`` with ``ifft_float`` on the 11
unsaturated vectors and 20 more random vectors at levels 512 to 8,192. The
measured errors, in output LSB per I or Q component, are given in the
following table.

==================================  =========  =======
Error against the float reference   Measured   Limit
==================================  =========  =======
RMS over all samples                1.007      1.1
largest, samples 1 to 2,047         9.8        12
largest, sample 0                   21.7       24
==================================  =========  =======

Rounding half up is biased wherever a product is exact (twiddles of 1, j, -1
and -j), by a quarter LSB per rounding on average. The bias collects where
every output digit is 0, so sample 0 carries about 16 LSB of it in I and Q.

The RTL asserts, outside synthesis, that ``start`` never arrives while busy,
that ``ib_map`` and ``ib_scr`` differ, that each pass reads and writes the
buffers of the table in section 4.1, that no buffer is read and written in one
cycle, that ``done`` comes with the last write into ``ib_map``, and at four
lanes that each slot reads its own bank and the two slots write different
banks.
