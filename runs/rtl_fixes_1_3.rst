RTL fixes of release 1.3
========================

Release 1.3 carries three RTL fixes into one new layout, run r17, instead of
an ECO on release 1.2's database. The window parity fix had been made as a
patch with a routed ECO (``runs/eco_parity.rst``); the other two faults need
RTL changes as well, and a new run from the mended RTL lays all three out once.

DCO correction sign
-------------------

A sample taken late by ``d`` sees every pilot's CORDIC angle advanced by
``F_k d``: the mixer (``exp(-j pi n / 2)``), the forward FFT and the CORDIC all
keep that sign. The tracker notes modelled the pilot phase as ``-n_k d / 1024``
and fed the angle to the fit unchanged, so the fit returned minus the sample
delay. ``d`` then fell while our clock was slow, the filter's frequency was
negative, and ``kalman_filter`` formed a negative correction with the positive
gains of ``DCO_GAIN``. A DCO whose larger word raises the sample clock would
have run away in a closed loop.

Fix: ``comb_fit`` takes the angle negated (``in_phase <= 0 - ph_phase``), which
keeps the table's weight formula, the filter and the output unit as they are.
The model (``fit_phase`` in ``model/tracker.py``) does the same, and both
stimulus generators now take the timing error as the delay of our samples
(``cos(2 pi f (t + tau))``), so every existing vector set keeps its meaning.
The tracker unit test's noiseless case (``clean``) gives the same expected
words as before the fix, which shows the two sign changes cancel exactly.

Bench run ``+test=sign +seed=13`` synthesizes 32 in-phase pilots at bins -124
to +124 in the bench, sampled by a clock 1 ppm slow and then 1 ppm fast, with
``DCO_GAIN`` = 0x0000_4000. It checks the sign and size of the correction and
of every LO word at update 48, then of the phase term alone over 24 updates.

.. list-table::
   :header-rows: 1

   * - clock 1 ppm slow, update 48
     - before the fix
     - after the fix
   * - DCO correction (frequency term alone)
     - -3,049 LSB
     - positive, at least +2,147 (half of 4,295)
   * - phase term over 24 updates
     - -113 LSB
     - positive, at least +50

The fast clock gives the mirror figures (+3,048 and +114 before the fix).

Registers read across an update
-------------------------------

``kalman_filter`` read ``DCO_GAIN[15:0]`` in step 4, ``DCO_GAIN[31:16]`` in
step 5, ``FREQUENCY_SHIFT`` in step 7 and ``PHASE_SHIFT`` in step 8, and
``output_unit`` read LO scale 0 in the correction's cycle and scales 1 to 3 on
the three cycles after it. A write that changed ``registers`` between two of
those reads gave one update part of the old value and part of the new one.

Fix: ``tracker`` takes ``DCO_GAIN`` and both shifts at the window event, the
cycle in which it reads ``LOST_WINDOWS`` and ``RETURN_WINDOWS`` for the same
update, and ``output_unit`` holds scales 1 to 3 from the correction's cycle,
in which it reads scale 0. Window events are at least 38 cycles apart and an
operation's correction is formed within 10 cycles of its start, so no event
can change the copies while an update uses them. The last edge at which a
write still reaches an update is now in the tracker notes' register section:
18 edges before ``out_valid`` for ``DCO_GAIN`` and ``CONTROL``, 7 for the LO
scales, and 4 to 1 for the bases.

Bench run ``+test=register_sweep +seed=14`` tracks a comb 0.15 ppm slow and
writes ``DCO_GAIN``, ``CONTROL``, ``LO_SCALE_01`` and ``LO_SCALE_23`` in turn so
that ``registers`` changes 0 to 24 edges before an update's ``out_valid``, to
the new value and back, 200 writes in all. Each update must match the words of
the whole old or the whole new value.

.. list-table::
   :header-rows: 1

   * - register
     - mixed update before the fix
     - after the fix
   * - ``DCO_GAIN``
     - change 11 edges before ``out_valid``: old frequency gain, new phase gain
     - whole at every edge
   * - ``CONTROL``
     - 8 edges: old frequency shift, new phase shift
     - whole at every edge
   * - ``LO_SCALE_01``
     - 6 edges: LO 0 old scale, LO 1 new
     - whole at every edge
   * - ``LO_SCALE_23``
     - 4 edges: LO 2 old scale, LO 3 new
     - whole at every edge

The "before" column comes from the run on the RTL with the sign fix and the
tracker and output unit of commit 5633d6f. With the mended RTL a throwaway
copy of the bench saw the new value taken from 18 edges before ``out_valid``
for ``DCO_GAIN`` and ``CONTROL`` and from 7 for the scales, as the notes state.

Window parity
-------------

The patch of ``eco/rtl_parity.patch`` is applied to ``rtl/`` as it stood: the
extractor loads the window parity from the overlap buffer's write bank at pair
0 of each window, and the hop timer goes. The five parity placements now run
inside the staggered run, after its own placement, each 8192 lines (eight comb
periods) later, because sign-off allows twelve bench runs.

At first the placements kept ``rst_q_n`` on the same line of every slot. Each
placement restarts the window count, so the later ones met another window
grid, and a bench copy that printed the extractor's window starts found no
window left in the FFT at the 384 and 511 placements. On the RTL without the
fix the run then failed at only three of its five parity placements. Each
parity placement now lets ``rst_q_n`` fall 40 lines before pair 0 of a window
of the previous count reaches the extractor, as the staggered placement does,
so every one leaves a window in the FFT. On the RTL without the fix (the three
files of commit 5633d6f^) every parity placement then fails, 6 of 6 updates
each, and the staggered placement passes; the mended RTL passes all 36.

Bench, coverage and mutants
---------------------------

All twelve bench runs pass on the mended RTL (2.2 s of simulation together).
The three acquire runs became one run of three parts to make room for the two
new runs; each part starts from a reset of every domain. ``signoff run
--only lock,design,bench,coverage,mutants`` on the mended RTL, with the bench
of ten runs before the two new ones joined, passed: 99.7% of lines and 99.0% of
branches, 29 of 30 mutants and 17 of 20 in control logic, the same four
survivors as before. Run again with all twelve runs, it gave the same figures.

Not checked
-----------

- The sign run uses 1 ppm rather than 0.1 ppm to stay short, and at update 48
  the frequency estimate has reached about 71% of its final value. Its phase
  check has a margin of about 2.
- The register sweep checks whole values, not the stated edges (18 and 7), and
  covers neither the base registers nor packets that write several registers.
- Its expected DCO words come from the model, so it relies on the model's bit
  match with the RTL, which the other runs check.
