Sign-off checks on the global-route database of run r5
======================================================

Before detailed routing we ran the sign-off checks that need no routed wires, with a
copy of ``signoff/beacon_cru.toml`` whose ``files.odb`` pointed at r5's
``5_1_grt.odb`` and whose other entries were unchanged. The r5 netlist was made from
the RTL of commit fea7a28; the stage-1 sum of commit 0a96c80 is not in it.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - time
     - note
   * - size
     - pass
     - 28 s
     - ``synth_cells=1.329e+05``
   * - structure
     - pass
     - 36 s
     -
   * - crossings
     - pass
     - 77 s
     - the shift mode only shifts chains and was not searched
   * - gatesim
     - pass, 22 of 22
     - 255 s
     - synthesized and r5 netlists, three random starts and all ones
   * - equiv
     - pass
     - 48 s
     - compared with ``scan_en`` and ``test_mode`` at 0
   * - placement, macros
     - pass
     - 20 s, 59 s
     -
   * - grid
     - fail
     - 52 s
     - 422 supply pins on no net
   * - rtl
     - fail
     - 329 s
     - 703 of 12,819 registers differ, 802 RTL registers have no partner

Causes
------

``grid`` reported::

   fail pins: 422 supply pins are on no net of their kind (global_connect ties cells
   that were added late): rebuffer16897/VDD, rebuffer16897/VSS, hold16911/VDD, ...

The repair after global route adds buffers after the last ``global_connect``. The flow
now runs ``flow/supply_connect.tcl`` after global route as well.

``rtl`` reported::

   fail registers: 703 of 12819 registers' next states differ from the RTL:
   u_config_link.register_file[1][0], ...
   note: 1032 registers of the final netlist have no partner:
   u_config_link.register_file[0][32], ...

The netlist names the register file of the link ``register_file[0][32]`` and so on: the
memory passes of synthesis merged pairs of 32-bit words of the unpacked array into one
64-bit word before mapping, so its register names no longer match the RTL's, and the
pairing by name puts the wrong registers side by side. The holding banks of the
extractor are hit the same way. ``equiv``, which compares two netlists of the same
synthesis, passes. The fix is to keep such arrays from being merged, either in the
synthesis script or by declaring them as packed arrays; neither has been run yet.
