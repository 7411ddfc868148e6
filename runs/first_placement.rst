First placement
===============

The first run of the full design through global and detailed placement,
with the core of the first synthesis (454.68 x 99.36 um) and the macros,
pins, taps, grid and scan chains of ``flow/``. Timing is at SS with scan
flops, 5% derates, the setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - target at placement (ps)
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - clk_s
     - 813.8
     - -41
     - -48.3
     - -300.0
     - 14
   * - clk_h
     - 1627.6
     - -81
     - +87.2
     - 0
     - 0
   * - clk_q
     - 3255.2
     - -163
     - +1204.7
     - 0
     - 0

Worst paths by unit
-------------------

Every failing endpoint is on ``clk_s``:

- ``u_mixer_halfband1``, 13 endpoints, worst -48.3 ps, from
  ``sample1_history[0][0]`` to ``outer_difference[12]``. The path is a
  16-bit ripple of 12 MAJ cells (about 500 ps) and a final mux.
- ``phase_west[1]``, -9.4 ps, against its 400 ps output budget with ideal
  clocks.

Cause and fix
-------------

Our synthesis script had left out the Kogge-Stone carry map that the stock
script passes to ``synth``, so every adder became a ripple of MAJ cells.
The script now passes it. The mixer's adder chain is the only one at
``clk_s`` that misses, so no RTL change is asked for yet.

The placed utilization was 44.8%, against the 54% that the core was sized
for, because the sizing allowed 24% of growth for the tree and repair while
placement added 5% after scan. The core is now 432.81 x 94.50 um
(die 434.97 x 96.66 um, 4.5:1), which puts this run at 49.5% before the
tree and hold repair.

Checks on this database:

- ``scripts/floorplan_check.py`` failed on the utilization (44.8%), and in
  its first form on every chain, because it did not follow the port and
  repair buffers that placement adds to the chains. It follows them now,
  and all eight chains trace from ``scan_in`` to ``scan_out`` in one clock
  each (two on ``clk_h`` of 1,876 flops, five on ``clk_q`` of about 1,859,
  one on ``clk_s`` of 281).
- ``scripts/flow_checks.tcl`` failed on three north macros, lifted 0.2 um
  past the core edge by the row snap of ``place_macro``, and on 6,888
  supply pins of cells added after the grid. The macro script now starts
  north macros on a whole row, and the flow runs ``global_connect`` after
  detailed placement and after the tree.
- ``signoff run --early`` found the scan ports without delays in the
  functional mode, false paths on them that matched nothing, and an early
  check derate on the SRAMs that helped. The constraints were changed.

Not run: the clock tree and routing.

Second placement
----------------

The same RTL, synthesised again with the carry map, on the smaller core.

.. list-table::
   :header-rows: 1

   * - figure
     - first
     - second
   * - cells after placement
     - 128,302
     - 127,893
   * - utilization
     - 44.8%
     - 49.3%
   * - SLVT share
     - 12.2%
     - 12.8%
   * - clk_s WNS, TNS (ps)
     - -48.3, -300.0
     - -52.6, -450.6
   * - clk_h WNS (ps)
     - +87.2
     - +44.1
   * - clk_q WNS (ps)
     - +1204.7
     - +27.6

The carry map did not reach the mixer. Its failing sums are multi-operand
additions, which Yosys builds as a carry-save tree with a ripple at the end
(12 MAJ cells, about 500 ps of the 790 ps). All 17 failing endpoints are
``inner_difference`` and ``outer_difference`` in ``u_mixer_halfband1``,
worst from ``sample1_history[2][1]``. The stage holds more than the two
adder levels that ``clk_s`` allows, so it needs one more register stage or
a split sum in the RTL.

The clk_h margin is in ``u_fft.u_twiddle_3`` (``data_q`` to
``real_from_q``, +44 ps). The clk_q worst is now the path from the last
register of the ``clk_s`` chain at the east end to ``scan_out[7]`` on the
west edge (+27.6 ps), through 400 um of wire. That chain should end near
its port. The floorplan and scan check passed on this database. The flow
checks failed again on four north macros, which ``place_macro`` lifted
0.036 um past the core edge onto an M4 track. The macro script now rounds
north macros down to a track, and has not been run since.
