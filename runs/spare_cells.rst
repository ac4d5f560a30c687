===========
Spare cells
===========

1. Stage
========

A stage after global placement and before scan stitching adds the spare
groups. A group holds a scan flop (sg13g2_sdfrbpq_1), a NAND2, a NOR2, two
inverters, a MUX2, a tie cell (sg13g2_tielo) and an antenna diode, 119.8 um2
in all, named spare_<n>_<role>. The tie holds eight inputs low (the NAND2
and NOR2 inputs, both inverter inputs, the MUX2 select and the flop's D),
and the MUX2's data inputs take the two inverter outputs, since a ninth load
would break the kit's fanout limit of 8. The flop is clocked from clk_core,
takes its reset and scan enable from the nearest working register on the
core reset and on scan_en, and is stitched into a core chain with the other
flops. All cells but the flop are dont_touch. The same stage first deals
the ties that serve cells again by position, eight to a tie in 40 um tiles.

Groups stand in staggered rows across each free area: four rows in channel
B, three in channel A and five in each of the top west, the opening and the
east end. The
pitch is the widest at which the groups reach 3.6% of the cell area at the
stage, and the rows are spaced for a reach of 51 um, 15% short of the 60 um
rule.

2. Result
=========

The kept placement holds the following, by the project's spare check.

.. code-block:: text

   spare_check: PASS, 331 groups, 39639 um2 or 3.59% of 1104168 um2 (at least 3.0%),
   farthest site 57.4 um (at most 60.0 um), 331 of 331 spare flops on clk_core leaves and chains

The first version placed rows at quarter offsets and left the east-end
corner 68.4 um from a group. The unshifted rows now reach both ends of each
area. With a reach of 54 um, one group in the opening was pushed by the
legalizer to 59.8 um from a site, so the reach is now 51 um and groups are
kept off the mouth blockages.

3. Not checked
==============

The plan asks for two staggered rows along each channel. The channels are
now 275.94 and 234.24 um high, and two rows cannot keep every site of such
a channel within 60 um, so channel B has four rows and channel A three.
The share is set above 3% for the area that the tree and hold repair add,
and it has not been measured after those stages.
