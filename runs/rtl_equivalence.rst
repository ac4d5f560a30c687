==============================
RTL equivalence of the netlist
==============================

1. Failure
==========

Sign-off's rtl check on the layout of e67a89f (run 2 of
runs/signoff_routed.rst):

    OPEN  rtl          4 of 6 items passed, 908 s
            fail registers: 2588 of 7327 registers' next states differ from the RTL
            fail macros: 231 of 1874 macro inputs differ from the RTL
            note: 213 registers of the RTL have no partner
            note: 249 registers of the final netlist have no partner

2. Causes
=========

The check's list of unproved points showed four causes in the stock
synthesis script and one in the RTL:

* Register arrays joined into one wide word by the memory passes
  (``tx_rd_buf_q[1]`` became bits of ``tx_rd_buf_q[0]``). The SRAM read
  selects behind them took the whole datapath with them, and the 231 SRAM
  inputs.
* Case tables with their address register moved behind the table
  (``u_rsgen.u_sincos.index_0`` against ``u_table.entry``).
* Seven state machines recoded to one-hot.
* Flops left with generated names (``u_butterfly.high_q`` as ``_39275_``).
* 28 RTL register bits that are constant or never read, which synthesis
  removes while the check starts the RTL's copies free.

3. Fixes
========

flow/synth.tcl is the flow's own synthesis script on ORFS's preamble.
Arrays become word registers before the memory passes, state machines keep
their encoding, and every flop is named after the bit it drives, with the
declared register winning over the port aliases of the blocks it feeds
(62b5e57, 70a43f7, d77ea64). The RTL no longer stores the 28 bits, each
proved constant or unread by a SAT check from a free state (9745257).

4. Results
==========

The figures before and after are given in the following table.

=================================  ============  ================  ===============  ================
Item                               e67a89f       Script, RTL of    Script and RTL,  Layout of
                                   (layout)      f12fa40 (floor-   9745257 (floor-  6139f68
                                                 plan database)    plan database)   (sign-off)
=================================  ============  ================  ===============  ================
Registers not shown equal          2,588/7,327   129/7,524         0                0
RTL registers with no partner      213           28                0                0
Netlist registers with no partner  249           2                 0                0
SRAM inputs not shown equal        231/1,874     0                 0                0
Verdict of the check               OPEN          FAIL              PASS (pending    PASS, 7 of 7
                                                                   rows aside)
=================================  ============  ================  ===============  ================

Synthesis with the flow's script had 67,680 logic cells and 970,309 um2
against 67,702 and 972,255 with the stock script on the same RTL.
