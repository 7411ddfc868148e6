Placement with the two stage-1 changes (run r6)
===============================================

Run r6 is the CI flow (``scripts/ci_flow.sh``) on commit 0a96c80, in its own
variant: synthesis, floorplan and placement, then the flow checks in both modes,
``signoff run --early``, the floorplan and scan check, and the scan shift
simulation. Timing is at SS with the platform's RC, placement parasitics, scan
flops, clock gates, 5% derates and the setup uncertainty, with ideal clocks.

Every failing ``clk_s`` endpoint of r3 to r5 was in ``u_mixer_halfband1``: first
the difference registers behind the mixer-sign multiplexer, then the
three-operand output sum. Commit fea7a28 chose the difference operands one edge
early, and commit 0a96c80 moved the rounding constant into the inner product.

.. list-table::
   :header-rows: 1

   * - clock
     - target at placement (ps)
     - r3 (ps)
     - r6 (ps)
   * - clk_s
     - -41
     - -51.5
     - -20.3
   * - clk_h
     - -81
     - +104.0
     - +103.3
   * - clk_q
     - -163
     - +5.2
     - +11.7

The worst ``clk_s`` endpoints of r6::

   u_mixer_halfband1.pair_q_new[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  760.29  780.63  -20.35 (VIOLATED)
   phase_west[0] (output)                389.30  402.14  -12.84 (VIOLATED)
   u_mixer_halfband1.outer_product[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  765.94  777.44  -11.50 (VIOLATED)

TNS is -67.0 ps, and the worst hold slack with ideal clocks -3.8 ps. Synthesis gave
132,141 cells; placement holds 126,694 at 49.0% of the core, SLVT 13.0%, outline
4.500. All eight chains shift (``beacon_cru_scan_chains_ok 8``). The clock tree and
routing were not run on r6.
