RTL freeze
==========

The RTL is frozen as of commit 0a96c80, the last change to ``rtl/`` and
``design.json``; the freeze is declared in the commit that adds this file.
From here an RTL change needs a reason from a report, a review or a failing
test, and is entered below with that reason and its commit.

What the freeze rests on:

- the top-level bench (eleven runs), coverage (99.7% of lines, 99.0% of
  branches) and mutants (29 of 30, 16 of 20) of ``signoff run --only
  lock,design,bench,coverage,mutants`` on this RTL, which CI runs;
- the sign-off ``rtl`` check on the placed database of run r7, which proved
  41,658 compare points and took 1,132 more (in the FFT's butterflies) over
  20,000 random cycles, and passed, as did ``structure`` and ``crossings``;
- run r7 placed, clocked and repaired with setup and hold met in the flow's
  own session (worst +1.2 ps and +11.1 ps).

The outline is frozen with the RTL: die 421.578 x 93.69 um, core 419.418 x
91.53 um, from the cell and macro area of run r5 after global route (20,740
um2) at 54% utilization, in a 4.5:1 die of whole rows and sites. The
specification gives the same figures in its floorplan and area sections.

Changes after the freeze
------------------------

None.
