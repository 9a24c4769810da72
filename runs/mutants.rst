Top mutants after the exact checks
==================================

The sign-off's mutant check of the top caught 24 of its 30 mutants over all
modules in the whole run at 139917c (25 in CI), against 26 needed, and 20 of
20 in control logic. Three survivors moved a result by less than the bench's
tolerances, and three changed no port under the specified use. The RTL and
the draw stayed as they were. The bench got better tests instead:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect at the ports
     - Test added
   * - 1: ``u_vector_normalize.out_x[5]`` stuck at 0
     - fine angle moved by less than 0.2 LSB, inside the 1 LSB tolerance
     - bits 15 to 0 of theta compared with the CORDIC angle of the fine sum
       formed from the input lines, with the CORDIC arithmetic now given in
       the specification (Algorithm)
   * - 19: ``u_cordic.g_stage[6].u_stage.z_middle[19]`` stuck at 0
     - iteration 13 of a rotation turns the wrong way, cos and sin up to
       0.6 LSB off, inside the 2 LSB output tolerance
     - every output word compared bit for bit with the derotation by that
       arithmetic
   * - 30: ``u_lane1.u_xcorr.correlation[9]`` inverted
     - lane 1's cross-correlation power up or down by about X/16, but the
       two ``xcorr`` packets put chain 1 only in the weak role
     - ``xcorr`` extended to four packets, so that every chain is strong once
       and weak once
   * - 4, 8, 27
     - none under the specified use
     - argued in the testbench document (Mutant survivors)

Run against the sign-off's mutated design, the new checks report, for
example::

    stream 0: theta 20981, its low 16 bits are not the CORDIC angle 20980 of the fine sum (-110622, 234567)
    stream 0 word 54 (line 3910): fe8ff8ffdff0fa6101022ff0, exact derotation fe8ff7ffdff0fa6101022ff0
    stream 8: peak taken at line 43169 (power 241346), line 43161 in the window has 241942

Counts
------

Both whole runs were ``signoff run signoff/rxsync.toml --only mutants``
at commit 5dbf067, with ``patience`` raised from 3 to 6 as committed with
this record, on 4 cores.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Time
   * - whole sign-off at 139917c
     - 24 of 30
     - 20 of 20
     - 1,513 s
   * - first run
     - 27 of 30 (90%)
     - 20 of 20
     - 464 s
   * - second run
     - 27 of 30 (90%)
     - 20 of 20
     - 459 s

In both runs mutant 1 was caught by ``ordering``, 19 by ``late`` and 30 by
``window``. The survivors were 4, 8 and 27 in both.

Open points
-----------

The check still ends in FAIL, on its own pending item::

    fail pending/*: nothing fails under the pending row rxsync:mutants: remove the row

The row ``rxsync:mutants`` of the pending list has to go.

The proofs of mutants 4, 8 and 27 stop undecided at their 20 s CPU limit in
both runs. That limit stayed at 20 s after ``patience`` went from 3 to 6,
so the three remain survivors, and the argument for each is written, not
proved. No equivalence check was run on them, because each differs from the
design in some input sequence (a shorter reset, a later peak), and only the
interface's rules exclude those.

The lane's mutants were not run again. No file that the lane's bench reads
changed: its bench, its cases (``workload`` and the reference taps) and the
lane RTL are as they were.
