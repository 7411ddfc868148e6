First clock tree
================

The clock tree of run r4 was built on the r3 placement (final RTL,
127,585 cells, 13,430 flops, 49.2% utilization). We first built the tree
without timing repair, several times, and measured insertion, skew and
crossing pairs with ``scripts/clock_check.tcl`` at SS with one corner
loaded and placement parasitics (clock wires on M5). The SRAM clock pins
were taken off the clock nets before the tree in every build.

Stock tree
----------

With the stock settings the tree builder reported::

   [INFO CTS-0011]  Clock net "clk_s" for macros has 1 sinks.
   [INFO CTS-0011]  Clock net "clk_s_regs" for registers has 6 sinks.
   [INFO CTS-0033] Balancing latency for clock clk_q
   [INFO CTS-0036]  inserted 15 delay buffers
   [INFO CTS-0033] Balancing latency for clock clk_s
   [INFO CTS-0036]  inserted 7 delay buffers

and the divided clocks arrived about 350 ps over budget. Two causes were
read from the expanded clock paths:

- The latency balancer treats the divider flops as ordinary ``clk_s``
  sinks and put a chain of seven delay buffers and three tree levels in
  front of them (262 ps at the divider against a budget of 60 ps), which
  both divided clocks then carry.
- The tree builder moves each clock mux to the middle of its sinks.
  ``u_mux_h`` went about 85 um east of the divider, so the divider's
  ``INVx1`` drove 20 fF through a plain wire::

     1   20.4  319.1  127.3 2045.5 ^ _127603_/Y (INVx1_ASAP7_75t_R)
               334.5   35.8 2081.3 ^ u_mux_h.u_select/A1 (AO22x2_ASAP7_75t_SL)

Fixes
-----

- The divider and the three clock muxes are locked where placement put them,
  beside one another under the ``clk_s`` pin (``flow/pre_cts.tcl``), and
  the divider outputs and the gates between them and the muxes are SLVT.
- After the tree the divider is moved back onto the ``clk_s`` net and the
  buffers that served only the divider are removed (``flow/post_cts.tcl``).
- The balancer's other delay buffers delay the ungated ``clk_q`` registers
  to match the tracker's gated branches, but the gated branches came out
  earlier than the ungated ones. They are bypassed.
- Each SRAM clock pin gets a leaf buffer of its own, beside the nearest
  leaf of its register tree and fed from that leaf's parent. Hung on the
  leaf net itself, the west history macro was clocked 90 ps after its
  leaf's registers.
- The 60 ``clk_s`` registers that launch into ``clk_h`` at the decimator
  get one ``BUFx2`` on their leaves. ``insert_buffer`` crashed on these
  nets (signal 11 in ``dbBlock::makeNewInstName``), so the buffers are
  made in the database.
- Clock buffers are SLVT, which took 35 ps off the stock tree.

Figures at SS
-------------

Insertion counts from the ``clk_s`` pin, in ps.

.. list-table::
   :header-rows: 1

   * - build
     - divider
     - clk_s
     - clk_h
     - clk_q
     - clk_q skew
     - s to h
     - h to q
     - q to h
   * - stock, SLVT buffers
     - 262.2
     - 309.8
     - 771.3
     - 819.8
     - 136.1
     - not run
     - not run
     - not run
   * - muxes locked, divider on the root
     - 43.5
     - 348.3
     - 440.8
     - 561.6
     - 96.9
     - 88.7
     - 125.2
     - 109.8
   * - and no balancing delay
     - 43.5
     - 348.3
     - 440.8
     - 522.9
     - 143.1
     - 88.7
     - 86.4
     - 71.0
   * - r4, with the crossing buffers
     - 43.5
     - 391.7
     - 410.6
     - 517.0
     - 139.3
     - 53.5
     - 87.5
     - 82.3
   * - r5, own leaves and gate delays
     - 43.5
     - 345.3
     - 403.6
     - 501.3
     - 77.5
     - 82.6
     - 85.0
     - 77.5
   * - limit
     - 60 (plan)
     - 350
     - 420
     - 420
     - 80
     - 80
     - 80
     - 80

The crossing check crashed on the stock build (a stale path end in
OpenSTA) before it printed the pairs. It reads the path ends first now.

Run r4
------

The flow's clock-tree stage then ran with all of the fixes above, followed
by timing repair on the re-read constraints::

   [INFO FLW-0822] Divider clocked from clk_s, 14 delay buffers removed.
   [INFO FLW-0823] Bypassed 17 balancing delay buffers.
   [INFO FLW-0824] Delayed 60 clk_s launch registers of the crossing into clk_h on 6 leaves.
   [INFO RSZ-0032] Inserted 5996 hold buffers.

Timing on ``4_cts.odb`` with placement parasitics, one corner a session, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_s setup
     - clk_h setup
     - clk_q setup
     - setup TNS
     - hold
   * - SS
     - -37.4
     - +80.9
     - +103.2
     - -125.1
     - +28.4
   * - FF
     - +170.4
     - +481.4
     - +188.9
     - 0
     - +11.0

At FF every insertion, the ``clk_h`` skew and every crossing pair pass.
The ``clk_q`` skew is 100.4 ps there.

What is still missed at SS, and why:

- ``clk_s`` insertion (391.7 ps) and skew (87.2 ps) come only from the 60
  crossing registers. Each ``BUFx2`` drives ten of them and adds about
  45 ps where about 15 ps was needed. One drive larger, or two leaves
  a buffer each, should bring them near 350.
- ``clk_q`` insertion and skew are set by the history macro at the west
  end (517.0 ps). It sits 90 ps after the registers around it, while the
  tracker's gated registers are the earliest (377.7 ps). The SRAM's own
  buffer has to be fed one level higher, and the clock gates' inputs
  need a delay to match the ungated tree.
- The ``clk_h`` to ``clk_q`` pair at the FFT output (87.5 ps) and the
  ``clk_q`` to ``clk_h`` pair in the overlap buffer (82.3 ps) follow from
  the same ``clk_q`` spread.

The remaining setup miss is the mixer's adder at ``clk_s``
(``u_mixer_halfband1.result_q[15]``, -37.4 ps), as in the placements.
The worst hold path before repair ran from the divider to
``phase_west[0]`` (-190 ps). The divider is clocked 300 ps ahead of the
``clk_s`` registers on purpose, so the phase outputs take hold buffers.
The utilization after the tree is 50.7%, because the tree and repair
added 3.5% of cell area against the 24% that the core was sized for.
Global routing of r4 had no overflow on any layer (15.9% of the
resources used, M2 the fullest at 37%) and no antenna violation. After its
own repair (189 hold buffers) it read -56.8 ps at SS on ``clk_s``.

Run r5
------

For r5 we changed three things, each from the figures above:

- The SRAM leaf buffer is a ``BUFx12`` at the SRAM's clock pin, so the
  long wire is on its input, driven from the level above.
- Each clock gate whose registers all lie 15 ps or more ahead of the
  earliest ungated ``clk_q`` register, and whose latest register leaves
  20 ps of room, gets a buffer on its clock input, a round at a time::

     [INFO FLW-0825] Delayed clock gates by 3 buffers, ungated clk_q registers from 433.4 ps.

- The crossing registers no longer take a buffer in series. Each moves to
  a leaf of its own, fed from the parent of its leaf: a ``BUFx2`` for the
  ``clk_s`` launch registers (later), a ``BUFx12`` for the ``clk_q``
  registers on either side of a crossing with ``clk_h`` (earlier)::

     [INFO FLW-0824] Crossing registers: 60 clk_s on 6 later leaves, 181 clk_q on 42 earlier leaves.

At FF every clock figure passes. At SS the ``clk_q`` skew fell from 139.3
to 77.5 ps and ``clk_s`` came back under its budget. Three figures are
still missed: ``clk_q`` insertion (501.3 ps), the ``clk_s`` to ``clk_h``
pair at the decimator (82.6 ps) and the ``clk_h`` to ``clk_q`` pair at
the FFT output (85.0 ps). The own leaves moved their registers by only
2 to 6 ps. All three follow from the ``clk_q`` tree, which spans the
whole 432 um core in seven levels and takes about 350 ps after its mux,
where the plan allowed 270. The next step is a tree with fewer levels on
``clk_q`` (a trunk of our own, or larger clusters), not more tuning at
the leaves.

Setup at SS is -53.9 ps after repair, at
``u_mixer_halfband1.pair_q_new[15]``. The series buffer of r4 had clocked
that register 60 ps late, which hid part of the mixer's miss.

Global routing of r5 again had no overflow (15.9% used) and no antenna
violation, and added 193 hold buffers. Timing with global-route
parasitics, one corner a session, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_s setup
     - clk_h setup
     - clk_q setup
     - setup TNS
     - hold
   * - SS
     - -73.9
     - +26.6
     - +165.3
     - -315.9
     - +25.8
   * - FF
     - +205.3
     - +480.3
     - +237.6
     - 0
     - +12.0

Every failing endpoint is in ``u_mixer_halfband1``. The worst runs from
``inner_product[2]`` through a 17-cell ripple of ``OA21`` and ``OA22``
carry cells, all SLVT, and the output select into ``pair_q_new[15]``.
The stage holds a full adder and the select, more than ``clk_s`` allows,
so it needs one more register stage or a split sum in the RTL.

We did not start detailed routing. The ``clk_s`` miss needs an RTL change,
which brings a new netlist, and the ``clk_q`` tree needs a new topology.
Detailed routing of 134,000 cells would take about two hours of eight
cores. Not run: detailed routing, DRC, extraction, the final stage and
GDS, and a layout picture (the GUI wrote no image without a display).

Run r7: root drivers and trial trees
------------------------------------

Run r7 is the first on the frozen outline (core 419.418 x 91.53 um) and on the
netlist whose register arrays keep their RTL names. Trees were first built
without timing repair by ``make cts-trial`` on its placement and measured by
``scripts/clock_check.tcl`` at SS, one corner a session. From r7 on, insertion
counts from the ``clk_s`` pin: the 37.6 ps of arrival that the SDC's driving
cell gives the pin at SS are taken off; trials A to C were read with it
included and are given here less 37.6 ps, the pin arrival that D and E read
on the same placement (F read 35.0 ps).

The latest ``clk_q`` path of trial B read, at SS with both corners loaded::

   2   29.28  187.45   74.03  179.81 ^ u_mux_q.u_select/Y (AO22x2_ASAP7_75t_SL)
   2   13.03   31.93   85.14  264.95 ^ clkbuf_0_clk_q/Y (BUFx24_ASAP7_75t_SL)

The mux stays under the ``clk_s`` pin, while the tree's first buffer stands at
the middle of its sinks, so the ``AO22`` drove 29 fF of wire with a 187 ps
slew, and the first buffer took 85 ps. A ``BUFx24`` beside each mux now drives
that wire (``flow/post_cts.tcl``, root drivers)::

   1    2.42   50.07   25.02  130.80 ^ u_mux_q.u_select/Y (AO22x2_ASAP7_75t_SL)
   2   29.40   22.07   33.27  164.07 ^ clkbuf_root_u_mux_q/Y (BUFx24_ASAP7_75t_SL)

.. list-table:: Trial trees at SS, ps from the clk_s pin
   :header-rows: 1

   * - trial
     - tree builder
     - root drivers
     - clk_s
     - clk_h
     - clk_q
     - clk_q skew
     - s to h
     - h to q
     - q to h
   * - A
     - BUFx24 root, BUFx24 to BUFx4, clusters 30 / 60 um
     - no
     - 323.1
     - 340.0
     - 492.9
     - 90.6
     - 47.3
     - 124.7
     - 107.1
   * - B
     - as A, clusters 50 / 80 um
     - no
     - 332.4
     - 329.9
     - 492.9
     - 87.6
     - 20.8
     - 128.9
     - 135.6
   * - C
     - as A, buffers every 100 um
     - no
     - 323.1
     - 329.7
     - 498.0
     - 77.4
     - 36.9
     - 166.4
     - 148.1
   * - D
     - as A
     - yes
     - 294.4
     - 323.5
     - 460.1
     - 99.1
     - 59.4
     - 106.5
     - 88.9
   * - E
     - as B
     - yes
     - 303.2
     - 313.7
     - 460.1
     - 99.1
     - 33.7
     - 110.4
     - 117.0
   * - F
     - BUFx12 to BUFx4, clusters 30 / 60 um (the flow's)
     - yes
     - 294.4
     - 329.1
     - 444.4
     - 71.5
     - 69.8
     - 106.6
     - 93.4
   * - limit
     -
     -
     - 350
     - 420
     - 420
     - 80
     - 80
     - 80
     - 80

Larger buffers and larger clusters did not shorten the ``clk_q`` tree; the root
drivers took 33 to 48 ps off it. The flow keeps its buffer list and clusters
(trial F). After F the ``clk_h`` registers still lie 90 to 110 ps ahead of
their ``clk_q`` partners at both crossings while ``clk_h`` has 90 ps left in
its budget, so the ``clk_h`` registers on either side of those crossings move
to a leaf of their own behind a ``BUFx4`` in series on their present leaf.

Trial G, with those delayed leaves, and the flow's clock-tree stage of r7
(the same tree, then timing repair and legalization) read at SS, in ps from
the ``clk_s`` pin:

.. list-table::
   :header-rows: 1

   * - build
     - clk_s
     - clk_h
     - clk_q
     - clk_s skew
     - clk_h skew
     - clk_q skew
     - s to h
     - h to q
     - q to h
   * - G, no repair
     - 294.4
     - 373.7
     - 444.4
     - 47.9
     - 66.2
     - 71.5
     - 69.8
     - 78.0
     - 68.0
   * - r7 after repair
     - 294.5
     - 371.5
     - 445.7
     - 46.2
     - 66.1
     - 75.4
     - 66.0
     - 81.0
     - 71.5

::

   [INFO FLW-0825] Delayed clock gates by 3 buffers, ungated clk_q registers from 420.0 ps.
   [INFO FLW-0824] Crossing registers: 60 clk_s on 6 later leaves, 181 clk_q on 46 earlier leaves, 171 clk_h on 24 delayed leaves.
   [INFO RSZ-0032] Inserted 5167 hold buffers.

At FF trial G met every figure (``clk_q`` 289.7 ps, pairs 33.7, 58.5 and
43.7 ps). At SS two remain over: ``clk_q`` insertion (445.7 ps), whose latest
sinks are the configuration link's registers at the west edge, about 210 um
from the tree's root under the ``clk_s`` pin, and the ``clk_h`` to ``clk_q``
pair at the FFT output (81.0 ps), which legalization moved by 3 ps. The
flow's own session, with both corners loaded, read setup +1.2 ps and hold
+11.1 ps after repair. Global routing had no overflow (16.9% of the
resources, M2 the fullest at 39.5%) and its repair added 215 hold buffers
and 22 setup buffers.

Trials H to L: a tree ahead of the divider
------------------------------------------

Sign-off of run r7 failed the ``clocks`` check on two items, in both modes::

   tree/func     clk_s: drives 6 registers with no tree between
   slew/func/TT  103.7 ps (at most 60), phase_west[1]$_DFF_P_/CLK; 36 of 13433 pins over

The port net carried the six divider flip-flops and the first ``clk_s`` tree
buffer, nothing else. The 36 slow pins are not on it. Read again in our own
session at TT with sign-off's TT parasitics, the same 103.7 ps and 36 pins
came out, on three leaves:

- ``clknet_leaf_12_clk_s_core``: ``phase_west[1]`` (103.7 ps), ``phase_west[0]``
  (81.4), the three ``u_reset_s`` stages (70 to 71) and the mixer's fill
  counter. The phase registers and the synchronizer sit beside the divider
  at x = 215 um, while the tree builder put their leaf buffer at x = 311 um,
  among the decimator's registers.
- ``clknet_leaf_3_clk_q_regs`` (62.6 ps), configuration-link registers.
- ``clknet_delayed_1`` (61.4 ps), a ``BUFx4`` in series that drives 30 FFT
  output registers.

The latest ``clk_q`` registers of r7 at SS, from the same sign-off
extraction, are a gated one in the Kalman filter behind two clock gates and
an ungated one in the configuration link at the west edge, 0.2 ps apart.
Their clock paths by segment, in ps:

.. list-table:: clk_q insertion by segment, r7, SS, sign-off's extraction
   :header-rows: 1

   * - segment
     - ``m12[21]``, gated
     - ``register_file[6][15]``, ungated
     - lever, and what the hooks do now
   * - pin to divider
     - 0.1
     - 0.1
     - none: a tree buffer is required here (``clkbuf_divider``, a ``BUFx2``)
   * - divider clock-to-output
     - 57.5
     - 57.5
     - already SLVT; the buffer's sharper edge takes about 8 ps off
   * - inverter and mux
     - 33.5
     - 33.5
     - already SLVT
   * - root drive (``BUFx24``)
     - 28.5
     - 28.5
     - none
   * - trunk wire
     - 22.8
     - 4.2
     - upper layers with a wider rule, not in the hooks
   * - single-load buffer ahead of the register tree
     -
     - 23.4
     - removed (chained buffers)
   * - levels ahead of the gates, or of the leaf
     - 65.2
     - 211.6
     - tree buffers with a slow load one size larger
   * - first gate (``ICGx2``, SLVT)
     - 29.1
     -
     - none
   * - levels between the gates
     - 57.9
     -
     - none yet: the nested gates lie too far apart to drive directly
   * - second gate (``ICGx1``, RVT)
     - 28.0
     -
     - SLVT
   * - levels behind the gates
     - 61.6
     -
     - single-load buffer after a gate removed
   * - leaf
     - 29.7
     - 54.9
     - leaf buffer one size larger (its input slew was 102 ps)
   * - total
     - 413.9
     - 413.7
     - limit 420, aim 400

The divider and the muxes stay under the ``clk_s`` pin. The ``clk_q``
registers reach from the west edge (configuration link) to the decimator in
the east, so the pin at the middle of the core is also the middle of the
tree, and a root further west would only lengthen the eastern half.

Each trial built the tree on the r7 placement with the flow's tree settings
and ran the hooks up to timing repair. What each added:

- H: ``clkbuf_divider`` (a ``BUFx4``) between the port net and the divider;
  far sinks on leaves of their own (sinks more than 40 um from their leaf
  buffer, grouped within 30 um, each group behind a ``BUFx4`` fed from the
  parent); leaf buffers one size larger where a clock pin passes 75 ps at SS.
- I: clock gates SLVT; a tree buffer with a single load, whose driver is a
  buffer within 20 um of that load, removed.
- J: the divider buffer a ``BUFx2``; the ``clk_s`` launch registers of the
  crossing into ``clk_h`` behind a ``BUFx2`` in series on their leaf; the
  slew rule on every tree buffer, with 50 ps at a buffer input.
- K: a single-load buffer after a clock gate removed as well.
- L: nested gates driven by their outer gate (none qualified); each delayed
  ``clk_h`` leaf a ``BUFx8`` behind a ``BUFx2``.

Figures at CTS time (placement parasitics, clock wires on M5, one corner a
session, ``scripts/clock_check.tcl``), in ps from the ``clk_s`` pin. On the
r7 database these read 25 to 32 ps above sign-off's extraction on the long
wires (``clk_q`` 445.7 against 413.7 on the same register, ``phase_west[1]``
294.5 against 269.1).

.. list-table:: Trials at CTS time, ps from the clk_s pin
   :header-rows: 1

   * - trial
     - corner
     - divider
     - clk_s
     - clk_h
     - clk_q
     - skew s
     - skew h
     - skew q
     - s to h
     - h to q
     - q to h
   * - G
     - SS
     - 0.1
     - 294.4
     - 373.7
     - 444.4
     - 47.9
     - 66.2
     - 71.5
     - 69.8
     - 78.0
     - 68.0
   * - 
     - FF
     - 0.1
     - 208.4
     - 235.7
     - 289.7
     - 40.4
     - 41.3
     - 48.5
     - 33.7
     - 58.5
     - 43.7
   * - H
     - SS
     - 34.4
     - 286.3
     - 401.4
     - 471.1
     - 42.1
     - 66.2
     - 70.6
     - 94.8
     - 88.6
     - 91.7
   * - 
     - FF
     - 19.7
     - 201.7
     - 251.8
     - 304.5
     - 34.6
     - 41.3
     - 47.1
     - 49.2
     - 69.9
     - 62.0
   * - I
     - SS
     - 34.4
     - 286.3
     - 401.4
     - 452.0
     - 42.1
     - 66.2
     - 73.3
     - 94.8
     - 68.5
     - 71.6
   * - 
     - FF
     - 19.7
     - 201.7
     - 251.8
     - 291.4
     - 34.6
     - 41.3
     - 47.1
     - 49.2
     - 56.8
     - 49.0
   * - J
     - SS
     - 29.6
     - 315.6
     - 397.3
     - 447.9
     - 70.4
     - 66.2
     - 73.3
     - 65.4
     - 70.2
     - 55.4
   * - 
     - FF
     - 16.4
     - 215.6
     - 248.7
     - 289.5
     - 47.8
     - 41.3
     - 47.9
     - 28.2
     - 58.0
     - 43.9
   * - K
     - SS
     - 29.6
     - 315.6
     - 397.3
     - 447.4
     - 70.4
     - 66.2
     - 72.8
     - 65.4
     - 70.2
     - 55.4
   * - 
     - FF
     - 16.4
     - 215.6
     - 248.7
     - 289.5
     - 47.8
     - 41.3
     - 47.9
     - 28.2
     - 58.0
     - 43.9
   * - L
     - SS
     - 29.6
     - 315.6
     - 396.0
     - 447.4
     - 70.4
     - 64.9
     - 72.8
     - 65.4
     - 58.0
     - 40.6
   * - 
     - FF
     - 16.4
     - 215.6
     - 249.5
     - 289.5
     - 47.8
     - 42.1
     - 47.9
     - 28.2
     - 50.3
     - 34.8
   * - limit
     - 
     - 
     - 350
     - 420
     - 420
     - 80
     - 80
     - 80
     - 80
     - 80
     - 80

The clock slew at the registers' clock pins was read in a session of its
own on each trial database, with placement parasitics:

.. list-table:: Clock-pin slew, placement parasitics
   :header-rows: 1

   * - trial
     - TT, worst
     - TT, pins over 60
     - SS, worst
     - worst leaf
   * - G
     - 110.8
     - 81
     - not read
     - ``clknet_leaf_134_clk_q_regs``
   * - H
     - 62.5
     - 29
     - 87.1
     - one delayed ``clk_h`` leaf
   * - I
     - 62.5
     - 29
     - not read
     - the same
   * - J
     - 62.5
     - 29
     - not read
     - the same
   * - K
     - 62.5
     - 29
     - 87.1
     - the same; every other pin 48.0 or less at TT
   * - L
     - 48.0
     - 0
     - 68.3
     - a ``clk_s`` launch leaf (``clknet_late_4``)

The hooks now hold the state of trial L. Against G, at SS and CTS time:

- The divider sits behind ``clkbuf_divider`` (29.6 ps from the pin), so no
  register hangs on the port net in either mode, and the phase registers
  and the ``clk_s`` synchronizer have a leaf of their own beside the divider.
- No clock pin passes 48.0 ps at TT, against 110.8 ps in G. The delayed
  ``clk_h`` leaves were the last ones over (62.5 ps) until L.
- ``clk_q`` reads 447.4 ps against 444.4 in G. The chained buffers and the
  SLVT gates won back the divider buffer's 30 ps and no more. The latest
  register is now in the Kalman filter, behind the nested gates, and the
  rule for nested gates found no subtree of gates alone within 40 um of its
  outer gate, so it was left out of the hooks.
- ``clk_h`` reads 396.0 ps (373.7 in G), because it carries the divider
  buffer and has no chained buffer to lose.
- The crossing pairs read 65.4, 58.0 and 40.6 ps (69.8, 78.0 and 68.0 in G).
  The ``clk_s`` launch registers went behind a ``BUFx2`` in series, which
  took the ``clk_s`` skew from 47.9 to 70.4 ps.

At FF every figure of L keeps 20 ps of margin: the worst pair is 50.3 ps and
the worst skew 47.9 ps. At SS, if sign-off again reads about 30 ps below CTS
time, ``clk_q`` would come out near 417 ps after routing, inside the limit
but not 20 ps inside it. We have not measured that difference on a gated
branch, which is now the latest. The ``clk_s``, ``clk_h`` and ``clk_q``
skews (70.4, 64.9 and 72.8 ps) and the ``clk_s`` to ``clk_h`` pair (65.4 ps)
also miss the 20 ps margin at CTS time.

The trunk is left to the router. A wider rule on the root nets and a layer
range for the clock can be judged only after routing, and the tree builder
already gives its root nets double spacing. The next lever on ``clk_q`` is
the Kalman filter's nested gates: its inferred gates sit more than 40 um
from the filter's own gate, so they need a subtree placed between them
rather than the outer gate driving them.

Not run: timing repair and legalization after the new hooks (the trials
stop before them), global and detailed routing, sign-off, the ``clk_s``
port skew of the phase registers on their new leaf, and the shift mode. The
slew figures are placement estimates in our own session, not sign-off's.

Run r8: where the latest ``clk_q`` registers hang
=================================================

Read on r8's final database with sign-off's SS extraction
(``parasitics/SS.spef``), one corner in the session, late arrivals counted
from the ``clk_s`` pin as ``scripts/clock_check.tcl`` counts them. Of the
9,300 ``clk_q`` registers, 607 arrive after 400 ps and 370 after 410 ps. By
the clock gate (if any) between them and the root:

.. list-table:: clk_q arrivals by branch, r8, SS
   :header-rows: 1

   * - branch
     - registers
     - latest, ps
     - earliest, ps
   * - Kalman filter, nested gate ``_243200_``
     - 200
     - 422.5
     - 412.5
   * - ungated
     - 7,463
     - 417.2
     - 356.2
   * - Kalman filter, nested gates ``_243198_``, ``_243196_``, ``_243195_``
     - 193
     - 413.2
     - 403.7
   * - holdover gate
     - 172
     - 384.9
     - 368.7
   * - Kalman filter gate, direct
     - 860
     - 380.0
     - 359.3
   * - comb fit gate
     - 238
     - 369.7
     - 359.2

What sets them:

- The gated tree's root buffer (``clkbuf_0_clk_q``, at x = 81 um) sits
  135 um west of the ``BUFx24`` root driver beside the clock mux
  (x = 216 um). That single wire costs 23.7 ps, and its 73 ps slew adds
  about 9 ps to the buffer it feeds (SS).
- Behind the nested gate ``_243200_`` the tree builder put three buffer
  levels for 200 registers, ending in 16 leaves of 6 to 21 registers.
- The latest ungated leaf (``clkbuf_leaf_2_clk_q_regs``, 31 registers at the
  west edge, x = 11 um) hangs 119 um from its parent ``BUFx24`` at
  (95, 8) um: 67 ps in the leaf at FF, and the same leaf carried r8's only
  hold miss.

Levers not yet tried, each of which moves one of the rows above: routing
the clock nets on M6 and M7 only (their resistance is about 60% of M4's and
M5's, and the long trunks are where the wire delay sits); one buffer level
fewer behind the nested gates; and a repeater on the 135 um trunk or a wider
rule there. A global-route comparison of the clock layers on r8's tree was
started and stopped unfinished, to leave the machine's memory to the
release run's detailed routing.

Run r9's tree, read by leaf, and trials m1 to m3
-------------------------------------------------

Read on r9's final database with sign-off's extraction, one corner in the
session (SS), arrivals including the 17.3 ps at the ``clk_s`` pin. The
latest ``clk_q`` leaves and the net one level above them:

.. list-table:: r9, SS, latest clk_q leaves
   :header-rows: 1

   * - leaf
     - latest register, ps
     - the net above it
   * - ``clkbuf_leaf_28_clk_q_regs`` (configuration link, west edge)
     - 454.2
     - ``clknet_5_2_0_clk_q_regs``
   * - ``clkbuf_sram_11`` (holdover history macro)
     - 449.1
     - the same
   * - ``clkbuf_leaf_1_clk_q_regs`` (holdover, west edge)
     - 448.4
     - the same
   * - ``clkbuf_4_1__f__125671_`` (behind the nested Kalman gate)
     - 446.0
     - ``clknet_0__125671_``, one of 8 ``BUFx8`` cells with two leaves each

``clkbuf_5_2_0_clk_q_regs`` is a ``BUFx24`` at (88.8, 14.0) um, east of the
holdover history macros, and five of its nine loads (two leaves, a far-sink
leaf and two SRAM clock buffers) stand 80 to 129 um away at the west edge.
Its output was at 348.4 ps and the leaves' outputs at 442 to 445 ps: 94 ps
for one level, where the levels above it took 29 to 37 ps each. Read at TT
on the same extraction, that net's slowest buffer input had 150 ps of slew,
and four more nets of the same level above 85 ps
(``clknet_5_27_0``, ``5_3_0``, ``5_28_0``, ``5_8_0``), all with loads more
than 100 um from their driver.

The two slowest clock pins at TT were on leaves of another kind:

- ``clknet_leaf_41_clk_h`` (83.2 ps): the buffer's own output slew was
  11.5 ps. Its 18 registers lie in two groups (decimator at y = 59 um, FFT
  twiddle at x = 345 um, y = 72 to 88 um), and the router strung them on
  M2 (90 segments) and M3 (37), with 2 on M4: 76 um of wire and 3.6 kOhm.
  Leaf nets drive registers and are routed on the signal layers; the nets
  above them stay on the clock layers M4 to M7.
- ``clknet_4_1__leaf_u_tracker.u_holdover.gated_clk`` (59.9 ps, 0.1 ps under
  the limit): 12 registers within a 10 um box, and their buffer about 30 um
  away.

The hooks gained four rules (``flow/post_cts.tcl``), each from one of those
readings:

- leaf place: a buffer that drives only registers and stands more than
  15 um from their centroid moves to it;
- leaf spread: a leaf whose registers spread over more than 45 um (half
  perimeter) is cut at the median across its longer side, and the half
  away from its buffer gets a buffer of the same size, fed from the parent;
- far branches: the loads of a tree buffer that are buffers more than 50 um
  from it move to a ``BUFx16f`` at their centroid, fed from the same net as
  that tree buffer, so the level count stays and the long run becomes one
  point-to-point wire on the clock layers;
- gated levels: a tree buffer behind a clock gate, or feeding only clock
  gates, with at most two loads (tree buffers or gates) and within 30 um
  of its driver, is removed. In m3 this runs before the gates are balanced
  against the ungated registers, and takes the levels out of the trees that
  feed the three tracker gates and the Kalman filter's nested gates too.

Trials on r9's placement (``make cts-trial``, tree without repair, placement
parasitics with clock wires on M5, one corner a session, ps from the
``clk_s`` pin), against the hooks of r9 on the same placement:

.. list-table:: Trials m1 to m3 at tree time
   :header-rows: 1

   * - trial
     - corner
     - clk_s
     - clk_h
     - clk_q
     - skew s
     - skew h
     - skew q
     - s to h
     - h to q
     - q to h
   * - r9's hooks
     - SS
     - 300.0
     - 394.2
     - 445.9
     - 60.8
     - 67.3
     - 76.0
     - 63.3
     - 46.8
     - 29.8
   * -
     - FF
     - 209.1
     - 247.1
     - 295.4
     - 44.7
     - 41.7
     - 57.3
     - 26.0
     - 37.4
     - 20.3
   * - m1: spread, far branches, gated levels behind gates
     - SS
     - 302.0
     - 399.5
     - 440.4
     - 53.3
     - 72.5
     - 79.9
     - 48.8
     - 40.7
     - 31.2
   * - m2: and leaf place
     - SS
     - 302.0
     - 399.5
     - 440.4
     - 53.3
     - 72.5
     - 75.0
     - 48.8
     - 40.7
     - 31.2
   * - m3: gated levels on the gates' feed too, before the gates are balanced
     - SS
     - 302.0
     - 399.5
     - 428.4
     - 53.3
     - 72.5
     - 61.8
     - 48.8
     - 41.9
     - 32.4
   * -
     - FF
     - 205.9
     - 250.1
     - 284.6
     - 32.8
     - 45.1
     - 54.4
     - 15.0
     - 38.7
     - 24.3
   * - m4: as m3, single-load reach measured to 90 um (not adopted)
     - SS
     - 302.0
     - 399.5
     - 422.2
     - 53.3
     - 72.5
     - 74.4
     - 48.8
     - 27.4
     - 13.4
   * -
     - FF
     - 205.9
     - 250.1
     - 276.3
     - 32.8
     - 45.1
     - 55.6
     - 15.0
     - 29.1
     - 14.6
   * - limit
     -
     - 350
     - 420
     - 420
     - 80
     - 80
     - 80
     - 80
     - 80
     - 80

::

   [INFO FLW-0833] Removed 20 gated tree buffers with at most two loads.
   [INFO FLW-0825] Delayed clock gates by 5 buffers, ungated clk_q registers from 407.9 ps.
   [INFO FLW-0834] Moved 6 leaf buffers to the centroid of their registers.
   [INFO FLW-0828] Moved far sinks of 10 leaves onto 16 leaves of their own.
   [INFO FLW-0831] Split 18 spread leaves in two.
   [INFO FLW-0832] Moved far loads of 14 tree buffers onto buffers at their centroids.
   [INFO FLW-0829] Upsized 43 tree buffers for clock slew.

The single-load rule's reach went from 20 to 50 um in m3 as well, and
removed nothing more: it measures from the removed buffer's driver to its
one load, and the two first levels of the ``clk_q`` register tree span
81 um that way.
Trial m4 raised that reach to 90 um, which took out those two levels
(``clkbuf_1_0_0`` and ``clkbuf_1_1_0`` of ``clk_q_regs``, a ``BUFx8`` each).
The ungated registers came 6 ps earlier, while the gated branches kept
their arrival, so the ``clk_q`` skew rose from 61.8 to 74.4 ps at SS for
6.2 ps of insertion. m4 was not adopted; run r10 carries m3's hooks.

Tree-time figures read above sign-off's extraction by an amount that
depends on the leaf. Taking, leaf by leaf, the difference between r9's
sign-off reading and the r9-hooks trial (4.6 to 39.4 ps, median 26.2 ps for
``clk_q``), m3's latest ``clk_q`` leaf would read about 433.8 ps at SS with
sign-off's extraction, or 416.5 ps from the pin: inside the 420 ps budget,
with less than the 20 ps of margin aimed at. This is an estimate from
placement parasitics; run r10 reads the routed design.

Trials after run r10
--------------------

Run r10 read 420.6 ps of ``clk_q`` insertion at SS with sign-off's
extraction, 0.6 ps over the budget, on ``clkbuf_leaf_156_clk_q_regs`` at the
east end, 49.6 um from its parent ``clkbuf_5_23_0_clk_q_regs``: just inside
the far-branch rule's 50 um. Placement is byte-identical in r9 and r10
(same ``3_place.odb``), and the hooks of r10 on it read exactly m3's
figures, so the trials below start from the same tree as r10 before timing
repair.

.. list-table:: Far-branch reach at tree time, r10's placement, ps from the ``clk_s`` pin
   :header-rows: 1

   * - trial
     - corner
     - clk_s
     - clk_h
     - clk_q
     - skew s
     - skew h
     - skew q
     - s to h
     - h to q
     - q to h
   * - r10's hooks (far loads past 50 um, 14 tree buffers)
     - SS
     - 302.0
     - 399.5
     - 428.4
     - 53.3
     - 72.5
     - 61.8
     - 48.8
     - 41.9
     - 32.4
   * - f45: far loads past 45 um (17 tree buffers)
     - SS
     - 302.0
     - 407.7
     - 428.9
     - 53.3
     - 80.7
     - 62.4
     - 48.8
     - 41.4
     - 32.1
   * - f40: far loads past 40 um (35 tree buffers)
     - SS
     - 302.0
     - 396.5
     - 429.0
     - 53.3
     - 73.7
     - 63.2
     - 48.8
     - 47.9
     - 34.1
   * - limit
     -
     - 350
     - 420
     - 420
     - 80
     - 80
     - 80
     - 80
     - 80
     - 80

A shorter reach gives no ``clk_q`` insertion: the new buffer at the far
leaves' centroid is fed from the parent's own input net, so the long wire
moves from the parent's output to its input, and one more ``BUFx16f`` stands
in series with it. f45 also broke ``clk_h`` skew (80.7 ps). Neither was
adopted.

The clock wires of r10's final layout, summed by layer from its DEF, are
mostly on the lower layers: 9.6 mm on M2, 7.9 on M3, 5.4 on M4, 2.8 on M5,
0.7 on M6 and 0.03 on M7 (26.4 mm in all), against an estimate that puts
them all on M5. Global route of r10's tree database (``4_cts.odb``, two
corners a session, so the slow figures; global-route parasitics; pin access
left out; ps from the start of time, the ``clk_s`` pin's first load at
26.4 ps) with the clock layers set by ``set_routing_layers -clock``:

.. list-table:: Clock layers at global route, r10's tree
   :header-rows: 1

   * - clock layers
     - clk_s latest
     - clk_h earliest / latest / skew
     - clk_q earliest / latest / skew
     - overflow
   * - as the flow (M2 to M7)
     - 345.2
     - 358.9 / 434.2 / 75.3
     - 408.8 / 481.9 / 73.2
     - 0
   * - M4 to M7
     - 345.2
     - 358.9 / 434.2 / 75.3
     - 408.8 / 481.9 / 73.2
     - 0
   * - M5 to M7
     - 324.9
     - 346.9 / 420.6 / 73.7
     - 385.9 / 469.4 / 83.5
     - 0

The range binds only the tree's upper nets, not the leaf nets that reach the
registers' pins, and those upper nets already lay on M4 and above: M4 to M7
routed exactly as the flow does. M5 to M7 took 12.5 ps off the latest
``clk_q`` register but 22.9 ps off the earliest, so ``clk_q`` skew rose by
10.3 ps, which at r10's 75.2 ps would break the 80 ps limit. The lever needs
the early ``clk_q`` branches (the tracker's, at the west end) held back as
much, and was not adopted. Global route read the latest ``clk_q`` register
35 ps above sign-off's extraction of r10's routed layout (455.5 ps against
420.6 from the pin).

Run r13's latest leaf and the late chain
----------------------------------------

Run r13 read 423.8 ps of ``clk_q`` insertion at SS with sign-off's
extraction. Read leaf by leaf on its final database and SS extraction, one
corner in the session, only one leaf was over the budget:

.. list-table:: r13, SS, latest clk_q leaves
   :header-rows: 1

   * - leaf
     - latest register, ps
     - registers over 405 ps
   * - ``clkbuf_leaf_156_clk_q_regs`` (third half-band filter, east end)
     - 423.8
     - 30
   * - ``clkbuf_leaf_154_clk_q_regs`` (the same filter)
     - 418.1
     - 26
   * - ``clkbuf_4_1__f__125671_`` (behind the nested Kalman gate)
     - 414.2
     - 23
   * - ``clkbuf_sram_11`` (holdover history macro)
     - 412.4
     - 1

The latest register's clock path after the mux, at SS:

.. list-table::
   :header-rows: 1

   * - cell
     - location, um
     - input, ps
     - output, ps
   * - ``clkbuf_root_u_mux_q`` (BUFx24)
     - 215, 44
     - 118.6
     - 144.6
   * - ``clkbuf_0_clk_q_regs`` (BUFx12)
     - 208, 47
     - 149.7
     - 176.7
   * - ``clkbuf_1_1_0_clk_q_regs`` (BUFx8, one load)
     - 243, 47
     - 179.6
     - 205.9
   * - ``clkbuf_1_1_1_clk_q_regs`` (BUFx8)
     - 289, 47
     - 210.6
     - 236.8
   * - ``clkbuf_2_2_0_clk_q_regs`` (BUFx8)
     - 294, 46
     - 237.8
     - 266.7
   * - ``clkbuf_3_5_0_clk_q_regs`` (BUFx24)
     - 328, 38
     - 274.0
     - 304.6
   * - ``clkbuf_5_23_0_clk_q_regs`` (BUFx24)
     - 359, 27
     - 323.9
     - 357.8
   * - ``clkbuf_leaf_156_clk_q_regs`` (BUFx12)
     - 404, 31
     - 377.9
     - 417.1

``clkbuf_1_1_0`` has one load, 46 um east of it, and its driver stands 35 um
to the west. The chained-buffer rule measures 81 um from driver to load and
keeps it, because its reach is 50 um.

Each trial below ran global route on r13's ``4_cts.odb`` in a session with
the slow corner alone and ``estimate_parasitics -global_routing``. Global
route reads ``clk_q`` about 30 ps above sign-off's extraction, so each
register's figure is predicted as its r13 sign-off arrival plus the change
that the trial made at global route.

.. list-table:: Trials on r13's tree, ps from the clk_s pin at SS
   :header-rows: 1

   * - trial
     - clk_q latest, global route
     - clk_q skew, global route
     - clk_q latest, predicted at sign-off
     - clk_q skew, predicted at sign-off
   * - r13's tree
     - 455.5
     - 73.2
     - 423.8 (r13)
     - 77.0 (r13)
   * - double width and spacing on the 151 clock nets above the leaves
     - 426.0
     - 70.8
     - not used, see below
     -
   * - tree buffers with loads over 40 um away moved to their loads' centroid (13 buffers)
     - 456.5
     - 73.1
     - not computed
     -
   * - ``clkbuf_1_1_0`` removed
     - 454.3
     - 70.8
     - 416.9
     - 70.0
   * - ``clkbuf_1_1_0`` and its west twin ``clkbuf_1_0_0`` removed
     - 454.3
     - 85.4
     - not computed
     -

The wide rule took 29.5 ps off at global route, whose estimate scales a
wire's resistance with its width. Sign-off's extraction does not. OpenRCX
with the platform's rules, on one 100 um M4 wire at widths of 0.024, 0.048
and 0.120 um, gave 1,804, 1,805 and 1,806 ohms, since the rules hold one
width a layer. The same test by layer gave, per 100 um, 2,972 ohms and
6.3 fF on M2, 1,804 ohms and 6.7 fF on M4, 1,900 ohms and 6.7 fF on M5, and
1,188 ohms and 9.5 fF on M6. The product of the two differs by under 10%
from M4 to M7, so neither a wider rule nor a higher layer shortens the
tree's wires at sign-off. Neither was adopted.

Removing ``clkbuf_1_1_0`` moved each of the 3,540 registers below it by
-17.1 to -18.2 ps and no other register by more than 1 ps, except the west
subtree behind ``clkbuf_0_clk_q_regs``, whose holdover history macro came
4.5 ps later because that buffer now drives the long east wire itself. Its
west twin leads to the configuration link, which holds the earliest ungated
registers, and removing it as well gave 85.4 ps of skew.

The hooks gained the late-chain rule (``flow/late_chain.tcl``), after the
tree slew rule. A single-load buffer of the tree builder on the clock path
of the latest ``clk_q`` register is removed, and its load joins its input
net, when the domain's skew at tree time, with the buffer's whole delay
taken off every register below it, stays at or under 70 ps. Run on r13's
tree database it removed ``clkbuf_1_1_0`` alone::

   [INFO FLW-0837] Late chain: clkbuf_1_1_0_clk_q_regs (BUFx8_ASAP7_75t_SL, 28.2 ps, 3540 registers below), skew 64.7 to 67.9 ps, latest 459.0 to 458.5 ps.
   [INFO FLW-0837] Late chain: clkbuf_0_clk_q (BUFx12_ASAP7_75t_SL, 37.9 ps, 1141 registers below), skew 64.1 to 80.6 ps, latest 458.5 to 457.8 ps.
   [INFO FLW-0838] Late chain: removed 1 buffers (clkbuf_1_1_0_clk_q_regs).

The rule leaves ``clkbuf_0_clk_q_regs`` at its size, so the west subtree
carries the 4.5 ps noted above. The predicted margin is about 3 ps, not the
20 ps aimed at.

Trial r15's latest leaves and the gate drive
--------------------------------------------

Trial r15 read 417.2 ps of ``clk_q`` insertion at SS with sign-off's
extraction, 2.8 ps inside the budget. Read leaf by leaf on its final database
with sign-off's SS extraction (``make clock-leaves``), the latest six leaves hang below the
nested Kalman gate ``_243200_``, and the holdover history macro comes
seventh. Arrivals below count from the ``clk_s`` pin, whose
own arrival is 17.2 ps.

.. list-table:: Trial r15, SS, latest and earliest clk_q leaves
   :header-rows: 1

   * - leaf
     - latest sink, ps
     - sinks
   * - ``clknet_4_1__leaf__125671_`` (nested Kalman gate)
     - 417.2
     - 23
   * - five more leaves of the same gate
     - 411.3 to 414.9
     - 11 to 16 each
   * - ``clknet_sram_11`` (holdover history macro, even half)
     - 411.0
     - 1
   * - ``clknet_leaf_1_clk_q_regs`` (latest ungated leaf)
     - 403.0
     - 30
   * - ``clknet_leaf_0_u_tracker.u_comb_fit.gated_clk_regs`` (earliest)
     - 351.1
     - 30

The Kalman path runs from the mux through ``clkbuf_0_clk_q`` (134 um west of
the root, 68.6 ps with its wire), the gate delay buffer ``clkbuf_gate_2``,
the Kalman gate (ICGx2), one BUFx12, the nested gate ``_243200_`` and a
BUFx24 that drives 16 leaf buffers. Synthesis maps every nested gate to an
ICGx1, and this is the only one whose load is a BUFx24. It took 23.2 ps from
its clock pin, against 17.6 to 17.8 ps for the nine other gates from synthesis, which drive a
BUFx12, and the BUFx24 behind it took 30.8 ps. The macro's path ends in
``clkbuf_far_2`` (BUFx16f) and the macro's own leaf ``clkbuf_sram_11``
(BUFx12), which stands at the pin 43 um north of it and drives the 25 fF
clock pin.

Each size was changed in one session on the same database and extraction,
with the wires kept:

.. list-table:: What-if sizes on trial r15's routed layout, SS, ps from the clk_s pin
   :header-rows: 1

   * - change
     - Kalman latest
     - macro
     - note
   * - none
     - 417.2
     - 411.0
     -
   * - ``_243200_`` to ICGx2
     - 410.5
     - 411.0
     - ICGx3 410.1, ICGx4 410.7, ICGx5 412.1
   * - and ``clkbuf_0_clk_q_regs`` to BUFx24
     - 411.1
     - 409.0
     - ungated leaves 2 ps earlier, the shared root slower
   * - and ``clkbuf_far_2`` to BUFx24
     - 410.5
     - 416.3
     - its larger input slows the level above
   * - and ``clkbuf_sram_11`` to BUFx16f
     - 410.5
     - 404.8
     - the Kalman leaf is again the latest

The lever named after r14, a larger ``clkbuf_0_clk_q_regs`` for the long east
wire, no longer reaches the latest register, since that register now sits
behind a gate on the other root branch. It was not adopted.

The hooks gained the gate and SRAM drive rule (``flow/post_cts.tcl``, before
the late-chain rule). An ICGx1 whose gated clock drives a BUFx24 becomes an
ICGx2, and each SRAM leaf buffer on ``clk_q`` becomes a BUFx16f. The clk_h
SRAM leaves keep their size, because an earlier clk_h macro would widen the
clk_h skew, the tightest of the three. The rule was judged by ``make
cts-trial`` on r14's placement (tree-time placement parasitics) and by
``make cts-trial-grt`` on the same trees (global route and its parasitics):

.. list-table:: Trials on r14's placement, ps
   :header-rows: 1

   * - figure
     - r14's hooks, tree time
     - with the rule, tree time
     - r14's hooks, global route
     - with the rule, global route
   * - ``clk_q`` insertion, skew at SS
     - 428.3, 61.7
     - 426.0, 59.3
     - 451.0, 68.5
     - 444.8, 62.2
   * - ``clk_q`` insertion, skew at FF
     - 281.4, 49.8
     - 280.3, 48.7
     - 300.2, 59.0
     - 297.2, 57.0
   * - ``clk_s`` and ``clk_h`` at SS
     - 302.0, 53.3 and 399.5, 72.5
     - the same
     - 323.0, 62.9 and 415.6, 75.8
     - the same
   * - pairs s to h, h to q, q to h at SS
     - 48.8, 26.2, 14.6
     - 48.8, 26.2, 15.5
     - 43.3, 29.6, 21.3
     - 43.3, 29.8, 22.0
   * - pairs s to h, h to q, q to h at FF
     - 15.0, 28.8, 14.4
     - 15.0, 28.8, 15.0
     - 6.7, 34.4, 23.0
     - 6.9, 34.4, 24.0

Global route reads ``clk_q`` about 30 ps above sign-off's extraction, so
neither figure is the sign-off figure. The rule took 6.2 ps off the insertion
and 6.3 ps off the skew at global route and changed no other domain. The
``clk_q`` to ``clk_h`` pair rose by 0.7 ps at SS and 1.0 ps at FF, 56 ps
inside its limit. The rule was adopted for run r16.

The late-chain decision no longer rests on a bound 2 ps away. With the rule,
removing ``clkbuf_1_1_0_clk_q_regs`` takes the tree-time skew from 61.8 to
59.3 ps against the 70 ps bound, where r14's hooks gave 65.5 ps on the same
placement. The west twin, now the second candidate because the latest tree-time
register sits on the west side, would give 81.2 ps and is kept::

   [INFO FLW-0839] Resized 1 clock gates to ICGx2 and 5 clk_q SRAM leaves to BUFx16f.
   [INFO FLW-0837] Late chain: clkbuf_1_1_0_clk_q_regs (BUFx8_ASAP7_75t_SL, 28.2 ps, 3540 registers below), skew 61.8 to 59.3 ps, latest 454.3 to 448.0 ps.
   [INFO FLW-0837] Late chain: clkbuf_1_0_0_clk_q_regs (BUFx8_ASAP7_75t_SL, 29.8 ps, 3923 registers below), skew 59.3 to 81.2 ps, latest 451.8 to 448.0 ps.
   [INFO FLW-0838] Late chain: removed 1 buffers (clkbuf_1_1_0_clk_q_regs).

Both decisions sit 10.7 ps or more from the bound, several times the 2 ps by
which a rebuild moved the clock figures (``runs/release_1.1.rst``).
