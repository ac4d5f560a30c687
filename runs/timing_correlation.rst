=============================================
Timing correlation of the flow with sign-off
=============================================

1. Cause
========

On the routed layout of e67a89f the flow read a worst slow-corner setup
slack of +0.120 ns at global route and -0.654 ns in the extraction of its
ECO stage, while sign-off read -1.364 ns. The sign-off run's parasitics log
and the SPEF it wrote give three differences from the flow:

* Cut resistances of 20 ohm on Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm on
  TopVia2, against the platform's estimate of 2 ohm.
* Capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one
  (``note: IHP_rcx_patterns.rules is nominal only: max and min RC are its
  capacitance times 1.12 and 0.88``).
* A SPEF whose divider is ``|``. The flat layout has many net names that
  hold a ``/`` (unit clock trees, spare nets); read with ``/`` as the
  divider, the flow's extractions had left those nets on estimates.

2. Fix
======

Estimates take sign-off's cut resistances and corner capacitance scales
(``set_corner_rc`` in flow/common.tcl). Every routed stage extracts its
written database in a session of its own with the same cut resistances and
reads one SPEF per corner with ``|`` as the divider (``extract_corners``,
``read_corner_spefs``). Each stage writes its endpoint slacks, and
scripts/timing_correlation.py tables sign-off's ten worst setup and five
worst hold endpoints against every stage.

3. Correlation on the layout of e67a89f
=======================================

The table below puts the flow's figures, before and after the fix, against
sign-off's run 2 on the same layout (slack in ns; placement with ideal
clocks). The extraction now equals sign-off on every endpoint.

=====  ======  ==========================================  =================  =========  ====================  ============  =========  ========
Check  Corner  Endpoint                                    Placement, before  Placement  Global route, before  Global route  Extracted  Sign-off
=====  ======  ==========================================  =================  =========  ====================  ============  =========  ========
setup  slow    u_sched/u_desc.desc_pre[144]$_DFFE_PN0P_/D  1.809              1.323      0.507                 -0.187        -1.364     -1.364
setup  slow    u_sched/u_desc.desc_tx[148]$_DFFE_PN0P_/D   1.683              1.181      0.567                 -0.119        -1.322     -1.322
setup  slow    u_sched/u_desc.desc_pre[143]$_DFFE_PN0P_/D  1.801              1.314      0.628                 -0.047        -1.252     -1.252
setup  slow    u_sched/u_desc.desc_pre[145]$_DFFE_PN0P_/D  1.808              1.323      0.630                 -0.045        -1.238     -1.238
setup  slow    u_sched/u_desc.desc_pre[142]$_DFFE_PN0P_/D  1.821              1.338      0.621                 -0.054        -1.215     -1.215
setup  slow    u_sched/u_desc.pre_clk_en$_DFFE_PN0P_/D     2.044              1.555      0.932                 0.331         -0.949     -0.949
setup  slow    u_prec_buf0/u_sram/A_ADDR[5]                1.593              0.874      2.552                 2.152         -0.877     -0.877
setup  slow    u_sched/u_desc.desc_tx[118]$_DFFE_PN0P_/D   2.083              1.608      0.974                 0.327         -0.873     -0.873
setup  slow    u_sched/u_desc.desc_map[116]$_DFFE_PN0P_/D  2.065              1.588      0.947                 0.297         -0.868     -0.868
setup  slow    u_sched/u_desc.desc_tx[127]$_DFFE_PN0P_/D   2.145              1.675      0.997                 0.410         -0.860     -0.860
hold   fast    u_prec_buf0/u_sram/A_DIN[15]                0.149              0.115      0.191                 0.172         0.032      0.032
hold   fast    u_prec_buf0/u_sram/A_DIN[32]                0.031              0.015      0.120                 0.117         0.050      0.050
hold   fast    u_prec_buf1/u_sram/A_DIN[35]                0.036              0.013      0.146                 0.123         0.052      0.052
hold   fast    u_prec_buf0/u_sram/A_DIN[23]                0.079              0.051      0.161                 0.150         0.053      0.053
hold   fast    u_prec_buf0/u_sram/A_DIN[33]                0.021              0.005      0.114                 0.110         0.056      0.056
=====  ======  ==========================================  =================  =========  ====================  ============  =========  ========

At global route the setup endpoints still read 1.2 to 1.3 ns better than
the routed layout, and the SRAM address path 3.0 ns better. Comparing the
global-route estimate with the extraction net by net, nets over 50 fF came
out 1.39 times their estimated capacitance in sum, while the median net came
out at 0.80 times. The worst paths run through drive-1 buffers and NAND3
gates on such nets, with slews of 1 to 1.7 ns, so the extra capacitance
moves each stage by up to 0.6 ns. The repairs therefore keep slews under
0.75 ns and loads under 0.2 pF in the flow (sign-off keeps the Liberty's
limits), and setup is repaired at global route with a margin of 0.30 ns.
The correlation of the closed layout is in runs/signoff_closed.rst.
