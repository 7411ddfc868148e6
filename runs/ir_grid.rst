Supply grid for the specified feed points
=========================================

Run r7 failed sign-off's static drop at 5.83% on VDD and 5.13% on VSS, against
3% a rail, with the 20 feed points a rail that the specification's IR drop
section states. We split the drop by layer before changing the grid, and then
judged each candidate grid on r7's own placement before any routing.

Where the drop accrued
----------------------

``scripts/ir_breakdown.py`` solves the grid again from the resistor network
that OpenROAD's ``write_pg_spice`` writes for sign-off's database
(``layout/final.odb``), with sign-off's layer resistances, feed points and
instance powers (its ``ir/NET.tcl``). Its worst pin came within 1% of
sign-off's (41.19 against 40.78 mV on VDD, 36.29 against 35.94 mV on VSS).
From a pin it follows the path up to a feed point, always to the neighbour
nearest the supply, and adds up the drop of each resistor on the way by layer
and by via. Run r7, VDD::

   VDD at (255.76, 84.336): u_fft.u_stage_3.u_delay.g_macro.u_memory.g_32x46.u_macro (255.7600, 84.3360) 41.19 mV, 5.88%
     M4         2.81 mV    6.8%
     V4         8.42 mV   20.5%
     M5        11.41 mV   27.7%
     M6        14.68 mV   35.6%
     M9         2.44 mV    5.9%
   VDD at (287.874, 6.21): clkbuf_leaf_122_clk_h (287.8740, 6.2100) 25.17 mV, 3.60%
     M1         3.35 mV   13.3%
     M6         0.99 mV    3.9%
     M8         0.46 mV    1.8%
     M9        19.62 mV   78.0%

(Parts under 0.5 mV are left out here.) On VSS the same macro lost 8.55 mV
in V4 and 14.47 mV in M6, and the cells near (288, 6) um lost 8.34 mV in M9
and 3.98 mV in M8. Two causes follow from these lines.

- The 32x46 macro is 6.08 um wide and draws about 3 mW. Its rails are M4 at
  a 1.536 um pitch, and only the core's M5 pair (0.12 um straps every 5.4 um)
  and the core's M6 straps over it fed them, so 91% of its drop lay in M4 to
  M6. The M2 to M5 stack, which was also suspected, takes under 0.1 mV.
- The cells lose most in the M8 and M9 mesh, where a feed point's 4.5 mA
  spreads along 1.6 um straps of 0.4 ohm a square. The followpins take
  2 to 3 mV.

Grid trials
-----------

``scripts/ir_trial.tcl`` takes a placed database, replaces its grid with a
candidate ``pdn.tcl`` and runs sign-off's analysis on it: the same layer
resistances, feed points and r7 instance powers. All trials used r7's global
route database, so the placement, tree and buffers are r7's.

.. list-table::
   :header-rows: 1

   * - trial
     - grid
     - VDD
     - VSS
   * - t0
     - r7 as built
     - 5.82%
     - not run
   * - t1
     - M8 2 um at 5.6 um, M9 2 um pairs every 10.8 um, macro M5 and M6 straps
     - failed: one 128x64 macro grid not joined to the mesh (PSM-0069)
     -
   * - t2
     - t1 with macro M7 straps joined to M8
     - 1.38%
     - 1.69%
   * - t3
     - t2 with M8 spacing widened to 1.2 um (pitch 6.4 um), as built in ``flow/pdn.tcl``
     - 1.84%
     - 1.68%

t0 matched sign-off's 5.83% on the routed r7, so the trial reproduces the
check. t1's spacing of 0.8 um on M8 also breaks the deck's rule M8.S.8
(1 um between edges over 1 um long), which t3 keeps. In t3 the worst VDD pin
is still the 32x46 macro at 12.86 mV, and the worst VSS pin a ``clk_h`` leaf
buffer at (287.87, 5.94) um at 11.78 mV. Both lie inside the aim of 2.5%,
which leaves room for the ECO stage and for power that the new run adds.

The breakdown of t3 (its worst pin solved 3.5% above sign-off's solver on
VDD and 7% on VSS) shows where the rest lies::

   VDD at (255.76, 84.336): u_fft.u_stage_3.u_delay.g_macro.u_memory.g_32x46.u_macro (255.7600, 84.3360) 13.31 mV, 1.90%
     M4         1.60 mV   12.0%
     V4         1.43 mV   10.7%
     M8         3.33 mV   25.0%
     M9         4.59 mV   34.5%
   VDD at (347.598, 33.21): clkbuf_sram_8 (347.5980, 33.2100) 11.47 mV, 1.64%
     M1         5.06 mV   44.1%
     M8         0.98 mV    8.5%
     M9         4.47 mV   39.0%
   VSS at (287.874, 5.94): clkbuf_leaf_122_clk_h (287.8740, 5.9400) 12.60 mV, 1.80%
     M1         3.14 mV   24.9%
     M8         0.90 mV    7.1%
     M9         7.51 mV   59.6%

The macro straps took the drop in M4 to M6 from 37.6 to 4.4 mV. What is
left is the mesh between the feed points and, under the busiest cells, the
M1 followpins between two M5 stacks (5.4 um apart). A finer M5 pitch would
be the next step if the ECO stage or fill needs margin.

Not checked
-----------

- The trials used r7's powers. The run with this grid has its own placement,
  tree and shift-mode hold buffers, and only its sign-off gives its drop.
- Signal routing with the denser macro straps (M5 to M7 over the SRAMs) and
  the M7 to M8 via arrays was not judged before the run.
