==================================
Parser and scheduler (ulmod_sched)
==================================

1. Design
=========

ulmod_sched takes the input stream, keeps the configuration sets and the
twiddle halves, counts symbol periods and builds the descriptor that each
symbol carries through the pipeline. What it shows at the block's ports is
specified in sections 1 to 7 of the interface document. This document gives
the internal behaviour that the other units rely on and that the model in
model/sched.py and model/ulmod.py follows.

The unit is split into the modules listed below.

===================== =========================================================
Module                Function
===================== =========================================================
ulmod_sched           connects the parts and asserts the stream-write hand-offs
ulmod_sched_input     port registers, four-beat buffer, s_axis_tready
ulmod_sched_parser    packet parser, data symbol writer, twiddle writes
ulmod_sched_config    pending and active configuration sets
ulmod_sched_twiddle   half state, size decode, half release
ulmod_sched_timing    period counter, strobe window, shift, flush, tx_start
ulmod_sched_desc      descriptor pipeline, buffer rotation, precoder start and abort
ulmod_sched_active    descriptor active bit (stepping B change point)
ulmod_sched_errors    sticky error flags
===================== =========================================================

2. Stream input
===============

The stream ports are registered before any logic. A registered beat enters
a four-entry buffer in the next cycle, and the parser takes beats from the
head of that buffer. s_axis_tready is a register whose next value is set
when the buffer count plus the registered beat plus the current ready is
below four. It depends on registered state only, so a beat that the parser
does not take never overflows the buffer, and a parser that takes one beat
per cycle keeps the stream at one beat per cycle.

Each entry has an old flag. At the end of every period_start cycle all
entries then in the buffer are marked old, and every later beat enters
unmarked. An old beat was therefore transferred at the port before the
period began, which is how the parser applies the deadline of a data
symbol at the port rather than at the head of the buffer.

3. Parser
=========

3.1 States
----------

The parser has the states given below. Reset leaves it in S_DROP, which
gives the discard through the first s_axis_tlast after a core reset.

=========== ===================================================================
State       Action
=========== ===================================================================
S_DROP      takes every beat, returns to S_IDLE after s_axis_tlast
S_IDLE      decodes the first beat of a packet
S_SUBFRAME  writes words 1 to 5 into the shadow set, commits at word 5
S_TW_HEAD   checks the registered TWIDDLE header against the 34 sizes
S_TW_WAIT   waits until the half is released, never in an advance cycle
S_TW_DATA   writes one payload word per cycle while tw_gnt is high
S_DATA      writes data beats into a precoder buffer
=========== ===================================================================

3.2 Data attribution
--------------------

A context register says which set the next data packet belongs to. It is
CTX_PEND after a SUBFRAME packet is committed, moves to CTX_ACT when that
set becomes active, and to CTX_STALE when the active set is replaced while
the context still points at it. A flush and a reset set CTX_NONE, under
which data packets are discarded without a flag. A count of data packets
since the commit gives the target symbol (count, plus one from 3, plus one
more from 9).

The target and the set's data symbol count are registered one cycle after
they change, so a data header waits one cycle after each change, and also
in every advance cycle and flush cycle. The decision for a data header is
made from these registers.

* The target is below the current symbol: late, discarded.
* The target is the current symbol: written at once (relation CUR).
* The target is the next symbol and the next buffer is free: written early
  (relation NEXT). For CTX_PEND this is target 0 in period 13, or at any
  time while the block is idle.
* Otherwise the header waits at the head of the buffer.

The relation of the symbol being written moves with each advance, NEXT to
CUR and CUR to PAST. In PAST the writer takes only old beats. A beat that is
not old, or an empty buffer with no old beat left, ends the symbol as late.

3.3 Completion and grace
------------------------

Three flags record a complete symbol by relation and shift with each
advance. At every advance the descriptor that leaves the input stage starts
a grace state. Grace ends when the PAST flag is set (the symbol completed
from old beats), or as soon as the writer is no longer writing a PAST
symbol, in which case desc_pre.zero is set for a data symbol and
err_flags[0] is raised. At most five old beats can remain after a boundary,
so grace lasts a few cycles. pre_start waits for the end of grace.

3.4 Twiddle writes
------------------

tw_req rises when S_TW_WAIT finds the half released and stays high until
the cycle after the last table write. A payload beat is taken only in a
cycle with tw_gnt and tw_req high, and the table write (tw_wr_en,
tw_wr_addr = 512 half + k, tw_wr_data) follows one cycle later from
registers. The half is marked invalid at the release and valid with its size
when the last word of a correct packet is taken.

4. Period counter and strobe
============================

sf_strobe is registered at the port. A registered strobe while idle is a
restart, which is an advance into period 0 of a first subframe. The period
counter, the symbol counter and a 17-bit subframe cycle counter then run
free. A registered strobe that belongs to an accepted window is seen at
subframe cycle 107,519 when it is on time, so the window is subframe cycles
107,263 to 107,519 and 0 to 255, and the missing check is made at cycle 256.

The displacement d is the subframe cycle minus 107,519 for an early strobe
and the subframe cycle plus one for a late one. The shift is then computed
over several cycles (displacement, difference, accumulator), and the
rounding divides by stepping the accumulator by 7 towards the range -3 to 3,
two cycles per step, with the quotient stopped at plus or minus 127. The
result is ready at most about 270 cycles after the strobe and is written
into the symbol 0 descriptor during period 0, which for a late strobe of
256 cycles still leaves more than 7,000 cycles.

A flush cause is registered into the one-cycle flush pulse. In the flush
cycle the block is already idle, and a strobe seen in that cycle is
ignored. tx_start is raised with the period_start of period 3 after each
restart.

5. Descriptors
==============

5.1 Pipeline timing
-------------------

The advance signal is high in the last cycle of a period, or in the restart
cycle. At the edge that ends it, desc_pre takes the descriptor built for the
closing symbol, desc_map takes desc_pre and desc_tx takes desc_map, and
period_start goes high. In the period_start cycle every descriptor
therefore already holds its new period's value.

The descriptor of the closing symbol is built combinationally from the
active set and the symbol counter, so no input-stage descriptor register is
needed. Activation happens at the same edge as the advance out of period 13,
which is why the build of symbol 13 still sees the old set. A restart builds
an idle descriptor for the symbol before the first.

5.2 Fields
----------

The fields that sched writes are given below.

=========== ==================================================================
Field       Value
=========== ==================================================================
active      subframe with any transmission (see section 8)
kind        class of the symbol, KIND_NONE when there is no active set
sym         symbol index 0 to 13
zero        set by grace (late or incomplete data) or when the DFT did not
            finish by the end of its period (set in desc_map)
n_prb       n_prb of the active set
prb_start   prb_start0 for symbols 0 to 6, prb_start1 for 7 to 13
tw_half     half chosen at activation
pb_*, ib_*  buffer rotation, section 6
cp_long     symbols 0 and 7
level       level_data, level_dmrs or level_srs by kind, 0 for empty
exponent    0, then pre_exponent captured at pre_done while in desc_pre
shift       symbol 0 only, section 4
rs          RS fields of the active set
=========== ==================================================================

6. Buffer rotation
==================

Precoder buffers follow In(s+1) = F(s-1), Scr(s) = End(s-1), End(s) =
Scr(s) for a data symbol with an odd pass count and In(s) otherwise, with
F(s) the one of In(s) and Scr(s) that is not End(s). The rotation does not
depend on zero, so a zeroed data symbol keeps its planned buffers. IFFT
buffers take ib_map from a count modulo 3 over all periods and ib_scr as the
next value.

Reset and flush leave an idle state in which desc_pre holds buffers
(2, 0, 2) and the next input buffer is 1, so the first three symbols use
every buffer. The following rules are asserted in every period_start cycle:
In and Scr are distinct, Scr(s) = End(s-1), In(s) = F(s-2) computed from
desc_tx, End(s) follows the pass count of dft_plan, and the IFFT rotation.
ulmod_sched also asserts that no stream write lands in a buffer of a
running DFT or in the buffer that the mapper has not yet released.

7. Precoder start and early input
=================================

The mapper is taken to read a precoder buffer in the period of desc_map
when desc_map.active is 1, desc_map.zero is 0 and desc_map.kind is not
KIND_NONE, and it pulses map_rd_done after its last read. A map_rd_done in
the period_start cycle is ignored.

pre_start is a one-cycle pulse for a desc_pre of kind data with active 1
and zero 0. It is raised after the end of grace and, when desc_map reads,
in the cycle after map_rd_done.

The buffer for an early data symbol is F(desc_pre). It is free when the DFT
that desc_pre needs has finished (pre_done seen), and, if that buffer is
End of desc_map, when the mapper has released it. The free flag is
registered and cleared in every advance cycle.

8. Stepping B change
====================

ulmod_sched_active computes the active bit of every descriptor. Its inputs
are subframe_tx (the active set has PUSCH or SRS), symbol_empty (the
symbol's class is KIND_NONE) and empty_gate, and active = subframe_tx AND
NOT (symbol_empty AND empty_gate). The module carries keep_hierarchy, which
Yosys honours when read_slang runs with --best-effort-hierarchy, so
empty_gate stays a port and both gates survive synthesis. Stepping A ties
empty_gate low at the instance u_sched/u_desc/u_active. Stepping B moves
that one connection to a high tie, which clears active, and with it
pre_clk_en and ifft_clk_en, for every empty symbol.

9. Unit verification
====================

tests/unit/sched/run.sh builds the directed bench ulmod_sched_tb with
Verilator and runs its tests. The bench stubs the precoder (fixed DFT time,
a twiddle read every fourth cycle) and the mapper (map_rd_done at cycle
1,100) and models the buffers. The tests are listed below.

=============== ===============================================================
Test            What it checks
=============== ===============================================================
basic           tready after reset, descriptor classes of three subframes,
                buffer contents at every DFT start, twiddle writes, flags
shift           desc.shift of 12 subframes against the rounding rule,
                including the limit of 127
strobe_errors   missing, displaced and doubled strobes, window edges at
                -256, +256 and +257, strobe ignored in the flush cycle
pending         second SUBFRAME held while one is pending
release         half released without its last DFT, and by a flush
reset_recovery  core reset in a SUBFRAME packet
data_errors     short, long, missing and extra data symbols
deadline        last beat in the last cycle of its period, and one cycle late
dft_deadline    DFTs that end in the last cycle of their period and one cycle
                before it, kept with their exponent; a DFT held past its period
                end, aborted, zeroed and flagged
twiddle_overrun twelve back-to-back TWIDDLE packets of the other half pause a
                DFT past its period end; the next symbol's DFT starts and ends
                in its own period
dft_unstarted   a needed DFT that never started, zeroed and flagged with no
                abort, and one started in the advance cycle, aborted
=============== ===============================================================

A monitor in every test requires ``pre_abort`` in exactly the advance cycles
in which a started DFT has not reported done, and the zero bit and
err_flags[0] only for a DFT not done by the end of that cycle.
