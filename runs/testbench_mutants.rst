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
