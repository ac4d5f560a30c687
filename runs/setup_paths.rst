=================================
Worst setup paths and their cause
=================================

1. The paths on the layout of e67a89f
=====================================

The 20 worst setup paths of sign-off's slow corner on the layout of e67a89f
are given in the following table, from scripts/path_wires.tcl on sign-off's
database and SPEF. Delays are in ns. Repeaters are buffers and inverters
with one input; the wire share is the repeaters' and the nets' part of the
path. Hops are the Manhattan distances between the pins of each net step.
Regions: A and B are the upper and lower channels, macro an SRAM pin.

==  ======  =====  =====  =========  =====  ==========  =========  ====================================  ======  ===================================  ======
#   Slack   Path   Logic  Repeaters  Nets   Wire share  Hops (um)  Start                                 Region  End                                  Region
==  ======  =====  =====  =========  =====  ==========  =========  ====================================  ======  ===================================  ======
1   -1.364  9.398  3.022  5.893      0.483  0.68        2541       u_sched/u_timing.subframe_cycle[9]/Q  A       u_sched/u_desc.desc_pre[144]/D       A
2   -1.322  9.418  3.042  5.893      0.483  0.68        2524       u_sched/u_timing.subframe_cycle[9]/Q  A       u_sched/u_desc.desc_tx[148]/D        A
3   -1.252  9.274  2.899  5.893      0.482  0.69        2488       u_sched/u_timing.subframe_cycle[9]/Q  A       u_sched/u_desc.desc_pre[143]/D       A
4   -1.238  9.270  2.895  5.893      0.482  0.69        2485       u_sched/u_timing.subframe_cycle[9]/Q  A       u_sched/u_desc.desc_pre[145]/D       A
5   -1.215  9.237  2.863  5.893      0.482  0.69        2475       u_sched/u_timing.subframe_cycle[9]/Q  A       u_sched/u_desc.desc_pre[142]/D       A
6   -0.949  8.899  3.201  5.354      0.344  0.64        1823       u_sched/u_timing.subframe_cycle[9]/Q  A       u_sched/u_desc.pre_clk_en/D          B
7   -0.877  9.655  3.147  6.071      0.437  0.67        3753       u_precoder/first_q/Q                  B       u_prec_buf0/u_sram/A_ADDR[5]         macro
8   -0.873  9.021  3.181  5.354      0.485  0.65        2264       u_sched/u_timing.subframe_cycle[9]/Q  A       u_sched/u_desc.desc_tx[118]/D        A
9   -0.868  9.011  3.170  5.354      0.487  0.65        2249       u_sched/u_timing.subframe_cycle[9]/Q  A       u_sched/u_desc.desc_map[116]/D       A
10  -0.860  8.784  3.091  5.354      0.338  0.65        1802       u_sched/u_timing.subframe_cycle[9]/Q  A       u_sched/u_desc.desc_tx[127]/D        B
11  -0.837  8.913  3.071  5.354      0.487  0.66        2205       u_sched/u_timing.subframe_cycle[9]/Q  A       u_sched/u_desc.ib_count[0]/D         A
12  -0.736  8.893  3.052  5.354      0.487  0.66        2218       u_sched/u_timing.subframe_cycle[9]/Q  A       u_sched/u_desc.desc_tx[116]/D        A
13  -0.721  8.879  3.039  5.354      0.486  0.66        2223       u_sched/u_timing.subframe_cycle[9]/Q  A       u_sched/u_desc.desc_map[119]/D       A
14  -0.646  7.950  5.654  2.151      0.145  0.29        1120       u_precoder/u_butterfly.m_im_q[0]/Q    B       u_precoder/u_butterfly.a_im_q[16]/D  B
15  -0.598  9.358  3.142  5.802      0.414  0.66        3753       u_precoder/first_q/Q                  B       u_prec_buf0/u_sram/A_ADDR[8]         macro
16  -0.585  9.344  3.073  5.891      0.379  0.67        3753       u_precoder/first_q/Q                  B       u_prec_buf0/u_sram/A_ADDR[2]         macro
17  -0.556  8.551  0.351  8.066      0.134  0.96        1128       u_rst_core.stage2_q/Q                 A       u_ifft/radix2/RESET_B                A
18  -0.547  9.316  3.079  5.833      0.404  0.67        3755       u_precoder/first_q/Q                  B       u_prec_buf0/u_sram/A_ADDR[3]         macro
19  -0.545  9.341  3.045  5.878      0.417  0.67        3800       u_precoder/first_q/Q                  B       u_prec_buf0/u_sram/A_ADDR[6]         macro
20  -0.481  9.222  3.025  5.770      0.426  0.67        3757       u_precoder/first_q/Q                  B       u_prec_buf0/u_sram/A_ADDR[4]         macro
==  ======  =====  =====  =========  =====  ==========  =========  ====================================  ======  ===================================  ======

Every path but one is wire-dominated, at two thirds. The scheduler's
subframe_cycle[9] fans out through a tree of drive-1 and drive-2 buffers
to about 150 descriptor registers, and its logic includes a NAND3 of drive 1
on 125 fF (1.69 ns). Its paths start and end inside the scheduler, yet run
1,800 to 2,500 um, since the scheduler is spread along the whole of
channel B and into channel A. The precoder's first_q reaches the address of
u_prec_buf0 over 3,750 um. The recovery path from the core synchronizer
runs through twelve drive-1 and drive-2 buffers with slews up to 1.07 ns.

2. Cause
========

The repairs had seen these nets on the flow's estimates, which read each
path 1.2 ns or more better than sign-off (runs/timing_correlation.rst).
Slews of 1 to 1.7 ns were within the Liberty's limit of 2.51 ns, so no
design rule made the repairs size them either.

A floorplan change was examined first. The plan puts the scheduler at the
west end of channel B, and a west opening in the middle row beside the
stream pins would let it touch both channels. Within the same outline the
middle row's free length is 696 um, and the mapper alone needs 684 um of it
at its fence density (161,139 um2 in rows 336.46 um high at 0.70). Split into
two openings, the mapper would spill into the channels' mouths, where the
global route is tightest. The scheduler's own paths are long because it is
spread, not because of the macro rows, and its descriptor registers feed
the precoder, the mapper, the IFFT and txout, which sit in both channels.
The floorplan was therefore kept, and the cause was fixed in the flow.

3. Fix
======

* Estimates and extractions take sign-off's parasitics (runs/timing_correlation.rst).
* The repairs hold slews under 0.75 ns and loads under 0.2 pF in the flow,
  so that weak drivers on long nets are sized or buffered whatever the
  estimate.
* Setup is repaired after the tree and at global route with a margin of
  0.30 ns, and the routed-layout ECO takes the residue on extracted
  parasitics.
* The reset tree (runs/signoff_closed.rst, finding C3) takes the recovery
  paths out of the cross-die buffer chain.

4. The paths of the closed layout
=================================

On the layout of 6139f68 sign-off reads +0.218 ns. Its 20 worst setup
paths, by the same script, are given in the following table.

==  =====  =====  =====  =========  =====  ==========  =========  =============================  ======  =================================  ======
#   Slack  Path   Logic  Repeaters  Nets   Wire share  Hops (um)  Start                          Region  End                                Region
==  =====  =====  =====  =========  =====  ==========  =========  =============================  ======  =================================  ======
1   0.218  7.785  2.740  4.399      0.647  0.65        4173       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[12]/D   A
2   0.232  7.786  3.091  4.037      0.658  0.60        4251       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[44]/D   A
3   0.246  7.768  2.722  4.399      0.648  0.65        4174       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[13]/D   A
4   0.254  7.768  3.073  4.037      0.658  0.60        4241       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[45]/D   A
5   0.258  7.751  3.058  4.037      0.655  0.61        4161       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[49]/D   A
6   0.264  7.713  2.667  4.399      0.648  0.65        4192       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[43]/D   A
7   0.267  7.751  3.056  4.037      0.658  0.61        4246       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[46]/D   A
8   0.321  7.628  2.670  4.351      0.607  0.65        3774       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[84]/D   A
9   0.341  7.625  2.669  4.351      0.604  0.65        3736       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[83]/D   A
10  0.349  7.608  2.681  4.322      0.605  0.65        3795       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[90]/D   A
11  0.351  7.610  2.684  4.322      0.605  0.65        3781       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[92]/D   A
12  0.352  7.604  2.918  4.075      0.611  0.62        3740       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[93]/D   A
13  0.352  7.581  2.754  4.200      0.627  0.64        4032       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[68]/D   A
14  0.355  7.577  2.754  4.188      0.635  0.64        4000       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[38]/D   A
15  0.361  7.572  2.749  4.188      0.635  0.64        4048       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[40]/D   A
16  0.364  7.577  3.043  3.933      0.600  0.60        3732       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_shorten/D  A
17  0.365  7.611  2.657  4.351      0.602  0.65        3675       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[91]/D   A
18  0.369  7.594  2.666  4.322      0.606  0.65        3798       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[89]/D   A
19  0.375  7.589  2.661  4.322      0.606  0.65        3791       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[88]/D   A
20  0.393  7.541  2.651  4.274      0.616  0.65        3801       u_sched/u_input.read_ptr[0]/Q  B       u_sched/u_config.shadow_rs[67]/D   A
==  =====  =====  =====  =========  =====  ==========  =========  =============================  ======  =================================  ======

The paths are still two thirds wire, now from the input FIFO's read pointer
in channel B to the shadow configuration registers in channel A, 3,700 to
4,250 um of hops through 13 to 15 repeaters. They meet the period with
0.22 ns to spare. The scheduler is still spread over both channels; a fence
or an opening of its own would shorten these paths, at the cost described
in section 2.
