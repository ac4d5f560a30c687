==============================
Athlone-ULMOD design review
==============================

1. Scope
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below gives the failing case, its
severity, the fix now in the specification, and the test or run of this
project that covers it. Section 3 holds a second set of cases, found by
reading the plan and the requirements with nothing run, which were then each
tested on the design.

2. First review
===============

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With two 100-PRB data symbols, symbol s+1 went into a buffer that the
       DFT of s used until cycle 6,600, leaving 1,072 cycles for 1,200 beats.
     - high
     - Symbol s+1 goes into the buffer that the DFT of s-1 used as scratch and
       did not end in.
     - Bench run workload (consecutive 100-PRB data symbols with DMRS between them) and the buffer hand-off assertions in ulmod_sched.
   * - DR2
     - Sizes S0, S1, S2 in three subframes: the twiddles of S2 overwrote the
       half that the DFT of symbol 13 still read in the next period 0.
     - high
     - The twiddle half travels in the descriptor and is released only once no
       live descriptor names it.
     - Bench run sizes (three sizes in consecutive subframes, tables sent as early as allowed).
   * - DR3
     - A 301-word twiddle packet at cycle 1,200 held tready low behind a
       running DFT until 6,600, and the next symbol missed its period.
     - high
     - A write to a released half takes the table port and pauses the DFT.
     - Bench run sizes (the 1,152 table at cycle 1,200 of a period, during a DFT and ahead of a full symbol); bench run twiddle_pause (in its later starts, table writes that pause a DFT past its period end, which is aborted and sent as zeros); precoder unit bench with 300-cycle pauses; scheduler unit tests dft_deadline and twiddle_overrun.
   * - DR4
     - Counting txout periods from the strobe put symbol 0 into a 7,672-cycle
       period, so the FIFO gained or lost 16 samples.
     - high
     - txout runs on its own count, three periods behind, each period as long
       as its symbol.
     - Bench run workload (every prefix length and symbol boundary at fe_iq over three subframes, against the model).
   * - DR5
     - Three Gray steps 9.30 ns apart could be in flight within one 32.55 ns
       destination period.
     - medium
     - Both pointer buses have set_max_delay of 9.30 ns.
     - The set_max_delay bound on both pointer buses in constraints/ulmod_func.sdc, timed by signoff. The bench part is not possible as written: txout writes every 3 or 4 core cycles, so the write pointer never steps on consecutive cycles.
   * - DR6
     - A 1-PRB QPSK symbol at 0.35 of full scale wrapped in the radix-4 pass.
     - high
     - Fixed shift per radix, one detector bit, saturation, exponent counts both.
     - Precoder unit bench (full scale at 12, 24, 36, 60 and 1,200 against the float reference) and bench runs sizes and strobe_shift (full-scale inputs, exact model match).
   * - DR7
     - Beats with no destination stalled the stream for good.
     - high
     - Every symbol that will not be sent is accepted up to TLAST and discarded.
     - Bench runs data_errors (missing table, short, long and late symbols) and reset_core (core reset in mid-symbol).
   * - DR8
     - rst_sample_n alone released the core-side pointers at an arbitrary point
       of the core cycle.
     - high
     - Each FIFO side is reset through its own synchronizer; minimum reset length.
     - Bench runs reset_core, reset_sample and reset_both (each reset at 130.2 ns in every cycle of the clock pattern), reset_sample also with 66 releases in 1 ns steps over every position of the write cadence, each restart checked word by word; txout unit bench, sample_reset_phase_0 to _6 among its runs; signoff crossings.
   * - DR9
     - A strobe 56 cycles early cut 16 samples of symbol 10; beyond 272 cycles
       the IFFT was cut with no flag.
     - high
     - Free-running period count; small shifts applied by txout, large ones flush.
     - Bench runs strobe_shift (56 cycles early and late) and strobe_flush (1,000 cycles early and late, doubled, missing).
   * - DR10
     - Sequences of 12 and 24 subcarriers are not Zadoff-Chu.
     - high
     - The mapper holds both phase tables.
     - Bench run strobe_shift (1- and 2-PRB PUSCH and a 4-PRB SRS against the model); mapper unit bench against the table values.
   * - DR11
     - Counting utilization over the whole core, the 60 um spare rule needed
       4.8 to 7.8% of cell area.
     - medium
     - Utilization over the core less the macros; about 150 groups in 3%.
     - scripts/spare_check.tcl on the placed and routed design (distance and area).

3. Second review
================

The cases below were found by reading the plan and the requirements, with
nothing run. Each was then given a directed test on the design, and the
outcome is in the last column. The following table lists them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - rst_sample_n alone, just before a clk_core edge, cleared the FIFO write
       pointer asynchronously while running core logic sampled it, and
       rst_core_n did the same to the read side under running fe_iq
       registers.
     - high
     - Each FIFO side is cleared synchronously when the other domain's reset
       is seen through a synchronizer, and transfers are blocked and fe_iq is
       zero until both sides are cleared. The minimum reset length is four
       clk_sample cycles (interface section 9).
     - Bench runs reset_core, reset_sample and reset_both, each reset in every
       cycle of the clock pattern; txout unit bench. The rule was in the specification before the RTL was written, and the run passes.
   * - R2
     - A shortened PUSCH with no SRS leaves symbol 13 empty. In stepping B
       its DFT never runs, so a half released only at the end of a DFT stayed
       busy and tready stayed low. A flush could do the same.
     - high
     - A half is released when no live descriptor names it. Descriptors
       retire at period boundaries on the ungated clock whether or not a DFT
       ran, and all retire on a flush.
     - Bench run shorten (empty symbol 13, then a new size in its half, and
       the same after a flush). The rule was in the specification before the RTL was written, and the run passes.
   * - R3
     - Strobe shifts of one cycle per subframe are 0.29 sample each. Rounded
       one at a time, they never move txout, which drifts from the pipeline.
     - high
     - The shift is accumulated in half core cycles, whole samples are
       dropped or padded at txout's next subframe boundary, and the remainder
       is carried (interface section 4).
     - Bench run strobe_shift (one cycle later in each of three subframes);
       scheduler unit bench over twelve subframes. The rule was in the specification before the RTL was written, and the run passes.
   * - R4
     - A configuration for subframe k+2 sent right behind the one for an
       SRS-only subframe k+1 overwrote it in the single shadow set.
     - high
     - Only complete sets become pending. A second SUBFRAME packet waits with
       tready low while a complete set awaits its strobe, and a strobe never
       activates a half-written set.
     - Bench run pending. The rule was in the specification before the RTL was written, and the run passes.
   * - R5
     - After a core reset in the middle of a twiddle packet, the held beat was
       parsed as a new packet header.
     - high
     - After a core reset every beat through the first TLAST is discarded,
       then data beats until a complete SUBFRAME packet. A source that was
       between packets sends a one-beat NOP.
     - Bench run reset_core (reset in the middle of a table, beat held, then
       NOP). The rule was in the specification before the RTL was written, and the run passes.

4. Closure findings
===================

The routed layout of e67a89f gave SIGNOFF FAIL. Each class of miss became a
finding, in the order in which each rests on the one before. The table gives
the failing case, the fix and the run that covers it; the figures of the
closed layout are in runs/signoff_closed.rst. C11 to C15 were found in the
flow runs after 6139f68 (runs/flow_dfdaf09.rst, runs/flow_830ccd6.rst),
C16 after the clean run of c9f3a36, and C17 and C18 after a run of
1d47128 from a fresh clone, which was stopped in global route.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - On one layout the flow read +0.183 ns at placement, +0.120 ns at
       global route and -0.654 ns in its ECO's extraction, while sign-off
       read -1.364 ns. The flow's vias were a tenth of sign-off's
       resistance, its capacitance had no corner scale, and its SPEF reader
       left every net name with a / on estimates.
     - high
     - Every stage takes sign-off's cut resistances and corner capacitance;
       extractions run in a session of their own and are read per corner
       with | as the divider. Repairs hold slews under 0.75 ns and loads
       under 0.2 pF, and setup is repaired with a 0.30 ns margin.
     - runs/timing_correlation.rst (extraction equal to sign-off on the ten
       worst setup and five worst hold endpoints); the correlation tables
       in runs/signoff_closed.rst and runs/signoff_e3d2404.rst (routed and
       final figures equal to sign-off's on every row).
   * - C2
     - 62 setup endpoints missed, worst -1.364 ns from subframe_cycle to the
       descriptor registers. The paths were two thirds wire: drive-1
       buffers and NAND3 gates on nets of 100 to 240 fF, slews of 1 to
       1.7 ns, 2,500 um of hops inside the scheduler.
     - high
     - The repairs see sign-off's parasitics and hold their own slew and
       load limits (C1). The west opening for the scheduler was examined
       and not built, since the mapper needs 684 um of the 696 um opening at
       its fence density (runs/setup_paths.rst).
     - runs/setup_paths.rst; sign-off slack on the layouts of 6139f68
       (+0.218 ns) and e3d2404 (+0.153 ns, runs/signoff_e3d2404.rst).
   * - C3
     - Recovery missed by 0.556 ns: one synchronizer per domain drove about
       7,300 clears across 2.3 mm. 20 pins over slew and 27 over
       capacitance on the same nets.
     - high
     - A retiming stage in every unit behind each domain's synchronizer,
       released on one edge (specification section 2); repairs with their
       own limits (C1) and again on the ECO's extraction. The stages are
       cleared by the synchronizer output, so the port reaches only the
       synchronizer (1451fb6), and each stage's output is also held low
       while the synchronizer output is (ddfe734), since a two-state
       simulation that started the synchronizer low and a stage high left
       the unit out of reset (txout unit bench, one random start).
     - Bench runs reset_core, reset_sample and reset_both (release in
       e + 3, first strobe in e + 2, resets in mapping passes); sign-off
       slack (recovery, removal) and electrical pass on the layout of
       6139f68, where sign-off crossings failed on the synchronizer's
       second stage feeding six unit stages. txout unit bench (75 runs);
       sign-off crossings alone on the tree stage's database of dfdaf09
       (8 of 8, runs/flow_dfdaf09.rst); sign-off crossings (8 of 8),
       slack and electrical on the layout of e3d2404
       (runs/signoff_e3d2404.rst).
   * - C4
     - The routed-layout ECO repaired setup to +0.165 ns on its own
       extraction, but its detailed route cut 26 of the 57 clock trunk
       wires that it had read from the database, and the clk_core port net
       lost its stub at the die edge, so the stage rejected its result.
     - high
     - The trunk wires are destroyed and laid again by the ECO's route; a
       one-point path on any net rejects the result, as does a SPEF that
       cannot be read or a repair that cannot be legalized. The ECO repairs
       to sign-off's design rules.
     - The ECO stage of the layout of 6139f68: taken, no cut wire,
       -0.646 to +0.197 ns (runs/signoff_closed.rst); of e3d2404: taken, no
       cut wire, 12 nets routed again (runs/signoff_e3d2404.rst).
   * - C5
     - Scan shift missed hold by 0.374 ns from rst_sample_n into
       u_sample_seen's first stage, a synchronizer of the other clock.
     - medium
     - The shift SDC bounds both reset ports into the other domain's
       observer as the functional one does, 40 ns without a hold check.
     - Sign-off slack in mode shift on the layouts of 6139f68 (hold
       +0.063 ns) and e3d2404 (hold +0.023 ns).
   * - C6
     - 83 of 331 spare flops had clock leaves of their own, one clock pin
       had 232 ps of slew at the typical corner, and one site was 62.1 um
       from a group.
     - medium
     - Groups laid out for a 50 um reach and fixed in place; spare flops
       connected after the tree to leaves that drive working registers.
     - scripts/spare_check.tcl (PASS, 50.7 um, 339 of 339 flops on shared
       leaves) and sign-off clocks (PASS) on the layout of 6139f68. The
       project's clock check read clk_core skew 0.611 ns there, over 0.6 ns,
       with the SRAM clock pins led by 0.30 ns for read paths that had
       1.17 ns of slack; the lead is 0.10 ns from 8eb95f5. The tree stage
       of dfdaf09 reads 0.318 ns over registers, with the SRAM pins at most
       0.187 ns ahead of the mean register arrival. On the layout of
       e3d2404 the clock check passes (clk_core 2.338 ns, skew 0.402 ns at
       the slow corner) and the spare check passes (51.3 um).
   * - C7
     - 2,588 of 7,327 registers and 231 SRAM inputs were not shown equal to
       the RTL: arrays joined into one word, tables retimed, state
       machines recoded, flops renamed, and 28 RTL bits that are constant
       or never read.
     - high
     - The flow's own synthesis script keeps arrays by word, state machines
       as written and register names; the constant and unread bits are not
       stored in the RTL.
     - Sign-off rtl on the layouts of 6139f68 and e3d2404, 7 of 7 items
       (runs/rtl_equivalence.rst).
   * - C8
     - Static IR drop of 5.85% (VDD) and 6.61% (VSS) at the east edge.
       Each core Metal5 stripe lay on a rail of its own net and fed it at
       one via array, with no stacks to TopMetal1 along 25 rails a net.
     - high
     - Every rail takes a stack to each TopMetal1 stripe of its net; no core
       Metal5 stripes; grid derived from a 36 mV budget (specification
       section 7).
     - runs/ir_drop_before.png, runs/ir_drop_after.png; sign-off ir on the
       layouts of 6139f68 (0.137%) and e3d2404 (0.129%).
   * - C9
     - The kit's antenna deck passes nets at SRAM edges whose gate is
       reached through a higher metal; the stricter copy of the deck had
       not been run.
     - medium
     - The stricter deck is run on the final GDS. On the layout of 6139f68
       it found ten gates over 220 at SRAM inputs (worst 267.2). From
       8eb95f5 every SRAM signal input but the clock, and every gate that an
       SRAM output drives, gets an sg13g2_antennanp before the tree (2,276
       diodes).
     - runs/antenna_strict.rst: ten gates over 220 on 6139f68, none marked
       on the GDS of e3d2404, which has the diodes. Release 1.0 has six
       gate shapes over 220 inside u_twiddle (223.6 to 234.9, below its
       address and clock pins), not repaired (runs/release_1_0.rst
       section 6).
   * - C10
     - Two control mutants of the mapper survive (93, 95).
     - low
     - No port shows either from the mutation runs' start state; both stay
       listed as misses (verification section 5), as does survivor 17 (18 before 1451fb6) of
       the reset tree. CI runs coverage with the bench and mutants.
     - Sign-off mutants (29 of 30, 18 of 20 control) and coverage (95.6%
       lines, 92.1% branches); CI.
   * - C11
     - On the netlist of 1451fb6 the global placer's last 32 iterations,
       after the mapper's fence had finished, spread the cells from 3.81 to
       5.69 m of wire: -12.0 ns at global placement, and after the tree
       -1.07 ns with 3.0 ns of clk_core insertion. Stopped at an overflow
       of 0.12, the placement of ddfe734 left 118 trial-route overflow in
       channel A's west half and 180 at global route, because the IFFT's
       twiddle multiplier had gone to channel B and sched to channel A.
     - high
     - The placer stops at an overflow of 0.12, after both timing-driven
       passes and before that phase (07128ac). The IFFT is fenced to the
       top row's free west end (830ccd6).
     - Placement trials and the clean run of 830ccd6 (runs/flow_830ccd6.rst):
       +0.351 ns placed with no trial-route overflow, and no overflow at
       global route.
   * - C12
     - The tree stage's setup repair strung one-load buffers in chains, 34
       in series (4 ns) on the precoder butterfly's paths, 298 in all:
       -1.829 ns after the tree of a3cd2bf.
     - high
     - The chains are removed after the repair, and setup is repaired
       again by resizing and pin swaps only (dfdaf09): -0.642 ns on the
       same database, no hold slack lost.
     - The tree stage of dfdaf09 (-0.569 ns, 298 chain buffers removed;
       runs/flow_dfdaf09.rst). The tree stage of 830ccd6 found no chain
       and met setup (+0.269 ns).
   * - C13
     - The routing and ECO stages timed about 2,000 tree buffers and nets
       whose names held an escaped /, which their SPEF reader dropped, on
       estimates; only the final stage renamed them.
     - medium
     - The tree stage gives them a plain / (130cce1).
     - unescaped_names in the tree stage's figures (1,984 on dfdaf09,
       1,940 on 830ccd6). On the layout of e3d2404 the flow's final stage
       read +0.153 ns setup and +0.023 ns hold, and sign-off +0.1529 and
       +0.0229 ns (runs/signoff_e3d2404.rst).
   * - C14
     - On the layout of 830ccd6 one SRAM input was over its slew limit at
       sign-off (u_ifft_buf2 A_DIN[54], 0.639 ns against 0.595 ns), driven
       by a buffer on the far side of the macro. The ECO's repair_design
       found it and sized nothing, since it has no estimate to try a size
       on once the wires are read from the SPEF.
     - medium
     - The ECO takes the driver of each slew miss that the repair leaves
       to the next buffer or inverter size (e3d2404).
     - Sign-off electrical of e3d2404, 19 of 19 (runs/flow_830ccd6.rst
       section 5, runs/signoff_e3d2404.rst).
   * - C15
     - Stepping B of 830ccd6 missed setup by 0.147 ns into
       u_precoder/u_writer.over. The ECO had left out every spare group
       with another net's Metal2 over an output (233 of 339), and the
       nearest free group to the high_im detector was 379 um away.
     - high
     - A group covered only by signal wires can be taken at a cost of
       50 um, and its covering nets are routed again with the touched ones
       (2f44f67); the splice keeps stepping A's wiring only for untouched
       nets (2572f2a).
     - Stepping B of e3d2404: groups 29 to 73 um from their gates, 40 nets
       routed again, and its sign-off (runs/signoff_e3d2404.rst).
   * - C16
     - The same sources synthesized to 73,717 cells in some checkout
       folders and 73,743 in others, so a clean make signoff rebuilt the
       signed-off layout only from a folder of the first kind. The source
       locations in the design carried the checkout's path.
     - high
     - Synthesis cuts the locations to the path inside the repository
       before it reads the design (9319226).
     - Synthesis in two folders of different kinds (byte-identical
       netlists), and CI at 9319226 in a folder of the second kind (a
       placed database byte for byte equal to the signed-off run's). Clock
       tree to GDS from such a folder not run (runs/signoff_c9f3a36.rst
       section 6).
   * - C17
     - C16 was not fixed. A fresh clone of 1d47128 synthesized 73,743
       cells again, from the same canonical design as the signed-off
       netlist. Inert changes to the caller's environment (LANG unset,
       env -i, the make command line) picked 73,743 cells, and each
       condition repeated its own netlist.
     - high
     - The mapping runs under env -i with a fixed list of settings and
       paths relative to a folder of its own (fb63a46). One ABC job at a
       time alone (6fa2493) was not enough. Cutting the source locations
       (9319226) stays.
     - Three clones under three callers (runs/determinism.rst), and two
       fresh clones of different name and depth with byte-identical
       netlists and placed databases.
   * - C18
     - The 73,743-cell netlist of C17 left 5,341 overflow in the
       placement report's trial route, where the signed-off one left none,
       and its global route did not converge. The mapper's, txout's and
       the IFFT's fences held 0.76 to 0.83 of their free area, above the
       target density of 0.72; once a full fence finished, the placer's
       step ran away (HPWL +26% to 4.47 m). The signed-off placement had
       been saved by the placer's divergence revert. Global route read
       setup 0.30 to 0.47 ns worse than sign-off, so its repair margin of
       0.30 ns was never reached.
     - high
     - Only the IFFT is fenced (164d876). Global route repairs setup to
       -0.25 ns, set from its correlation with sign-off (c98670c).
     - Both netlists placed with no trial-route overflow, also with 0.10
       more capacity held back on every layer (runs/routing_margin.rst),
       and the release run (runs/release_1_0.rst).

5. Power review
===============

The power plan of the specification's section 10 (register clock gates and
a lighter clock tree, for a workload power of 70.0 mW or less) was reviewed
before the build by a reviewer who had only the requirements and the
changed sections of the specification. The plan then tapped each gate copy
onto the finished tree and kept the gates of the precoder and the IFFT
behind their unit gates. Each finding is listed in the following table with
the fix in the build and the test or run that covers it. Figures marked
(est.) were the reviewer's estimates from the kit's Liberty, not results.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C19
     - With the kit's gate marked dont_use, Yosys's clockgate finds no
       cell from the Liberty, and with an explicit cell the test enable
       is left open or tied low, so no gated flop shifts while its load
       enable is low. Registers whose synchronous reset has priority over
       the enable are left ungated.
     - high
     - The gate cell is named explicitly after the fine mapping (per bit)
       and its test enable tied low; scan_replace moves every such test
       enable to scan_en and counts them (156). Synchronous-reset sets
       stay ungated.
     - scan_replace report (156 gate test enables); the scan shift check
       on the final layout; the self-test's held-enable chain, which
       must fail.
   * - C20
     - The enable of a gate must arrive before the gate's clock, which
       leads its registers, so an enable that was timed as a hold
       multiplexer's select has less time (about 0.75 ns less for a gate
       and leaf, est.). Placement times ideal clocks and cannot see it.
     - high
     - Each gate copy drives at most 8 registers directly, with no leaf
       buffer, so its clock leads them only by its own delay (about
       0.3 ns). The gates' clock-gating checks are timed and repaired in
       every stage after the tree.
     - Setup in every mode at the slow corner in sign-off; the tree
       stage's repair (setup +0.235 ns after it on the first build).
   * - C21
     - Taps onto the finished tree load its upper nets beyond what they
       were built for, and gates behind a unit gate sit on that unit's
       sparse tree, two gates deep (about 1.5 ns from the unit gate,
       est.).
     - high
     - Found in the build too: tapped gates pushed the precoder's tree to
       4.5 ns and the registers below them to 6.0 ns. Each gate behind a
       unit gate now takes the unit enable through an AND2 and is clocked
       from clk_core, and the gates hang on a branch of their own from
       the hub with their own trees, balanced against the free branches.
     - The routed layout of 9ccf338 (clk_core 2.574 ns at most, skew
       0.406 ns in the flow). Open on 53fea61, whose tree stage reads
       0.83 ns of skew (runs/power_1_1.rst section 6).
   * - C22
     - The weak gate cell drives 60 fF or more with a slow slew, and its
       delay moves with its load.
     - medium
     - Copies hold at most 6 registers within a half-perimeter of 40 um.
       With 8 within 50 um, sign-off read 158 ps on gated registers at
       the typical corner, over its limit of 150 ps (layout of 9ccf338).
     - Clock-pin slew in sign-off and in the project's clock check.
   * - C23
     - Hold between gated and free registers, and on scan paths, depends
       on tap errors and on the gate's spread from fast to slow corner.
     - low
     - Hold repair runs after the gates are in the tree, in both modes.
     - Hold at the fast corner in every mode in sign-off.
   * - C24
     - In capture, a gated flop loads only if its enable is high, and
       scan_en falling ahead of capture is not timed.
     - low
     - No change. Capture behaves as the hold multiplexer did, and test
       timing is outside the timed modes (section 2). Not tested.
     - Not covered: there is no capture test.
   * - C25
     - An enable whose source register has no reset is unknown in a
       four-state netlist simulation, and so are the gated clock and its
       flops. The four-state check runs on the RTL, which has no register
       gates.
     - medium
     - No change. The enables of the gated sets come from registers with
       resets or from their data paths, which the RTL check already
       holds known.
     - Not covered on the netlist: the four-state check runs on the RTL
       only. Sign-off's gate-level runs start from random states.
   * - C26
     - Spare flops on free-running leaves only leave the precoder and
       IFFT area without leaves in reach, and a spare flop under a unit
       gate differs from the RTL's clocking.
     - medium
     - A spare flop may sit on a leaf behind a unit gate, as that unit's
       registers do in the RTL, but never behind a register gate. One
       with no leaf within 100 um gets a leaf buffer of its own, tapped
       where the arrival leads the registers by the leaf's delay. Shared
       leaves of spare flops broke the clock slew limit (406 ps at the
       typical corner on the layout of 9ccf338). spare_check fails a spare
       flop behind a register gate, or alone on a net with no leaf
       buffer.
     - spare_check on the final layout, and its new self-test cases: a
       spare flop on a leaf buffer of its own passes, one behind a
       register gate or alone behind an inverter fails.
   * - C27
     - If stepping B's change reaches a load enable, the rewired enable
       cannot be repaired on metal, and a changed enable set would need
       a new gate.
     - high
     - Stepping B's change reaches only data inputs (the range detectors'
       flags and the active bit). Its synthesis uses the same gating.
     - Stepping B's sign-off on the layout of 9ccf338: frozen passed, but
       the path from u_precoder/first_q through the changed detectors
       into u_writer.over missed setup by 0.645 ns, and the reroute of
       pre_wr_data[61] shorted on Metal2. Not met.
   * - C28
     - Equivalence of a gated netlist with the RTL fails if the gate is
       taken as a black box.
     - high
     - Sign-off proves clock gates as enables; scan_en is held low in
       the comparison.
     - Sign-off's rtl and equiv checks on both revisions.
   * - C29
     - An RTL mutant cannot reach a synthesized gate, and a gate held
       open is not seen at the ports.
     - medium
     - No change: the RTL is unchanged, so the mutants and their draw are
       as in release 1.0. A gate held open is not tested.
     - Not covered: no test reads the gated clocks.
   * - C30
     - The 70.0 mW goal may not follow from the plan's figures: the
       reviewer put the clock-pin energy of a flop at about 2.3 uW and
       the saving at about 20 mW (est.), and several large sets load in
       most cycles.
     - high
     - The power is judged at sign-off on the routed layout.
     - Sign-off's power on the layout of 9ccf338 with 3 open gate clock
       pins connected by hand: 70.81 mW, the flip-flops 15.09 mW and the
       tree 11.26 mW less, the gates 4.57 mW more (runs/power_1_1.rst).
       Not met.
   * - C31
     - A gate on a small set, or on a set whose enable is high in most
       cycles, costs more than it saves.
     - medium
     - Sets need 4 registers. Per-set duty is not yet used to leave sets
       ungated.
     - Not covered: the gates' own power (2.5 uW each on the layout of
       9ccf338) is known only in total (runs/power_1_1.rst section 5).
   * - C32
     - A gate in clk_sample whose enable comes from the other domain can
       glitch the gated clock.
     - medium
     - The clk_sample registers keep their multiplexers; the FIFO's read
       pointer was the only set there.
     - Sign-off's crossings check on both revisions.
   * - C33
     - A power figure before routing is only as good as its activity and
       parasitics.
     - medium
     - The flow's estimate simulates the whole workload test on the
       database's netlist and uses placement or global-route parasitics.
       On release 1.0 it read 92.15 mW after the tree and 94.58 mW on the
       final database, against sign-off's 93.52 mW.
     - ``make power-tree-estimate`` reads a gated database with the pin
       activity of an earlier sign-off run, since Verilator stops with an
       internal fault when it builds the SAIF trace of a gated netlist. On
       the layout of 9ccf338 it read 69.25 mW at the tree stage and
       69.49 mW on the final database, against sign-off's 70.81 mW
       (runs/power_1_1.rst section 3).

6. Review of the tree for power
===============================

The second version of the clock tree (sg13g2_buf_8 trees, small fork pads,
gate copies split by slew, the arrival window) and the stepping B margin
changed sections 7, 9 and 10 of the specification. They were reviewed by a
reviewer who had not written them, with the requirements, the plan and the
changed sections, and the flow scripts for reference. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C34
     - The margin for stepping B covered only the new bit and the bit
       above it. The changed detectors also put a spare NOR2 and inverter,
       0.32 to 0.49 ns for each group 34 to 73 um away (est.), into the
       paths from the top bit of each pair through the existing pair
       gates. At 0.52 ns of stepping A slack, as on 9ccf338, stepping B
       would miss by 0.11 to 0.46 ns (est.).
     - high
     - Bits 15, 31, 47 and 63 join the flow's max delay (7c70820). Nets on
       the far side of an inverter that drives a bit are still not in it.
     - Stepping B's sign-off slack; the flow's global-route and ECO slack,
       which include the margin.
   * - C35
     - The fork pads do not add 0.12 ns each. The first (sg13g2_buf_16)
       adds 0.14 to 0.17 ns and the sg13g2_buf_2 before it 0.15 ns
       (est.), so a branch can still end up to 0.11 ns after the latest
       and raise the next round's target.
     - medium
     - None. The pad count rounds down, and the balancing stops in four
       rounds.
     - The tree stage's balance rounds (spread at the last round) and the
       project's clock check on the routed layout.
   * - C36
     - A window move can hang a 400 um tap on a register leaf, and a split
       gate copy could go 800 um away. Two such taps on a sg13g2_buf_4
       leaf of 6 registers give 0.175 ns at the typical corner (est.),
       over the 150 ps limit, and nothing checked register pin slew after
       the window.
     - medium
     - Leaf buffers over the slew estimate are sized up after the window,
       and split copies are tapped within 400 um (fd45170).
     - Figure clock_leaves_sized_after_window; sign-off clocks on the
       routed layout.
   * - C37
     - The ECO route's rounds free any held signal net named in a marker
       and route it again without timing, and a clock net typed SIGNAL
       could have been freed. A freed net 60 um longer on a nand2_1 loses
       0.09 ns (est.), which no metal change can win back.
     - medium
     - Clock nets are never freed (ba26bcd). The timing of freed nets is
       not checked before sign-off.
     - Stepping B's sign-off slack; eco_routed.txt lists the freed nets.
   * - C38
     - The window is only printed, not enforced, and it leaves out the
       SRAM clock pins, which the project's clock check counts. The
       routed skew has read 0.03 to 0.08 ns over the tree stage's
       estimate.
     - low
     - None at the tree stage. The routed-layout ECO pads any leaf or gate
       copy whose first register is clocked over 0.50 ns before the latest
       on the extraction (650570b).
     - The project's clock check on the routed layout.

7. Findings of the release 1.1 runs
===================================

Stepping B of the layout of 2cf873d did not build at first. The findings
of that build and of its rebuild in the same folder are listed in the
following table. Each was found by a run, not by a reviewer.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C39
     - Stepping B was patched from the database of an earlier ECO round
       of the same run: its make rule takes stepping A's database as an
       order-only input, so a stepping B built before a new stepping A
       survives it.
     - medium
     - Stepping B's first stage depends on a stamp,
       build/ulmod_b/stepping_a.sha, which holds the checksums of
       stepping A's final database and DEF and is rewritten only when
       one of them changes (flow/stepping_b.mk). Stepping A's files stay
       order-only, so that make builds them when they are missing.
     - Three make runs on one stepping B build (the commit that made the
       fix gives their output): with the stamp new, the whole of stepping
       B was built; with stepping A's database and DEF touched, make found
       stepping B up to date; with another stepping A (release 1.0's) in
       their place, the stamp was rewritten and stepping B's first stage
       ran again.
   * - C40
     - Each ECO route round ran 64 router iterations, though a marker
       against held wiring cannot be mended inside a round: on the layout
       of 2cf873d the first round stood at 5 or 6 markers from iteration
       7 to 62, 50 minutes in all.
     - low
     - A round stops after 16 iterations, and up to four rounds run
       (cba88e2).
     - The rounds of stepping B's route in the release run.
   * - C41
     - No held bus bit was ever freed: the router's report writes a name
       with escaped brackets, which the script removed, so the net was not
       found and its marker was skipped (pre_wr_data[48] and
       u_writer.zero_q[55] on the layout of 2cf873d).
     - high
     - The name is looked up as the report gives it, and a marker that
       names no net of the design stops the stage (83bca4f).
     - The second round of stepping B's route on the layout of 2cf873d,
       which freed both and ended with one marker.
   * - C42
     - A marker between a touched net and a held clock net cannot be
       cleared by freeing a net. On the layout of 2cf873d one Metal2
       spacing marker stayed between u_precoder/net24540's pin access, on
       the track of stepping A's own wire, and the gate copy leaf net
       u_precoder/_15875__copy16, which stepping A's route had not marked;
       the stage stopped. Why the held wiring is marked was not traced.
     - medium
     - Such markers, naming only touched nets and held clock nets, let
       the route write its DEF, and the finish stage fails on any router
       marker of the joined layout that names a net the ECO routed
       (bd34f10, 6506ac6).
     - The finish stage's figure eco_router_violations (0 of 20 markers
       there on the rebuild), which on release 1.0's stepping B found 8
       markers once a clock trunk was added to the routed list; stepping
       B's sign-off drc and routing checks.
