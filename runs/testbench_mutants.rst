Testbench, coverage and mutants
===============================

Runs bench-1 and mutants-1 (ff5d896) and mutants-2 (8d015da), RTL only.

The testbench ``tb/shiso_ckpt_tb.sv`` runs the nine programs of
``tests/cases/``, which ``model/gen_cases.py`` writes from the reference
model. ``signoff --only design,bench`` passed all nine runs at ff5d896, the
lanes being tested where they stand in the top::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        14 of 14 items passed, 19 s
    figures: bench_write_rate=16 bench_restore_rate=16

The first mutant run on the same bench failed both bars. The survivors lay
in the BIST path and its fail flags, the ``STATUS`` write, the TAP handshake
under reset, the ``test_mode`` reset bypass and the record check::

    FAIL  mutants      0 of 2 items passed, 410 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

8d015da added checks and cases: ones on ``hwdata`` during reads, the BIST
fail registers read after every register test, a ``test_mode`` reset section,
reverses across sequence numbers 256, 512 and 1024, 128 records in one cycle,
``BUSY`` through the March run, TDO in the pause states, back-to-back core
accesses, a TAP request across a core reset, ``trst_n`` during BIST, TAP
requests behind a reverse and a clear, ``ahb_irq`` for each enable,
``hresetn`` with writes in flight, and a strobe in every clock from -1 to +14
around a reverse request. The top then passed::

    PASS  bench        14 of 14 items passed, 24 s
    PASS  coverage     3 of 3 items passed, 25 s
    PASS  mutants      2 of 2 items passed, 213 s

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (bar)
     - Top, ff5d896
     - Top, 8d015da
     - Lane, 8d015da
   * - Bench runs passed
     - 9 of 9
     - 9 of 9
     - 9 of 9 (through the top)
   * - ``bench_write_rate`` (at least 16)
     - 16.00
     - 16.00
     - 16.00
   * - ``bench_restore_rate`` (at least 16)
     - 16.00
     - 16.00
     - 16.00
   * - Lines (at least 90%)
     - 94.82%
     - 96.08%
     - 96.03%
   * - Branches (at least 90%)
     - 91.57%
     - 95.90%
     - 96.18%
   * - Mutants, all (at least 85%)
     - 22 of 30 (73.3%)
     - 27 of 30 (90.0%)
     - 24 of 30 (80.0%)
   * - Mutants, control (at least 70%)
     - 13 of 20 (65.0%)
     - 16 of 20 (80.0%)
     - 18 of 20 (90.0%)

The lane's mutant run before 8d015da caught 22 of 30 and 17 of 20. Its six
survivors at 8d015da stand in ``signoff/pending`` as
``ckpt_lane:mutants:all``. They change only what a failing macro or a
corrupted ring record would show: the meta ring's fail flag reset, the lane's
``bist_clear`` register, the BIST address order, the meta ring's read enable
in BIST, the record check's floor bit and its ``record_fail`` gate. A
fault-free macro model never miscompares and no port can corrupt a ring, so
the top's bench cannot reach them from the pins.

Not run yet: gate-level simulation of the bench (``gatesim``) on the
synthesized and final netlists, and the workload's power. The two figures
were taken on RTL.

Lane mutants from the block bench alone
---------------------------------------

A release run does not count an extra bench, so the lane's mutant bar must
also hold for the block bench alone. A copy of ``signoff/ckpt_lane.toml``
without its ``[[extra_bench]]`` table was run on 44d043c::

    signoff run build/mutants_block/ckpt_lane_block.toml --only bench,mutants -j 4 --out build/mutants_block/before

It caught 24 of 30 (80%, at least 85). One survivor inverted bit 0 of the
lane's BIST address, which only changes the order in which March C- visits
the addresses. A complete March run hides that, but a run cut short by
``core_rst_n`` does not, because the state banks keep their words and every
element leaves ones on one side of some address and zeros on the other.
``test=reset_core`` now resets the core during elements M1 and M3, a fixed
number of clocks after the first write dropped by the BIST start, twice in
each element one address apart. It then reads every word of every bank
through old words, each of which must be all zeros or all ones, with at most
one change of background along the addresses. The run grew from 3 to 10 us
of simulated time (0.05 s to 0.15 s). The same command into
``build/mutants_block/after`` and ``--only bench,mutants`` on
``signoff/shiso_ckpt.toml`` gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutants (bar)
     - Before
     - After
   * - Lane, block bench alone, all (85%)
     - 24 of 30 (80.0%)
     - 25 of 30 (83.3%)
   * - Lane, block bench alone, control (70%)
     - 18 of 20
     - 18 of 20
   * - Top, all (85%)
     - 27 of 30
     - 27 of 30
   * - Top, control (70%)
     - 16 of 20
     - 17 of 20

The new case also caught the top's ``bist_in_range`` stuck at 0, where the
state banks kept the words of the readback before it. The block bench is
still one mutant short of the lane's bar. The five survivors left cannot be
reached from the block's pins:

* The meta ring's fail flag held in reset and the lane's ``bist_clear``
  register stuck at 0 change a fail flag only after a miscompare, which a
  fault-free macro never gives.
* The meta ring's chip enable held high in BIST mode adds reads in idle
  clocks. Their data is never used, because every compare takes the data of
  the read one clock before it and every pop reads before it checks.
* The record check's floor bit 0 stuck at 0 and the ``record_fail`` gate
  only show on a record that fails its check, and no port can make a ring
  hold one.

The two survivors of the control draw are of the same kinds: pops that go on
after a replay error, and a state bank whose BIST reads also write the
background that the word already holds. All nine runs still pass with
``make sim``, and the lane bench's four with ``make sim-lane``.
