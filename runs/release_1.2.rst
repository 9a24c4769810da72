Release 1.2
===========

Release 1.2 is commit 7ff2a4f. It adds the detection statistics registers
(rxsync interface, Detection statistics) to release 1.1 by a functional ECO
on the top's routed database; the lanes are release 1.1's. The commits
after 7ff2a4f change records and documents only.

How it was run
--------------

1. A clean clone of 7ff2a4f, beside the locked limits and with ``build/``
   an empty folder, ran ``make signoff`` (85 minutes, run 23): both levels
   of release 1.1 to GDS and their hand-off views, the ECO and the ECO'd
   top's views, the whole sign-off of ``rxsync_lane``, ``rxsync`` and
   ``rxsync_stats``, the release 1.1 bench on the ECO'd design, and every
   project script on both the released and the ECO'd top
   (runs/eco_stats.rst).
2. ``signoff run signoff/rxsync_stats.toml --release -j 4`` ran on the
   main build of 7ff2a4f, while run 23 was under way. Its ECO'd top is run
   23's byte for byte (``final.def`` and ``final.gds`` have the same
   SHA-256), and so are release 1.1's layouts.

``signoff run --release``
-------------------------

::

   PASS  frozen       5 of 5 items passed
   PASS  goals        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS rxsync_stats: 31 passed; not applicable: antenna, rebuilt, faults

Every main figure lies within 2% of runs/signoff.csv, which a whole
sign-off of the same layout wrote with ``--record`` (runs/signoff/
rxsync_stats_release.txt has every check line). The release run took 76
minutes beside run 23 and a CI run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - setup at SS, top
     - +13.9 ps
     - +57.5 ps
   * - hold at FF, top
     - +10.1 ps
     - +10.1 ps
   * - static IR drop, top
     - VDD 1.08%, VSS 1.00%
     - VDD 1.08%, VSS 1.00%
   * - cells of the top
     - 25,084
     - 24,727
   * - cells added, moved, resized, removed (against release 1.1)
     - 357, 0, 0, 0
     - 
   * - nets routed again
     - 534
     - 
   * - coverage, lines and branches
     - 99.0%, 98.4%
     - 
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

What stays open
---------------

``signoff/pending`` is empty. The weaknesses of release 1.1 stand
(runs/release_1.1.rst), and these come with release 1.2:

- The extra mutant draw ``--seed 2`` catches 24 of 30 and 18 of 20 on the
  patched design, below the bar of 26; its survivors lie in release 1.1
  logic and have no test yet.
- Whether a plateau test in flight at a flush may start a plateau after
  it is not specified, and the bench does not judge it. The write that
  meets a count is tried on STAT_MISS alone.
- The top's M5 capacitance lies 7.2% from the layer RC fit, against the 8%
  target.
- The new counters are the top's worst setup path, at +13.9 ps.

By the project's rule release 1.2 is signed off: ``rxsync_lane``,
``rxsync`` and ``rxsync_stats`` gave SIGNOFF PASS in one ``make signoff``,
every project script passed, and ``--release`` gave SIGNOFF PASS.
