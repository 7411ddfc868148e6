==============================
beacon_cru integration notes
==============================

``beacon_cru`` goes to the chip as one hard macro: die 421.578 x 93.69 um, core
419.418 x 91.53 um inset by 1.08 um, with the long edges east-west. It sits in the
strip between the ADC front end to the south and the clock-synthesis cluster to the
north. The ADC samples enter at the south edge of the east third, the configuration
link at the west edge, and the DCO and LO words leave at the north edge of the west
half. The eight SRAMs inside are the platform's placeholder macros, with abstract
views and typical-only timing.

Release 1.6 is signed off. It is run r22, a layout of the RTL whose acquisition takes
every phase step against the window's first, from one ``make signoff`` of a clean
checkout, with no ECO (see What was run). Its clock figures, pins and views are given
below; each figure names its run, and the views handed off are those of release 1.6.
Figures that name run r16 (release 1.2) were not read again for r17 to r22. Releases
1.5 (run r20), 1.4 (run r18), 1.3 (run r17 and a hold ECO), 1.2 (run r16), 1.1 (run
r14 and a hold ECO) and 1.0 (run r13) stay on record.
What stays open is listed where it applies. Every figure that rests on the SRAM models
is marked as an estimate.

Clocks
======

``clk_s`` is the only functional clock that the chip supplies. We make ``clk_h`` and
``clk_q`` on the block with a divide-by-2 and a divide-by-4 in ``clock_divider``,
which sits beside the ``clk_s`` pin and takes the clock ahead of any tree buffer. All
three trees leave that one root for both ends of the strip. Neither divided clock is
seen at the ports, and the chip never drives them.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - registers
   * - ``clk_s``
     - port, north edge, M5, x = 212.844 um
     - 813.8 ps (1228.8 MHz)
     - mixer and first halfband, divider, phase outputs
   * - ``clk_h``
     - divide-by-2, generated clock on ``u_mux_h.u_select/Y``
     - 1627.6 ps
     - second halfband, overlap read side, FFT
   * - ``clk_q``
     - divide-by-4, generated clock on ``u_mux_q.u_select/Y``
     - 3255.2 ps
     - third halfband, overlap write side, extractor, tracker, output unit, link
   * - ``scan_clk``
     - port, west edge, M4, y = 42.060 um
     - 10 ns
     - every scanned register when ``test_mode`` is high

A clock mux in each domain selects ``scan_clk`` when ``test_mode`` is high. In
functional mode ``test_mode`` is held low and ``scan_clk`` may stop.

Insertion and skew
------------------

Insertion is the late rising arrival at register and SRAM clock pins, counted from the
``clk_s`` pin, with sign-off's own extraction (SS and FF) of the final database of run
r22 (release 1.6). The arrival at the pin itself, which the SDC's driving
cell sets (17.9 ps at SS), is taken off. The figures are from the clock check of that
database and the README's table of targets.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_s`` insertion, skew
     - ``clk_h`` insertion, skew
     - ``clk_q`` insertion, skew
     - pairs s to h, h to q, q to h
   * - SS
     - 288.6, 57.3 ps
     - 375.3, 67.2 ps
     - 414.8, 76.2 ps
     - 43.0, 46.1, 36.7 ps
   * - FF
     - 195.8, 35.6 ps
     - 235.0, 42.7 ps
     - 270.5, 50.3 ps
     - 13.7, 33.9, 26.5 ps
   * - limit
     - 350, 80 ps
     - 420, 80 ps
     - 420, 80 ps
     - 80 ps each

The ``clk_q`` insertion at SS is 5.2 ps inside its limit and the ``clk_h`` and
``clk_q`` skews 12.8 and 3.8 ps, short of the 20 ps margin aimed at. A rebuild of release 1.1 on another machine moved these figures by up
to 2.3 ps. A chip that balances to the block must take these figures, not the limits.
The timing models of r22 carry its insertion, counted there from the ``clk_s`` pin's
own arrival (see Views).

The earliest and latest sinks of every domain are registers, so the SRAMs enter these
figures only through the load of their clock pins. TT was not measured.

Port budgets count from the mean clock arrival at the port registers, not from the
``clk_s`` pin (see Ports). A chip-level path to or from the block must therefore add
the block's insertion delay for the port's clock, which the timing model is to carry.

A tree buffer (``clkbuf_divider``) sits between the ``clk_s`` pin and the divider, so
no register hangs on the pin's own net. Sign-off's clock-pin slew at TT is met on
every one of the 13,547 register clock pins (51.3 ps against 60 in r22). The SDC
assumes ``BUFx4_ASAP7_75t_R`` as the chip's driver of ``clk_s``.

Clock alignment after reset
---------------------------

``clk_h`` toggles on every ``clk_s`` edge, and ``clk_q`` toggles only on the edges
where ``clk_h`` rises, so the two always rise on the same ``clk_s`` edge, from any start
state. When ``rst_s_n`` asserts while ``clk_s`` runs, three ``clk_s`` flip-flops detect
the falling edge and a one-cycle pulse loads the divider to ``clk_h`` and ``clk_q`` low
on the fourth ``clk_s`` edge. The divider then runs on through the reset. The re-phase
leaves no pulse shorter than one ``clk_s`` period. The divider and its edge-detect
flip-flops power up in any state, so a block reset that asserts before ``clk_s`` starts
can still force ``00`` on any of the first four edges. This is harmless, because every
domain is then in reset.

The phase of ``clk_q`` against ``clk_s`` is therefore not fixed. It is arbitrary after
power-up and can change at every ``rst_s_n``. ``rst_h_n`` and ``rst_q_n`` do not touch
the divider. A neighbour that exchanges words with a ``clk_q`` port must take the
phase from ``phase_north`` or ``phase_west`` and read it again after every block
reset:

- After every ``clk_s`` edge both ports hold ``{clk_q, clk_h}`` as the divider drives
  them after that edge, stepping ``11``, ``10``, ``01``, ``00``.
- ``clk_h`` and ``clk_q`` rise on the ``clk_s`` edge after which the ports show ``11``,
  so a ``clk_q`` port is launched and sampled on those edges.
- From any state the divider reaches this sequence within one ``clk_s`` cycle.

The testbench's alignment run makes 300 resets of random kind, length and timing and
checks after each of about 240 block resets that ``clk_h`` and ``clk_q`` rise on the
same ``clk_s`` edge.

Resets
======

The three resets are active low, asserted asynchronously at the pins and released
through a three-stage ``reset_sync`` in each domain. ``rst_s_n`` is the block reset. It
feeds all three synchronizers and re-phases the divider. ``rst_h_n`` and ``rst_q_n``
each reset one domain alone.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - minimum length
     - reason
   * - ``rst_s_n``
     - every domain, and re-phases the divider
     - 8 ``clk_s`` cycles (6.5 ns) with ``clk_s`` running
     - the re-phase lands on the fourth edge and ``clk_q`` rises within one more
       ``clk_q`` cycle, all inside the reset
   * - ``rst_h_n``
     - the ``clk_h`` domain
     - 1 ``clk_h`` cycle (1.63 ns)
     - the synchronizer asserts at once and holds its domain for three more edges
   * - ``rst_q_n``
     - the ``clk_q`` domain
     - 2 ``clk_q`` cycles (6.51 ns)
     - the registers behind ``cfg_ready`` and ``out_valid`` must take the reset on a
       ``clk_q`` edge while the pin still gates both ports, after the assertion's own
       delay through the synchronizer and the reset tree

At power-up we expect all three resets low, ``clk_s`` started, and ``rst_s_n`` held for
at least 8 ``clk_s`` cycles after the clock runs. The three can then be released
together or in any order, and each domain leaves reset three of its own edges after
its pin. The reset source needs no timing to any clock. The SDC bounds each pin by
800 ps (one ``clk_s`` period) to every register, so that an assertion reaches every
synchronizer and the divider's re-phase register within one period, and it has no
hold relation.

What each reset does:

- ``rst_s_n`` restarts every domain as below and re-phases the divider.
- ``rst_h_n`` restarts the second halfband, the overlap read side and the FFT. The
  window being read and the window leaving the FFT are lost. The tracker coasts on its
  prediction for each missing window and keeps sending a word every 128 ``clk_q``
  cycles.
- ``rst_q_n`` restarts the third halfband, the overlap write side, the extractor, the
  tracker, the output unit and the link. The FFT finishes the window in flight, which
  the extractor drops, and ``clk_s`` and ``clk_h`` run on.

A reset of the ``clk_q`` domain (``rst_s_n`` or ``rst_q_n``) matters most to the chip:

- ``cfg_ready`` and ``out_valid`` fall at once, gated by the asynchronous reset. The
  SDC bounds the pin to ``cfg_ready`` by 2.43 ns and to ``out_valid`` by 2.10 ns.
- The output unit holds the five words at zero, so a consumer must take words only
  with ``out_valid``.
- The configuration registers return to their reset values, so any register that the
  chip set must be written again.
- The link discards words up to and including the next ``cfg_last``, because the
  source may be mid-packet, and sets the link error in ``out_status[2]``.
- The pilot table keeps both banks, and the tracker stays idle until a SWAP packet has
  taken effect. The first update is the acquisition of the first whole window after
  that.

In ``test_mode`` the synchronizers are bypassed and the pins act directly. The resets
must then be held through the shift, and the shift SDC bounds them by 5 ns.

Ports
=====

Budgets are those of the specification, held by the sign-off configuration and set
in the SDC of each mode. They count from the mean clock arrival at the port's own
registers (sign-off's ``at_mean_arrival``). Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF. Setup uncertainty is 3% of
each period (24.5, 48.9 and 97.7 ps), hold uncertainty 8 ps, and all delays carry 5%
derates early and late, 10% on the SRAMs. Pin positions are the centres of the pins
in the final database of run r22 (``doc/pin_order.csv``), along the edge from its west or
south end. The east edge has no pin. The pin placer places the reset, test and scan pins
anywhere in their region of the west edge, so they can move when the placement changes.
Against run r19, run r22 moved every reset, test and scan pin and both ``phase_west``
pins within that region, and no other pin. ``scan_out[0]`` and ``scan_out[7]`` now sit
apart from the other six scan outputs.

.. list-table:: North edge, pins on M5
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - x (um)
     - budget
   * - ``clk_s``
     - in
     - 1
     -
     - 212.844
     - 813.8 ps period
   * - ``out_dco``
     - out
     - 32
     - ``clk_q``
     - 119.148 to 122.124
     - 1.30 ns output delay, 0 for hold
   * - ``out_lo0`` to ``out_lo3``
     - out
     - 32 each
     - ``clk_q``
     - 122.220 to 134.412
     - 1.30 ns output delay, 0 for hold
   * - ``out_status``
     - out
     - 4
     - ``clk_q``
     - 134.508 to 134.796
     - 1.30 ns output delay, 0 for hold
   * - ``out_valid``
     - out
     - 1
     - ``clk_q``
     - 134.892
     - 1.30 ns output delay, 0 for hold, and 2.10 ns from a reset pin
   * - ``phase_north``
     - out
     - 2
     - ``clk_s``
     - 221.196, 221.292
     - 0.40 ns output delay, 0 for hold

.. list-table:: South edge, pins on M5
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - x (um)
     - budget
   * - ``adc_sample0``
     - in
     - 12
     - ``clk_s``
     - 366.828 to 367.884
     - 0.30 ns input delay, 0 for hold
   * - ``adc_sample1``
     - in
     - 12
     - ``clk_s``
     - 367.980 to 369.036
     - 0.30 ns input delay, 0 for hold

.. list-table:: West edge, pins on M4
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - y (um)
     - budget
   * - ``cfg_data``
     - in
     - 32
     - ``clk_q``
     - 52.620 to 55.596
     - 1.63 ns input delay, 0 for hold
   * - ``cfg_first``, ``cfg_last``, ``cfg_valid``
     - in
     - 1 each
     - ``clk_q``
     - 55.692, 55.788, 55.980
     - 1.63 ns input delay, 0 for hold
   * - ``cfg_ready``
     - out
     - 1
     - ``clk_q``
     - 55.884
     - 1.63 ns output delay, 0 for hold, and 2.43 ns from a reset pin
   * - ``phase_west``
     - out
     - 2
     - ``clk_s``
     - 41.388, 41.772
     - 0.40 ns output delay, 0 for hold
   * - ``rst_s_n``, ``rst_h_n``, ``rst_q_n``
     - in
     - 1 each
     - none
     - 41.676, 41.964, 41.868
     - 0.80 ns to every register, no hold
   * - ``scan_clk``
     - in
     - 1
     -
     - 42.060
     - 10 ns period in shift
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - 41.580, 41.292
     - static: 0 in functional mode, 1 in shift
   * - ``scan_in``
     - in
     - 8
     - see Scan
     - 40.524 to 41.196
     - 0.30 ns on ``clk_q`` in functional mode, 3.0 ns on ``scan_clk`` in shift
   * - ``scan_out``
     - out
     - 8
     - see Scan
     - 7.500 to 7.980 for bits 2 to 6 and 1, 41.484 for bit 7, 42.156 for bit 0
     - 0.30 ns on ``clk_q`` in functional mode, 3.0 ns on ``scan_clk`` in shift

In shift every functional port also gets 3.0 ns on ``scan_clk`` each way. The flow
places each group of pins within a region of its edge, in bit order except the scan
outputs, and the pin order table (see Views) gives every position.

Power
=====

The block has one supply domain, ``VDD`` and ``VSS``. Its supply pins are the M9
straps, 2.0 um wide, running the core height (y = 1.071 to 92.619 um), 39 per rail.
The straps come in ``VSS``, ``VDD`` pairs 3.2 um apart, every 10.8 um across the core
from x = 6.08 um (``VSS``) and 9.28 um (``VDD``) to x = 416.48 and 419.68 um. These
figures are from the floorplan database of run r17.

Feed points and IR budget
-------------------------

The chip grid must feed both rails from above M9 at least at the points that
sign-off is given, every fourth M9 strap of each rail in two rows, 20 points a rail:

- ``VDD`` at x = 9.28 + 43.2 k um and ``VSS`` at x = 27.68 + 43.2 k um, for k = 0 to 9,
- each of them at y = 24.16 um and y = 72.48 um, a quarter and three quarters of the
  height.

The limit is 3% of the supply on each rail, 21 mV at the typical corner (0.70 V) at
which sign-off computes power, and it is the block's own drop from those points. The
chip grid's drop to the feed points adds to it and must come out of the chip's own
share. Sign-off of run r16 read 1.73% on ``VDD`` (12.1 mV) and 1.56% on ``VSS``
(10.9 mV), both worst at the 32x46 FFT macro near (255.8, 84) um, both estimates.
Power at TT with the workload's activity was 63.4 mW (an estimate). The SRAMs' power
is only what their Liberty and the plan's figures (3 mW per SRAM on ``clk_h``, 2 mW
per SRAM on ``clk_q``) state, so both the power and the drop are estimates.

Grid
----

The grid is built by ``flow/pdn.tcl``:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - spacing
     - pitch
     - role
   * - M1, M2
     - horizontal
     - 0.018 um
     -
     - 0.54 um
     - row rails
   * - M5
     - vertical
     - 0.12 um
     - 0.072 um
     - 5.4 um
     - straps up from the rails, and to the SRAM supply pins
   * - M6
     - horizontal
     - 0.288 um
     - 0.096 um
     - 5.4 um
     - straps
   * - M7
     - vertical
     - 0.544 um
     - 0.48 um
     - 10.8 um
     - mesh, with signals between the straps
   * - M8
     - horizontal
     - 2.0 um
     - 1.2 um
     - 6.4 um
     - mesh, supply only
   * - M9
     - vertical
     - 2.0 um
     - 1.2 um
     - 10.8 um
     - mesh and supply pins, supply only

The SRAM supply pins are M4 rails. Each SRAM has a macro grid of its own, with a 2 um
halo: M5 straps every 1.08 um, an M6 strap every 1.536 um (one over each rail) and M7
straps every 2.7 um, joined to the core mesh on M8.

Scan
====

The block has full scan with eight chains, ``scan_in[i]`` to ``scan_out[i]``. Every
chain stays in one clock domain, so no lockup latch is needed. The chains of run r16
(the same as r9's, r12's, r13's and r14's):

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flip-flops each
   * - 0, 1
     - ``clk_h``
     - 1,877 and 1,876
   * - 2 to 5
     - ``clk_q``
     - 1,859
   * - 6
     - ``clk_q``
     - 1,858
   * - 7
     - ``clk_s``
     - 371

For the tester:

- ``test_mode`` high selects ``scan_clk`` at every domain's clock mux and bypasses the
  reset synchronizers, so the reset pins act directly.
- ``scan_en`` high shifts. It is also the test enable of the tracker's clock gates.
- ``scan_clk`` runs at up to 100 MHz, and the tester gets 3 ns of the 10 ns cycle each
  way on every port. The longest chain takes 1,877 cycles to load.
- The divider and the reset synchronizers are not scanned. The shift SDC still times
  ``clk_s`` at its functional period, because it runs the divider.
- SDFH scan cells have only a QN output, so a chain can invert. The pattern source
  must take each chain's polarity from the netlist.

Hold in shift mode is repaired after the tree with the shift constraints. Sign-off of
run r9 found no hold miss in shift at any corner (worst hold of both modes +5.7 ps);
runs r10 and r11 each missed one endpoint at FF (``scan_in[2]`` to a holdover
register's scan input, -11.1 and -14.9 ps), because the flow's shift session left the
registers behind clock gates untimed. The flow now holds ``scan_en`` at the scan
flip-flops' SE pins, so that the gates pass ``scan_clk`` in that repair. Runs r12 and
r13 used that fix, and their sign-off found no hold miss in either mode (worst +8.7
and +9.0 ps at FF). Run r14 missed one ``scan_in[4]`` endpoint at FF by 3.0 ps; the
hold ECO gave its hold buffer a slower cell of the same outline, and sign-off of run
r14 ECO found no hold miss (worst +9.2 ps at FF, that endpoint +39.5 ps). Since
release 1.2 the flow repairs shift hold once more on global routing's parasitics, and
sign-off of run r16 found no hold miss in either mode without an ECO (worst +11.2 ps at
FF).
The ``test_mode`` net is buffered, and every static control port meets its slew and
capacitance limits in both modes.
Our scan shift simulation (``scripts/scan_shift.py``) passed all eight chains on the
final database of run r16, in 3,818 shift cycles.

Routing layers and keep-outs
============================

Signals are routed on M2 to M7, and M1 holds the cells' pins and the row rails. M8 and
M9 carry supply only. The LEF abstract obstructs M1 to M7 over the whole block and
gives the M8 and M9 straps as supply pins, with no obstruction between them. Chip
signals must therefore stay off M1 to M7 over the block. Whether they may use M8 and
M9 between the straps has not been judged, so we ask the chip to keep them off those
layers too. The chip connects its supply to the M9 straps, at least at the feed
points. Pins are on M5 at the north and south edges and on M4 at the west edge. Inside the block every SRAM
has a 4 um halo for placement and a channel for hold buffers on its pin side.

Views
=====

``make views`` (``flow/views.mk``, with its scripts in ``scripts/views/``) writes the
hand-off views into ``build/views`` from the final database of a flow variant and
from sign-off's extraction. Each timing session loads one corner only, and the
models are written from an SDC without ``set_driving_cell``. The results below are
from the views of run r16, built by its ``make signoff`` from the final database.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - checked against
   * - GDS (``beacon_cru.gds``)
     - a copy of the flow's final GDS, in which the SRAMs are abstract views with no
       layout inside
     - compared byte for byte with the flow's GDS: equal (r16).
   * - LEF (``beacon_cru.lef``)
     - the abstract of the final database, with the occupied layers bloated into
       obstructions on M1 to M7 and the M8 and M9 supply straps given as ``VDD`` and
       ``VSS`` pin shapes
     - the database's straps, the die size and every signal pin having a shape, and
       read back as a block with as many pins as the database has ports: passed in
       r16.
   * - netlists (``netlist/beacon_cru.v``, ``netlist/beacon_cru_pg.v``)
     - the final netlist without supply pins and without the fill, decap and tap
       cells, and the one with supply pins that keeps them for layout versus
       schematic
     - the first compared byte for byte with the flow's final netlist, the second
       checked for its module and supply connections: both held (r16).
   * - SPEF (``spef/beacon_cru_SS.spef``, ``spef/beacon_cru_FF.spef``)
     - copies of sign-off's own extraction at SS and FF, from which the timing
       figures come
     - compared byte for byte with sign-off's files: equal (r16).
   * - SDC (``sdc/beacon_cru_MODE_CORNER.sdc``)
     - standalone constraints for ``func`` and ``shift`` at SS and FF, with every
       port budget's clock and reference register resolved as sign-off resolves them
       at that corner, and each exception's comment kept
     - the slack of every endpoint against the mode's own SDC on the final netlist
       (within 0.001 ps, with the same endpoints timed), and the worst setup and hold
       slack against sign-off's figures. In r16 all four (func and shift at SS and
       FF) timed the same endpoints (27,480 setup, 27,470 or 27,468 hold) with no
       slack difference above 0.0000 ps, and their worst slacks matched sign-off's
       within 0.001 ps.
   * - Liberty (``lib/beacon_cru_func_CORNER.lib`` and ``..._early.lib``)
     - timing model of functional mode at SS and FF, with setup, hold and
       clock-to-output arcs measured from the ``clk_s`` pin with the derates, a late
       model for setup and an early one for hold. A port on ``clk_h`` or ``clk_q``
       is modelled on ``clk_s``, with its cycle as a multicycle in the parent. Shift
       has no model.
     - the setup and hold slack of every clocked port against flat timing of the
       routed design at the same corner (within 0.1 ps). In r16 at SS, 134 input
       and 356 output port edges agreed within 0.001 ps. At FF, the same port
       edges agreed within 0.001 ps.
       The model's clock insertion from the ``clk_s`` pin at SS runs from 296.1 to
       408.4 ps for ``clk_q`` (194.3 to 273.7 ps at FF), from 257.0 to 372.2 ps for
       ``clk_h`` (166.1 to 236.3 at FF) and from 21.7 to 275.2 ps for ``clk_s`` (15.1
       to 191.5 at FF). The clock check reads 410.4 ps for ``clk_q`` at SS; the model's
       SDC has no driving cell at the clock port, which makes its divider about 5 ps
       earlier, and the model also counts the port net's 3.2 ps.
       Its figures rest on the SRAM models and are estimates.
   * - pin order (``doc/pin_order.csv``)
     - every signal port with its direction, edge, order along the edge, layer and
       centre, generated from the final database
     - the table written again from the final database, which must be equal: equal
       in r16, and the same as r7's, r9's, r12's, r13's and r14's.

``make views-faults`` feeds each comparison a bad input (one ADC budget 5 ps longer
in a standalone SDC, one ``clk_q`` setup arc 5 ps longer in a model, and a missing
sign-off folder) and fails unless every check fails on it. Run on r9's views, each
comparison failed on its bad input (the SDC's endpoint slacks, the model's
``cfg_data[0]`` setup 5.000 ps off flat timing, and the missing SPEF and report), and
the target passed. Run again on r13's views, it failed each comparison in the same
way (every endpoint of the bad SDC 5.000 ps off, ``cfg_data[0]`` setup 5.000 ps off
flat timing, and the missing SPEF and report), and passed, and so it did on the views
of r14 ECO (48 endpoints of the bad SDC 5.000 ps off, ``cfg_data[0]`` setup 5.000 ps
off flat timing, and the missing SPEF and report). It was not run on r12's or r16's
views.

What was run
============

Run r22 is ``make signoff SIGNOFF_ARGS=--record JOBS=12`` in an empty build folder of a
fresh clone of commit d638fd7, with no step by hand. The base layout passed, so the
hold ECO did not run: ``SIGNOFF PASS`` with 29 checks passed, setup +19.4 ps and hold
+9.7 ps in both modes. The worst slew is 277.4 ps at SS against 320. The clock check,
the area check, the scan shift, the four-state run and the views passed. The README
(Release 1.6) describes the release run, and ``runs/signoff_r22.rst`` the run.

Run r20 is ``make signoff SIGNOFF_ARGS=--record JOBS=12`` in an empty build folder of a
fresh clone of commit 1084217, with no step by hand. The base layout passed, so the
hold ECO did not run: ``SIGNOFF PASS`` with 29 checks passed, setup +32.0 ps and hold
+10.6 ps in both modes. The worst slew is 280.6 ps at SS against 320. The clock check,
the area check, the scan shift, the four-state run and the views passed. Run r19, the
same command on commit 63e565d, wrote the same final database and passed every check
but the views, whose pin table was r18's. The README (Release 1.5) describes the
release run, and ``runs/signoff_r20.rst`` both runs.

Run r18 is ``make signoff SIGNOFF_ARGS=--record JOBS=12`` in an empty build folder of a
fresh clone of commit ba74662, with no step by hand. The base layout passed, so the
hold ECO did not run: ``SIGNOFF PASS`` with 29 checks passed, setup +7.5 ps and hold
+0.07 ps in both modes, on the scan path that r17 missed. The worst slew is 297.6 ps at
FF against 320. The clock check, the area check, the scan shift, the four-state run and
the views passed. The README (Release 1.4) describes the release run, and
``runs/signoff_r18.rst`` the run.

Run r17 is the layout of the mended RTL: ``make flow-final`` in an empty build folder of
a fresh clone of commit 2041cba, then the sign-off of ``make signoff`` on that build.
It missed hold by 1.0 ps at FF on one scan path, in both modes, so the hold ECO was
started by hand: ``make flow-eco ECO_FIX=swap ECO_MODE=func ECO_HOLD_MARGIN=2`` turned
``u_tracker.u_holdover.newer_sum[26]`` from SDFHx1 LVT into its RVT twin, and ``make
signoff-eco`` with its record ended ``SIGNOFF PASS`` with 29 checks passed. Setup
passed with +7.4 ps and hold with +3.1 ps in both modes, and the worst slew is
318.4 ps at FF against 320. The clock check, the area check, the scan shift and the
four-state run passed. ``make views`` built the views from the ECO database and passed its checks. The README (Release 1.3) describes the release
run, and ``runs/signoff_r17.rst`` the run.

Run r16 went from a fresh clone of commit 61bd4cd in an empty build folder to GDS and
through ``make signoff`` with its record, with no step by hand: ``SIGNOFF PASS`` with
28 checks passed and no ECO stage. The flow now repairs shift hold once more on global
routing's parasitics, and the tree drives the nested Kalman gate and the ``clk_q``
SRAM leaves harder. Setup passed with +22.1 ps and hold with +11.2 ps in both modes;
the worst slew is 304.6 ps at SS against 320. The clock check passed every figure at
SS and FF (``clk_q`` insertion 410.4 ps and skew 62.9 ps at SS, pairs at most 46.4 ps),
and the area check, the scan shift, the four-state run and ``make views`` passed. The
release run of that build is described in the README (Release 1.2).

Run r14 ECO is the hold ECO stage on run r14's final database, ``make flow-eco
ECO_FIX=swap ECO_MODE=shift`` on commit 4bd9c2e, then ``make signoff-eco`` with its
record. The stage read sign-off's own constraints and extraction for shift mode at
FF, found the one endpoint under its 8 ps margin and swapped ``hold19829`` from BUFx2
to HB2xp67, a hold buffer of the same outline whose pins cover the routed vias; no
wire changed. Sign-off of the variant passed every item of every check, and failed only
on the pending row for the mended miss, which was then taken out. Setup passed with
+23.5 ps and hold with +9.2 ps in both modes; the worst slew is 296.5 ps at SS, at
the scan input that the swapped cell drives. The clock check, the area check, the
scan shift, the four-state run and ``make views`` passed. The release run of that
build is described in the README (Release 1.1).

Run r14 went from a fresh clone in an empty build folder to GDS and through
``make signoff`` with its record, synthesis to placement on commit 0d588f5 and the
tree onward on commit 57b2058. The late-chain rule took one single-load buffer out
of the east ``clk_q`` branch, and routing ran with jemalloc. ``SIGNOFF FAIL`` with 27
checks passed: hold in shift mode at FF missed by 3.0 ps on ``scan_in[4]`` to the
scan input of ``u_pilot_extractor.u_cordic.stage_y[7][0]``, because the shift inputs'
reference register is now 20.4 ps earlier at SS. Setup passed with +23.5 ps and
functional hold with +9.2 ps. The clock check passed every figure at SS and FF
(``clk_q`` insertion 416.8 ps and skew 67.0 ps at SS, pairs at most 47.2 ps), and the
area check, the scan shift, the four-state run and ``make views`` passed. Its model
carries ``clk_q`` insertion from 195.0 to 275.8 ps at FF. The hold ECO stage was not
run on it.

Run r13 went from a fresh clone of commit 00e4c90 in an empty build folder to GDS and
through ``make signoff`` with its record: ``SIGNOFF PASS`` with 28 checks passed. The
only change from r12 is the repair after global route, which aims 20% under the
slew limit; the worst slew at SS is 277.1 ps against 320. Setup passed with +21.3 ps
and hold with +9.0 ps in both modes. The clock check failed on ``clk_q`` insertion
at SS (423.8 ps) and passed every other figure; the area check, the scan shift and
the four-state run passed, and ``make views`` built every view of the table above
and passed each of its checks. ``make signoff`` itself exits with an error, since the
clock check is one of the project checks that it runs.

Run r12 went from a fresh clone of commit 9514dd1 in an empty build folder to GDS and
through ``make signoff`` with its record: ``SIGNOFF FAIL`` with 27 checks passed.
Slack passed in both modes at every corner. Electrical failed on the slew of one
68-load net in the tracker's holdover logic, ``net8952``: 339.5 ps at SS against
320 ps on its farthest loads, in both modes (8 pins over at TT, 30 at FF). A chip
that takes these views takes that miss with them. The clock check failed on
``clk_q`` insertion at SS (420.7 ps) and passed every other figure; the area check,
the scan shift and the four-state run passed, and ``make views`` built every view of
the table above and passed each of its checks.

Run r11 went from a fresh clone of commit 736c94c in an empty build folder to GDS and
through ``make signoff`` with its record: ``SIGNOFF FAIL`` with 27 checks passed,
slack failing on the one shift-mode hold endpoint above. The clock check failed on
``clk_q`` insertion at SS (423.5 ps) and passed every other figure; the area check,
the scan shift and the four-state run passed. Its ``make views`` was stopped
unfinished.

Run r9 went from a fresh clone of commit 85e9632 in an empty build folder to GDS, on
the RTL frozen at commit 0a96c80, and then through ``make signoff`` with its record.
The verdict was ``SIGNOFF FAIL`` with 25 checks passed. Slack and electrical failed
only on pending rows that had nothing left under them, and those rows are removed;
clock-pin slew at TT on one ``clk_h`` leaf stays open, as above. Our own checks:
the scan shift through all eight chains, the area check (utilization 54.3%, outline
4.500:1, SLVT share 9.6%) and the four-state run passed on r9. The clock check failed
on ``clk_q`` at SS (insertion 436.9 ps, skew 83.4 ps), and passed every FF figure.
``make views`` built every view and passed each of its checks.

A run repeats exactly on this machine at the pinned thread counts through global
routing (r14 and r16 wrote byte-equal synthesis and placement databases, r14 and trial
r15 byte-equal global-route databases), and the detailed router's first pass repeated
on the same input at 8 and at 12 threads. One rebuild of release 1.1 on another machine
of the same kind routed other wires in detail and moved the signed-off figures by up to
2.3 ps (``clk_h`` skew at SS 73.3 against 75.6 ps, ``clk_q`` insertion 416.8 against
416.3 ps). Its databases' checksums were not kept. Up to release 1.3 the tree stage
numbered some of its own leaves in an order set by addresses, so that a rebuild could
route differently from the tree on. This is a likely cause, not a shown one. Since
run r18 they are numbered by pin name, and the tree stage repeated exactly on r18's
placement. Run r18, from release 1.3's RTL with that change alone, moved r17's
clock figures by up to 2.2 ps (the h-to-q pair at FF), and hold on r17's worst path
from -1.0 to +0.07 ps. Runs r19 and r20, from the same flow inputs, wrote the same
databases at every stage but global route, whose two databases differ in length by 12
bytes with the same logs, and the same routed and final databases. Runs r21 and r22
wrote the same placement; r21 went no further. A chip that takes these figures should
allow for that spread.

Not run by us: clock figures at TT, chip-level timing or IR analysis with the chip
grid, and the ECO stage's route to a clean result (on r12 its route reported 232
violations that were markers of a stopped first try, ``runs/eco_route_r12.rst``; the
fixed stage has not been run). The SRAMs are the platform's placeholder
macros, with typical-only Liberty and no layout, so every timing figure on a path to
or from an SRAM, the power and the IR drop are estimates until real memories replace
them.
