First synthesis of the full RTL
===============================

We synthesised the whole design at N = 256 as soon as every unit existed,
with the flow settings in ``flow/config.mk`` (slow corner, ``-noabc``, no
adder map, LVT, RVT and SLVT). The count is 2.5 times the planned 52,000
cells.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - synthesised
   * - cells
     - 52,000
     - 132,632
   * - flip-flops
     - about 8,500
     - 13,341
   * - clock gates
     -
     - 3 (the tracker's own)
   * - cell area, without SRAMs
     -
     - 16,923 um2
   * - SRAM area
     - 2,670 um2 with halos
     - 2,390 um2
   * - SLVT share
     - at most 28%
     - 17.0%

Yosys reported::

   132632 1.93E+04 cells
   Chip area for module '\beacon_cru': 19312.712280

Where the cells are
-------------------

Every gate was given to the unit of the first register or SRAM whose input
cone reaches it. Full adders (10,400 MAJ and 22,100 XNOR2 cells) make up a
quarter of the count.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - pilot extractor, accumulators and capture
     - 34,200
     - 4,303
   * - Kalman filter
     - 20,538
     - 2,506
   * - CORDIC
     - 10,964
     - 1,373
   * - halfband3
     - 10,812
     - 1,454
   * - FFT twiddle multipliers 1 to 3
     - 21,975
     - 2,627
   * - comb fit
     - 7,454
     - 923
   * - holdover, with both history SRAMs
     - 5,736
     - 2,037
   * - output unit
     - 5,381
     - 659
   * - FFT stages 1 to 8 and control
     - 8,241
     - 1,837
   * - halfband2
     - 3,103
     - 438
   * - configuration link
     - 2,167
     - 307
   * - mixer and halfband1
     - 1,223
     - 183

Decision
--------

The FFT holds 30,000 of the 132,600 cells, so a length of 128 would not
bring the count near the plan, and 512 breaks the latency budget. N stays
at 256 and the planned size is corrected. The extractor and the Kalman
filter hold 55,000 cells between them.

The core was resized from the planned 285 x 63 um to 454.68 x 99.36 um
(45,177 um2), with the die at 456.84 x 101.52 um (4.5:1). The sizing takes
16,923 um2 of cells, 970 um2 more for the scan flops, 24% for the clock
tree and repair (the high end of what ASAP7 blocks of this size grew), and
the SRAMs: 24,580 um2, or 54% of the core.

Not checked here: the Yosys clock gating of the tracker, which matched no
register because ``clockgate`` only works on whole modules. The synthesis
script now gates the tracker's modules before flattening.
