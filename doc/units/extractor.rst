Pilot extractor
===============

The pilot extractor (``pilot_extractor``) turns the FFT's bins into one phase,
magnitude and fit weight per pilot and window. It runs on ``clk_q`` and takes
two bins per cycle. Every pilot owns a complex accumulator that collects its
bin and both neighbours with the Hann taps while the window streams past.
When the window ends, the 32 sums are copied to a holding bank and leave
through one pipelined vectoring CORDIC (``cordic``) in table order, one per
cycle. Bin positions and fit weights live in a 64 x 28 single-port table
(``sram_1rw``, fakeram7_64x28) that holds two banks, so that the link can
fill one bank while the other is in use.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``clk_q`` and its synchronized reset, acting synchronously
   * - ``bin_valid_old``, ``bin_valid_new``
     - in
     - 1
     - the FFT's pair register holds valid bins
   * - ``bin_first_old``
     - in
     - 1
     - ``old`` holds bin 0 of a window
   * - ``bin_i_old``, ``bin_q_old``, ``bin_i_new``, ``bin_q_new``
     - in
     - 24
     - two's complement bins
   * - ``overlap_bank``
     - in
     - 1
     - the overlap buffer's write bank, which is the parity of the hop being
       written
   * - ``table_write_valid``
     - in
     - 1
     - the link offers a table write
   * - ``table_write_address``
     - in
     - 6
     - bank and entry, ``{idle_bank, entry}``
   * - ``table_write_data``
     - in
     - 28
     - table word
   * - ``table_write_ready``
     - out
     - 1
     - the write is taken in this cycle
   * - ``swap_request``
     - in
     - 1
     - one-cycle request for a bank swap
   * - ``idle_bank``
     - out
     - 1
     - the bank that the link may write
   * - ``swap_pending``
     - out
     - 1
     - a swap was requested and has not taken effect
   * - ``swap_done``
     - out
     - 1
     - the swap takes effect at the end of this cycle
   * - ``table_ready``
     - out
     - 1
     - a swap has taken effect since the last reset
   * - ``ph_valid``, ``ph_first``, ``ph_last``
     - out
     - 1
     - phase output, pilot 0 and pilot 31
   * - ``ph_phase``
     - out
     - 16
     - signed, 2^16 per turn
   * - ``ph_mag``
     - out
     - 16
     - unsigned magnitude
   * - ``ph_weight``
     - out
     - 20
     - signed fit weight of the pilot's table entry
   * - ``ph_bin``
     - out
     - 8
     - bin position of the pilot's table entry
   * - ``ph_window_ok``
     - out
     - 1
     - the window may be used by the tracker

``table_write_ready`` and ``swap_done`` are combinational from registers. All
``ph_*`` outputs are registers.

Bin capture
-----------

The extractor registers the FFT's pair on every ``clk_q`` edge. A capture with
``bin_valid_old`` and ``bin_first_old`` both high starts a window as pair 0,
and the window is the 128 captures from there. Pair p carries bins
bitrev8(2p) in ``old`` and bitrev8(2p + 1) = bitrev8(2p) + 128 in ``new``.
A window is wholly valid when all 128 captures had both valid flags. A new
start before pair 127 drops the partial window, which produces no phases.

Windows are numbered by time, not by count. Window n is the window whose older
hop is hop n of the overlap buffer's write side, counted from hop 0 after the
write side's last reset, so a lost window still advances the number. The FFT
starts every window of a count on its 128-cycle grid.

Pilot sums
----------

Each capture is compared with every pilot's position ``pos``. With
``d = bitrev8(2p) - pos`` (mod 256), the offsets ``FF``, ``00`` and ``01``
select the ``old`` bin and ``7F``, ``80`` and ``81`` select the ``new`` one.
Because the two bins of a capture are 128 apart, a pilot matches at most one
of them. Pilots may share bins, and a pilot at bin 0 or 255 takes its
neighbour across the wrap.

The Hann taps (-1/4, 1/2, -1/4) are scaled by four, so each pilot's
accumulator holds

    S = 2 X[pos] - X[pos - 1] - X[pos + 1]

exactly, as a 26-bit two's complement number per rail. The centre bin enters
shifted left by one and the side bins are subtracted. There is no rounding.
With 24-bit bins, ``|S|`` < 2^25 on each rail, so the accumulator cannot overflow.
The first capture of a window loads the accumulator instead of adding to it.

CORDIC
------

The CORDIC takes S (I and Q) and returns its angle and length.

* Fold: a vector with negative I is negated and starts at half a turn.
* Rotation: 16 iterations (i = 0 to 15), two per pipeline stage, on 28-bit
  rails with arithmetic right shifts (truncating). A non-negative Q rotates
  clockwise. The angle is kept with 2^20 per turn, with the arctangents of
  2^-i rounded to that unit.
* Phase: the angle plus 8, bits 19 to 4, so it is rounded half up to 2^16 per
  turn.
* Magnitude: the final I times 39797 (2^16 over the CORDIC gain 1.64676),
  shifted right by 26 and truncated. This is ``|S|`` / 1024, which is the
  magnitude of the windowed sum divided by 256. It never exceeds 46341.

Over random 26-bit vectors with ``|S|`` above 10^5 the phase lies within 1.01 LSB
of the exact angle (``model/cordic.py``).

For a pilot on an odd bin, the phase moves by half a turn per hop of 128
samples. The extractor adds half a turn (2^15) to such a pilot on odd windows,
by starting its angle there, so the number is part of the bit-exact result.

Window parity
^^^^^^^^^^^^^

The parity follows the write side's count, as the specification's reset
section gives it and the model computes it:

* after ``rst_q_n`` alone, or a block reset, window 0 is hops 0 and 1 of the
  new count. A window left in the FFT by a short ``rst_q_n`` can be captured
  after the release, off the new grid and with ``table_ready`` low. It has no
  number and does not set the parity of the windows after it.
* after ``rst_h_n`` alone the count runs on, and the lost windows advance it.
* after staggered releases the count starts at the ``rst_q_n`` release. A
  ``rst_h_n`` held past it moves hop 0 later, and one that spoils hop 0 makes
  window 1 the first that the extractor sees.

The extractor keeps no count of its own. It loads the parity from
``overlap_bank`` when pair 0 of a window is captured. The write side is then
13 cycles into the hop two after the window's older hop, which has the same
parity. A window left in the FFT reaches pair 0 before the write side's first
write after the reset, with ``overlap_bank`` at 0 and ``table_ready`` low, and
gives no update.

Timing
------

The window's last pair is captured on edge E0. The schedule from there, in
``clk_q`` edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - E0
     - last pair captured
   * - E1
     - accumulators hold the final sums, the drain starts reading the table
   * - E2
     - sums copied to the holding bank, entry 0 read data available
   * - E3
     - pilot 0 folded into the CORDIC
   * - E4 to E11
     - eight rotation stages
   * - E12
     - pilot 0 phase registered, ``ph_valid`` and ``ph_first`` high

So the first phase is out 12 cycles after the last pair is captured, against
24 in the loop budget, and pilot j follows j cycles later, with ``ph_last`` on
E43. The next window's pair 0 may be captured on E1, since the holding bank
frees the accumulators.

``ph_window_ok`` is high for the 32 phases of a window that was wholly valid
and whose pair 0 was captured with ``table_ready`` high. The phases of every
complete window come out, with ``ph_window_ok`` low where it fails, so the
tracker sees each window that the FFT delivered.

Table
-----

Bank b, entry e is at address 32 b + e. An entry holds the bin position in
bits 7 to 0 and the signed fit weight in bits 27 to 8. The source must send each
bank sorted by position, as acquisition needs, and neither the link nor the
extractor checks it. ``ph_bin`` and ``ph_weight``
are read from the bank that captured the window, while it drains, so each
window leaves with its own bank's weights and the tracker's fit never reads
the table.

Port arbitration
^^^^^^^^^^^^^^^^

The table has one port and one access per cycle, in this order of priority:

#. Drain reads. Entry e of the capturing bank is read in the cycle after
   E1 + e, for e = 0 to 31.
#. Shadow loads, while a swap is pending.
#. A link write, when ``table_write_ready`` is high. It is high when the
   extractor is out of reset, no drain read takes the port and no swap is
   pending.

A write and a read of the table never share a cycle, so the macro's
read-during-write behaviour is never used.

Bank swap
^^^^^^^^^

After reset bank 0 is active, bank 1 is idle and ``table_ready`` is low, so
every window is marked not ok until a swap has filled the position registers
from a bank the link wrote. The table contents survive a reset.

#. ``swap_request`` sets ``swap_pending`` on the next edge. Link writes stop
   from that edge.
#. The extractor reads the idle bank's 32 positions into shadow registers in
   the cycles that the drain leaves free. With no drain in the way the swap
   can take effect 34 edges after the edge that sampled the request.
#. The swap takes effect on the first edge at which all 32 shadow positions
   are loaded and the capture register holds no pair of a window other than
   pair 127. The shadow positions replace the active ones on that single edge,
   the banks change roles, ``swap_pending`` falls, ``table_ready`` rises, and
   ``swap_done`` is high in the cycle before. A window whose pair 0 is captured
   on the swap edge is the first window of the new bank and counts as captured
   with ``table_ready`` high.

In steady traffic the swap edge is E1 of a window, so the next window is the
first that uses the new positions. A request sampled on the edge that
captures pair 94 or earlier of a window takes effect at the end of that
window. A later request takes effect at the end of the next one. Between
windows (a lost hop or no FFT traffic) the swap takes effect as soon as the
shadow is loaded.

The retired bank drains its last window in the 32 cycles after the swap, and
no write is granted during those cycles. The link can therefore write the
retired bank only after every entry of it has been read for that window.

Collisions
^^^^^^^^^^

* A link write in a drain or shadow cycle waits, with ``table_write_ready``
  low, and is taken in the first free cycle.
* A swap request while ``swap_pending`` is high is not expected. The link
  holds a second SWAP packet until the first swap is done.
* A link write while a swap is pending waits until the swap has taken effect
  and the drain after it has finished. It then goes to the new idle bank,
  which is the bank just retired.

Reset
-----

The reset acts synchronously on one ``clk_q`` edge and needs no longer. It
clears the window in capture, the drain, the CORDIC valid pipeline, the swap
state and ``table_ready``, and makes bank 0 active. Sums, positions and the
holding bank are not reset, because every use of them is qualified by a valid
flag. A window in capture or in the CORDIC when the reset asserts produces no
more phases. After the release the extractor waits for the next
``bin_first_old``, and windows are numbered as given under window parity. In a
reset cycle ``table_write_ready`` is low.

Verification
------------

``model/extractor.py`` and ``model/cordic.py`` are the bit-exact models.
``tests/unit/extractor/run.sh`` regenerates the vectors in
``tests/cases/extractor`` and runs the Verilator testbench, which drives the
bins pair by pair, acts as the link on the table port and compares every
phase bit for bit. The stream covers:

* random bins at three scales and one window of full-scale bins
* pilots at bins 0, 255, 127 and 128, and pilots that share bins
* two windows before the first swap and one window with an invalid bin, all
  with ``ph_window_ok`` low
* two lost hops, which check the time-based window number
* a swap that moves a pilot from bin 200 to 204, checked in the first window
  after it, with the next table packet sent right behind the swap request
* swaps requested at pair 94, the last that lands at the end of the same
  window, at pair 95, which lands a window later, and between windows
* a table packet that runs into a drain
* a window that stands for one left in the FFT, 192 cycles before slot 0, and
  the overlap buffer's write bank on ``overlap_bank`` throughout, so that the
  half turn must follow the write bank and not the first window captured
* the first-phase latency of every window
