=============================================
RS generator and subcarrier mapper (mapper)
=============================================

1. Design
=========

``ulmod_mapper`` holds two engines that run side by side on the ungated core
clock. The RS generator works on the symbol of ``desc_pre``. For a DMRS or
SRS symbol it computes the reference-signal sequence of 3GPP TS 36.211,
section 5.5, and writes it in natural order into precoder buffer
``desc_pre.pb_in``, two samples per word, with exponent 0. The mapping pass
works on the symbol of ``desc_map``. In the first 1,033 cycles of the period
it reads the symbol from precoder buffer ``desc_map.pb_end``, aligns it to the
configured level and writes all 1,024 words of IFFT buffer ``desc_map.ib_map``.

Both engines sample their descriptor in the cycle after ``period_start``, so
they see the new period's values whether the descriptors advance at the edge
that raises ``period_start`` or at the edge that ends it. The RS generator
finishes within about 3,200 cycles, well inside the shortest period of 7,672
cycles. ``flush`` returns both engines to idle, with no buffer access after the
cycle in which it is high and no ``rd_done`` or ``map_done`` for the aborted
period.

The unit is built from the modules in the following table, one per file in
``rtl/mapper/``.

=========================  ===========================================================
Module                     Function
=========================  ===========================================================
ulmod_mapper               descriptor sampling, SRS position hand-over
ulmod_map_rsgen            RS sequencer, shared divider, word packing and writes
ulmod_map_hopping          sequence group u, base sequence v, cyclic shift
ulmod_map_gold             pseudo-random sequence c(i), eight steps per cycle
ulmod_map_srs_position     SRS start k0 with frequency hopping
ulmod_map_zc_setup         N_ZC, root q, phase period and phase steps
ulmod_map_prime_gap        N_ZC table
ulmod_map_short12          phase table for 12 subcarriers
ulmod_map_short24          phase table for 24 subcarriers
ulmod_map_phase            exact quadratic phase recursion
ulmod_map_sincos           sine and cosine of a binary angle, five stages
ulmod_map_sincos_table     33-point octant table
ulmod_map_divider          sequential restoring divider, one quotient bit per cycle
ulmod_map_pass             mapping pass
ulmod_map_align            alignment of one component, two stages
=========================  ===========================================================

2. Ports
========

The ports are those of ``u_mapper`` in ``rtl/ulmod.sv``. They are listed in
the following table. Every output is driven by a register.

==============  ====  ====  ===========================================================
Port            Dir   Bits  Use
==============  ====  ====  ===========================================================
clk             in    1     clk_core, not gated
rst_core_n      in    1     core reset port, clears the retiming stage at once
core_rst_n      in    1     synchronizer output, released through the retiming stage
scan_mode       in    1     the unit's reset follows ``rst_core_n`` while high
period_start    in    1     first cycle of a sched period
flush           in    1     abort both engines
desc_pre        in    149   descriptor of the RS generation stage
desc_map        in    149   descriptor of the mapping stage
rs_wr_en        out   1     RS word write to precoder buffer ``rs_wr_buf``
rs_wr_buf       out   2     ``desc_pre.pb_in``
rs_wr_addr      out   10    word index, 0 to M / 2 - 1
rs_wr_data      out   64    samples 2 w (bits 31 to 0) and 2 w + 1
rd_en           out   1     read request to precoder buffer ``rd_buf``
rd_buf          out   2     ``desc_map.pb_end``
rd_addr         out   10    word index
rd_data         in    64    read data, two cycles after the request
wr_en           out   1     IFFT buffer write, narrow 1024x64 view
wr_buf          out   2     ``desc_map.ib_map``
wr_addr         out   10    IFFT buffer word
wr_data         out   64    bins 2 w (bits 31 to 0) and 2 w + 1
rd_done         out   1     one-cycle pulse, precoder buffer released
map_done        out   1     one-cycle pulse, IFFT buffer complete
==============  ====  ====  ===========================================================

3. RS generation
================

The RS generator starts when ``desc_pre`` is active, not zero and of kind
DMRS or SRS. The sequence length is M = 12 h. For a DMRS h is ``n_prb``, the
PUSCH allocation of the slot. For an SRS h is ``m_srs[b_srs]`` / 2, so that
M = m_SRS,b 12 / 2 of section 5.5.3.1. Bit 0 of every ``m_srs`` field is
ignored, since the values of the SRS bandwidth tables are multiples of 4. A
length of 0 writes nothing. The slot number is ns = 2 ``subframe`` for
symbols 0 to 6 and 2 ``subframe`` + 1 for symbols 7 to 13, so the SRS of
symbol 13 is in slot 2 ``subframe`` + 1.

The sequencer runs the steps of the following table in turn. One restoring
divider with an 18-bit quotient serves all of them.

===============  ==============================================================  ============
Step             Work                                                            Cycles
===============  ==============================================================  ============
hopping          u, v and the cyclic shift, two runs of the Gold sequence        at most 750
SRS position     k0 of the SRS (SRS symbols only), handed to the mapping pass     at most 380
setup            N_ZC, q, phase period and the two phase steps                   about 110
generation       one sample every 2 cycles, one word every 4 cycles              2 M
===============  ==============================================================  ============

3.1 Group and sequence hopping
------------------------------

The pseudo-random sequence c(i) of section 7.2 is generated eight steps per
cycle. After 200 cycles from an initial value the low byte of x1 XOR x2
holds c(0) to c(7), and each further cycle gives the next byte. The values
taken from it are given in the following table, with N_ID = ``cell_id``.

=================  ==================================  ===================================
Quantity           Initial value                       Definition
=================  ==================================  ===================================
f_gh(ns)           floor(N_ID / 30)                    byte c(8 ns) to c(8 ns + 7), mod 30
v                  32 floor(N_ID / 30) + f_ss,PUSCH    c(ns)
n_PN(ns)           32 floor(N_ID / 30) + f_ss,PUSCH    byte c(56 ns) to c(56 ns + 7)
=================  ==================================  ===================================

The group is u = (f_gh(ns) + f_ss) mod 30, with f_gh = 0 when ``group_hop``
is clear. An SRS uses f_ss = N_ID mod 30 and a DMRS uses f_ss,PUSCH =
(N_ID mod 30 + ``delta_ss``) mod 30. The base sequence number v is c(ns) when
``seq_hop`` is set, ``group_hop`` is clear and M is 72 or more, and 0
otherwise. The cyclic shift index of a DMRS is n_cs = (``n1_dmrs`` +
``n2_dmrs`` + n_PN(ns)) mod 12, and that of an SRS is ``n_cs_srs``.

3.2 Base sequences
------------------

For M of 36 or more the base sequence is the Zadoff-Chu sequence of section
5.5.1.1. N_ZC is the largest prime below M, and the root is q =
floor((Y + 1) / 2) + v (-1)^Y with Y = floor(2 N_ZC (u + 1) / 31), which equals
floor(q_bar + 1/2) + v (-1)^floor(2 q_bar). For M = 12 and M = 24 the phases
phi(n) of Tables 5.5.1.2-1 and 5.5.1.2-2 give r(n) = exp(j phi(n) pi / 4).

4. Tables
=========

The constant tables are synthesized as logic. Their sizes are given in the
following table, and none exceeds 2,000 bits.

========================  =======  =========  ==========================================
Module                    Entries  Bits       Content
========================  =======  =========  ==========================================
ulmod_map_short12         360      720        code (phi mod 8) div 2 of Table 5.5.1.2-1
ulmod_map_short24         720      1,440      code (phi mod 8) div 2 of Table 5.5.1.2-2
ulmod_map_prime_gap       128      512        g with N_ZC = 12 h - 2 g - 1
ulmod_map_sincos_table    33       1,056      C(i) and S(i), 16 bits each
========================  =======  =========  ==========================================

The phase code maps phi = -3, -1, 1 and 3 to 2, 3, 0 and 1, so that the
angle phi pi / 4 is the octant {code, 1}. The octant table holds C(i) =
round(46340 cos(i pi / 128) / K) and S(i) = round(46340 sin(i pi / 128) / K)
for i = 0 to 32, with K = 1 + (pi / 256)^2 / 4. K centres the gain excess of
the linear step in the sine and cosine generator.

5. Fixed-point definition
=========================

5.1 Phase
---------

The phase of sample n is an integer Phi(n) in units of 2 pi / P with
P = 24 N. N is N_ZC for a Zadoff-Chu sequence and 1 for the short tables,
where q = 0. With c = 2 for a DMRS (alpha = 2 pi n_cs / 12) and c = 3 for an
SRS (alpha = 2 pi n_cs / 8),

  Phi(n) = (-12 q n (n + 1) + c N n_cs n) mod P.

This equals the phase of section 5.5.1 exactly, because -12 q n (n + 1) mod
P repeats with period N_ZC. The binary angle of sample n, 2^18 to the turn,
is

  a(n) = (floor((2^18 Phi(n) + P / 2) / P) + t(n) 2^15) mod 2^18,

where t(n) = phi(n) for the short tables and 0 otherwise.

``ulmod_map_phase`` produces a(n) without a multiplier. It holds Phi and its
first difference D as pairs (A, R) with 2^18 V + offset = A P + R and
0 <= R < P, starting from Phi(0) = 0 with offset P / 2 and D(0) = (K + c N
n_cs) mod P with K = (-24 q) mod P. Each sample adds D to Phi and K to D. The
remainders are added in one cycle and the angles, with the carries out of the
remainders, in the next. The setup finds the pairs of D(0) and K with two
divisions by P.

5.2 Sine and cosine
-------------------

``ulmod_map_sincos`` turns a(n) into one component per cycle, Q first, by the
following integer steps, with ``rshift_round`` of the arithmetic conventions.

1. Octant o = a div 2^15 and rest r = a mod 2^15. Folded f = 33280 - r for
   odd o, else r + 512. Index i = f div 1024 (0 to 32) and offset
   d = (f mod 1024) - 512.
2. Step s = rshift_round(201 d, 6), which is d pi to within 3 x 10^-4.
3. For I the table value used as base is S(i) when o is 1, 2, 5 or 6 and
   C(i) otherwise. For Q it is S(i) when o is 0, 3, 4 or 7 and C(i)
   otherwise. The other value of the pair is the correction value. The
   factor is +s with S(i) as base and -s with C(i) as base.
4. v = rshift_round(base 2^13 + floor(correction / 16) factor, 14).
5. The result is -v for I when o is 2 to 5 and for Q when o is 4 to 7, and v
   otherwise.

The amplitude is 23170, about 0.707 of full scale, and every result lies
within 23168 to 23171 in magnitude. The five stages are the fold, the table
read with 201 d, the signs, two 12 x 6 partial products and the final sum.
The sign of step 5 is folded into the base and the factor, with a rounding
constant of 8191 instead of 8192, which gives the same integer.

6. SRS position
===============

The start subcarrier k0 of section 5.5.3.2 is computed during RS generation
and handed to the mapping pass with the descriptor at the next
``period_start``. With m_b = ``m_srs[b]`` (bit 0 ignored), N_0 = 1 and N_b =
``n_b[b]`` for b = 1 to 3,

  k0 = (50 - m_0 / 2) 12 + ``k_tc`` + sum over b = 1 to ``b_srs`` of 12 m_b n_b.

The index n_b is floor(4 ``n_rrc`` / m_b) mod N_b for b <= ``b_hop``, and
(F_b(``n_srs``) + floor(4 ``n_rrc`` / m_b)) mod N_b above, with F_b of
section 5.5.3.2 and the product of N_b' taken over b_hop < b' < b (N_b_hop
counts as 1). ``n_srs`` is the counter value of the configuration. The term
b = 0 is always 0. A division by zero gives a quotient and a remainder of
zero, and k0 is clamped to at most 2047. Products are formed by repeated
addition, one term per cycle.

7. Mapping pass
===============

7.1 Order and placement
-----------------------

The pass visits word pairs j = 0 to 1023. Pair j holds subcarriers 2 j and
2 j + 1 for j < 600 and is written to IFFT word (j - 300) mod 1024, which is
bins (k - 600) mod 2048 for subcarrier k. Pairs 600 to 1023 are the unused
bins 600 to 1447 and are written with zeros. Pair j is visited in cycle
j + 3 after ``period_start``, its read is requested in cycle j + 4 and its
word is written in cycle j + 9.

The placement of each kind of symbol is given in the following table.
Samples whose subcarrier is 1200 or more are dropped.

====================  =============================  =====================================
Symbol                Sample i at subcarrier         Precoder words read
====================  =============================  =====================================
data or DMRS          12 ``prb_start`` + i           word j - 6 ``prb_start``, once
SRS                   k0 + 2 i, length M of 3        word floor((j - floor(k0 / 2)) / 2),
                                                     twice, one sample per pair
none, inactive, zero  none                           none
====================  =============================  =====================================

7.2 Alignment
-------------

Each component x is aligned from exponent E to level T = ``desc_map.level``
by

  out = sat16(x 2^(E - T)) for E >= T, and out = rshift_round(x, T - E)
  otherwise.

E is ``desc_map.exponent`` for data and 0 for DMRS and SRS symbols, whatever
the descriptor holds. ``ulmod_map_align`` computes both cases as
sat16(floor((x 2^s + 2^15) / 2^16)) with s = 16 + E - T clamped to 0 to 32,
by a left shift with overflow detection or a right shift by T - E - 1,
followed by one rounding increment.

8. Timing
=========

The cycle numbers of the handshakes, counted from ``period_start`` in cycle
0, are given in the following table.

==================  =================================================  =================
Event               Cycle                                              Measured maximum
==================  =================================================  =================
rd_done             last read request + 4, or 7 with no reads          607
map_done            1033, after the last write in cycle 1032            1033
last RS write       first RS write + 2 M - 4                           3159 (M = 1200)
==================  =================================================  =================

Every multiplier is two 12 x 6 partial products in one stage and their sum
in the next, and no cycle holds more than one adder tree. The read data is
registered before any logic. ``tests/unit/mapper/synth_mapper.sh`` maps the
unit with Yosys to the slow library (1.08 V, 125 C), with the Kogge-Stone
adders and the speed script of the flow, and times it in OpenROAD after
fanout repair, with an ideal clock, 0.279 ns of setup uncertainty and no
wires. Recovery checks are left out, since the unplaced reset net of the
unit cannot be buffered there (it read -3.68 ns once the reset stage's output
was gated by the synchronizer output); the flow builds that net as a tree
and sign-off times it. The results of the run in CI at ddeb497 are given
in the following table.

==========================  ================
Quantity                    Result
==========================  ================
cells                       10,395
flip-flops                  1,252
cell area                   0.151 mm2
worst setup slack           3.87 ns
==========================  ================

With the default adders of Yosys the unit has about 8,200 cells. Either
figure is above the plan's 5,000, mainly because of the four alignment lanes,
the sine and cosine pipeline and the phase recursion.

9. Verification and measured error
==================================

``tests/unit/mapper/run_mapper.py`` builds the Verilator testbench in
``build/unit_mapper/``, drives 125 periods of 7,672 cycles and compares every
RS word, every IFFT word and every handshake with ``model/mapper.py``. The
RS words written in one period are mapped by the next, through the buffer
model of the testbench. The run covers DMRS of 1, 2, 3, 6 and 100 PRBs and
eleven further sizes with group hopping, sequence hopping with v = 1 and
neither, SRS of 4 PRBs (length 24) and larger over every bandwidth
configuration of Table 5.5.3.2-4 with hopping across several ``n_srs``
values, data symbols at every alignment step from 2^-17 to 2^17 with
saturation, empty symbols, both descriptor timings and a flush in the middle
of a mapping pass and of a sequence. It exits non-zero on any mismatch, and
``--inject``, which changes one entry of the model's octant table, makes it
fail. ``tests/unit/mapper/run`` runs this test and then the synthesis script
of section 8.

The model is also compared with the floating-point sequences of section
5.5, ``rs_sequence_float``, at amplitude 23170. The error magnitudes are
given in the following table, in units of one LSB of the 16-bit output. The
test fails above 2.0 LSB.

====================================================  =========  =========
Quantity                                              Maximum    RMS
====================================================  =========  =========
sine and cosine, every 18-bit angle                   1.80       0.75
DMRS, every valid size, six configurations each       1.86       0.77
sequences of the unit test                            1.68
====================================================  =========  =========

Over every 18-bit angle the magnitude of the output lies between 23168 and
23171.
