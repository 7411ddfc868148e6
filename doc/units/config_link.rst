Configuration link
==================

The configuration link (``config_link``) receives packets on the west-edge
valid/ready port and turns them into register writes, table writes and bank
swaps. It runs on ``clk_q`` and takes one word per cycle. Words pass through a
one-word register, where they are decoded and carried out, and a spare
register, which lets ``cfg_ready`` come straight from a flip-flop. The top
gates ``cfg_ready`` with the asynchronous ``clk_q`` reset, so the port takes
nothing from the moment a reset asserts.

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
   * - ``cfg_data``
     - in
     - 32
     - packet word
   * - ``cfg_valid``, ``cfg_first``, ``cfg_last``
     - in
     - 1
     - word offered, first word, last word
   * - ``cfg_ready``
     - out
     - 1
     - word taken when ``cfg_valid`` is high, registered
   * - ``registers``
     - out
     - 512
     - register r in bits 32 r + 31 to 32 r
   * - ``status_error``
     - out
     - 1
     - ``out_status[2]``, sticky link error
   * - ``status_swap_pending``
     - out
     - 1
     - ``out_status[3]``, bank swap pending
   * - ``table_write_valid``, ``table_write_address``, ``table_write_data``
     - out
     - 1, 6, 28
     - table write offered to the extractor
   * - ``table_write_ready``
     - in
     - 1
     - the extractor takes the write in this cycle
   * - ``idle_bank``
     - in
     - 1
     - bank that table packets write
   * - ``swap_request``
     - out
     - 1
     - one-cycle swap request
   * - ``swap_pending``, ``swap_done``
     - in
     - 1
     - swap requested, swap takes effect at the end of this cycle

The parameter ``REGISTER_RESET`` (512 bits) gives the reset value of every
register in the same layout as ``registers``.

Packets
-------

A packet is a header word with ``cfg_first`` high, followed by L data words.
``cfg_last`` marks its final word, which is the header itself when L is 0.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31 to 28
     - opcode
   * - 27 to 24
     - reserved, must be 0
   * - 23 to 16
     - length L, the number of data words
   * - 15 to 0
     - first address

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Rule
     - Action
   * - 1
     - REG_WRITE
     - 1 <= L, address + L <= 16
     - data word k goes to register address + k
   * - 2
     - TABLE_WRITE
     - 1 <= L, address + L <= 32
     - data word k goes to entry address + k of the idle bank
   * - 3
     - SWAP
     - L = 0
     - request a bank swap at the next window boundary

The address field of a SWAP is ignored. A table data word holds the bin
position in bits 7 to 0 and the signed fit weight in bits 27 to 8, and bits 31
to 28 must be 0. The table format and the swap are described in the extractor
notes.

Registers
---------

There are 16 registers of 32 bits. Registers 0 to 14 are stored and reset to
``REGISTER_RESET``. Their meaning belongs to the tracker and output unit.
Register 15 is STATUS_CLEAR: writing it with bit 2 set clears the sticky link
error. It stores nothing and reads as 0 on ``registers``.

A register data word changes ``registers`` on the edge at which it leaves the
word register, which is the edge after its transfer when nothing is waiting.
This holds for all of registers 0 to 14: the link applies every register
immediately, one word at a time, and a packet that writes several registers
changes them on consecutive edges. A unit that must not see a value change
inside a window latches it at its own window boundary and says so in its own
notes.

Timing
------

With the word register free, a word transferred on edge A is carried out in
the next cycle:

.. list-table::
   :header-rows: 1

   * - Word
     - Effect
   * - REG_WRITE data
     - ``registers`` changes on edge A + 1
   * - TABLE_WRITE data
     - ``table_write_valid`` high after A, the write happens on edge A + 1 if
       ``table_write_ready`` is high
   * - SWAP header
     - ``swap_request`` high after A if no swap is pending, ``swap_pending``
       rises on edge A + 1
   * - malformed word
     - ``status_error`` rises on edge A + 1

A table data word waits in the word register while ``table_write_ready`` is
low, and a SWAP header waits while ``swap_pending`` is high. During a wait the
next word is taken into the spare register and ``cfg_ready`` falls on the
following edge, so at most one word is taken after a wait starts. On the
edge at which the waiting word is carried out, the spare word moves up and
``cfg_ready`` rises. Without waits the link takes a word on every edge.

``status_swap_pending`` is high from the edge after a well-formed SWAP header
reaches the word register until the edge at which that swap takes effect,
including any time the header waits behind an earlier swap.

Errors
------

The link checks every word as it is carried out. A malformed packet sets
``status_error``, and its remaining words are discarded up to the next word
with ``cfg_first``. Words of a packet that were already carried out stay
carried out. A word that is found wrong is not carried out. A malformed table
data word is found wrong on the edge after it reaches the word register,
without waiting for ``table_write_ready``. A SWAP header that waits behind a
pending swap and ends an open packet sets that packet's error when it is
carried out after its wait.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - opcode 0 or 4 to 15
     - header and rest of the packet discarded, error
   * - reserved header bits not 0
     - header and rest discarded, error
   * - REG_WRITE or TABLE_WRITE with L = 0 or past the last register or entry
     - header and rest discarded, error
   * - SWAP with L not 0
     - no swap, rest discarded, error
   * - ``cfg_last`` on a header that has data words, or missing on a SWAP
     - header and rest discarded, error
   * - ``cfg_last`` on a data word before the last
     - that word and the rest discarded, earlier words applied, error
   * - no ``cfg_last`` on the last data word
     - that word and the rest discarded, earlier words applied, error
   * - TABLE_WRITE data word with bits 31 to 28 not 0
     - that word and the rest discarded, earlier words applied, error
   * - ``cfg_first`` inside a packet
     - the old packet ends there, malformed (error), and the word is decoded
       as a new header
   * - word without ``cfg_first`` outside a packet
     - discarded, error

Because every word without ``cfg_first`` outside a packet is discarded with an
error, discarding after a malformed packet ends at the next ``cfg_first``. Any
word between its ``cfg_last`` and that header is itself a stray word, so the
result is the same as ending at the ``cfg_last``.

Collisions
----------

* A table write and an extractor read in the same cycle: the read wins and
  the write waits in the word register until ``table_write_ready`` is high.
  No table word is lost or reordered.
* A SWAP while another swap is pending: the second SWAP header waits until
  the first has taken effect and is then requested on its own, so it takes
  effect at a later window boundary. Two SWAP packets always give two swaps.
* A table packet right after a SWAP: its header is decoded at once, but its
  first data word waits until the swap has taken effect and any drain that
  follows it has ended. The words then go to the new idle
  bank, which is the bank just retired. Neither the bank being switched in nor
  the active bank is ever written.
* A register written while in use: the new value appears on ``registers``
  immediately, as given under Registers.
* A STATUS_CLEAR and a new error never meet, because the link carries out one
  word per cycle.

Reset
-----

The reset acts synchronously and needs one ``clk_q`` edge. It clears the word
and spare registers, leaves ``cfg_ready`` low until the first edge after the
release, restores ``REGISTER_RESET``, clears ``status_error`` and
``status_swap_pending``, and ends any packet in progress. In a reset cycle the
link offers no table write and no swap request, even if a word was taken just
before.

After a reset the source may be in the middle of a packet. The link therefore
discards words until the next word with ``cfg_first``, and sets
``status_error`` only if a word was actually discarded. A packet whose header
is offered in the first cycle after the release, or later, is accepted whole
and reports nothing. A word accepted on the edge before the reset asserts is
lost with the reset.

Verification
------------

``model/config_link.py`` is the cycle-level model.
``tests/unit/config_link/run.sh`` regenerates ``tests/cases/config_link`` from
it and runs the Verilator testbench, which drives every input cycle by cycle
and compares every output in every cycle. The program covers:

* good REG_WRITE, TABLE_WRITE and SWAP packets, with and without gaps between
  words, and a table port that is busy a quarter of the time
* a SWAP right behind another, and a table packet right behind a SWAP
* every malformed case in the table above, each followed by a STATUS_CLEAR
* a reset in each of the five words of a packet, once with the rest of the
  packet dropped by the source and once with it sent after the release, each
  followed by a packet offered in the first cycle after the release
* a reset while a table write waits behind a swap
* 120 random packets, malformed packets and resets
