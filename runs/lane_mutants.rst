Lane mutants after the in-flight flush test
===========================================

The whole sign-off of ``rxsync_lane`` on the release layouts (run 19) caught
28 of 30 mutants over all modules and 17 of 20 in control logic, with five
survivors of the lane bench. The RTL and the draw stayed as they were.

Two survivors (7 and 110) gave a ``corr_valid`` for a step still in flight
when a flush started, carrying the cleared sums. The bench had drained its
results before every flush, so it never saw this. The ``flush`` run now
ends with twelve flushes one or two frames after a sample step and accepts
a missing result there, since the interface leaves that open, but checks
every result that appears. On the mutated design the run reports::

    sample 1500: P 000000 000000 R 000000, expected P 005465 ff081a R 1b5051
    sample 1499: P 000000 000000 R 000000, expected P 004444 fef08d R 1b7070

The other three (21, 91 and 100) change no port under the interface's use.
The argument for each is in the testbench document (Lane bench survivors).

Counts
------

The new run was ``signoff run signoff/rxsync_lane.toml --only
design,bench,coverage,mutants`` at 1c49fe2, on 4 cores, with the same draw
as run 19.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Bench runs together
     - Mutants check
   * - run 19, release layouts
     - 28 of 30
     - 17 of 20
     - 0.94 s
     - 217 s
   * - 1c49fe2
     - 29 of 30
     - 18 of 20
     - 1.29 s
     - 58 s

Mutants 7 and 110 were both caught by ``flush``. Lines and branches stayed
at 99.1% and 98.1%. The report's notes::

    note: survivor 21 (all): rtl/lane/lane_conj_multiply.sv:54: bit 3 of '((25'(ii_high) + 25'(qq_high)) <<< 6) + 25'(ii_low) + 25'(qq_low)' stuck at 0, ...
    note: survivor 91 (control): rtl/lane/lane_ring.sv:236: 'reset || flush' stuck at 0, in the logic of u_ring.fine_delayed
    note: survivor 100 (control): rtl/lane/lane_ring.sv:97: u_autocorr.step inverted as the condition of 'write_word <= sample_position[10:1];', in the logic of u_ring.write_word

Open points
-----------

The sign-off's proofs take every input sequence. That of 21 stopped at its
conflict limit, and those of 91 and 100 reported a difference (in frames 2
and 5), which the interface's rules exclude but the proof does not know.
The three remain survivors, argued and not proved. Gate-level runs, the top's bench and the rest of the
sign-off were not run again for this change, which touches only the lane
bench.
