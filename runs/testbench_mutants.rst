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

The lane bench as the lane's own bench
--------------------------------------

The bench named in ``designs/ckpt_lane.json`` is the top's, in which the lane
stands as ``dut.u_lane0``. ``tb/ckpt_lane_tb.sv`` is only an
``[[extra_bench]]`` of ``signoff/ckpt_lane.toml``, so a release never counts
it, and no test added to it can move the release figure. The block-only
configuration of the previous section gave the same result on b2f7c4a and on
the changes below (runs ``block_head`` and ``block_after``)::

    signoff run build/mutants_block/ckpt_lane_block.toml --only bench,mutants -j 3 --out build/mutants_block/block_after
    FAIL  mutants      1 of 2 items passed, 129 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

Four of the five survivors need a BIST miscompare or a popped record that
fails its check. One BIST controller and one core reset drive every macro of
the block, so the top's pins give neither, and sign-off does not allow a
bench to reach inside the design to corrupt a macro's array. The lane bench
reaches all four through the north ports, because it reads backgrounds other
than the ones written and pops past the window.

The lane bench was therefore run as the lane's own bench, from a copy of the
design file that names ``ckpt_lane_tb`` and a configuration without
``[[extra_bench]]`` (``build/mutants_block/own/``). Alone it caught 28 of 30
(run ``own_head``). The survivor that a port can reach was bit 3 of the
record's upper sequence part stuck at 1 in the compare taken on a borrow. Its
only borrow case was the 24-bit wrap, where every upper bit is one.
``test=pop`` now reverses three cycles across sequence numbers 256 and
A5A600 (hex), which caught it in ``own_final``. A copy of the record check
with that bit forced failed ``test=pop`` with ``rec_error 1, expected 0``.

A new ``test=workload`` gives the activity for power when this bench is the
lane's own. Every bank takes a write in every clock for 800 clocks, in cycles
of 1 to 12 clocks and over address spreads of 128, 48, 16 and 5 words. Then
the deepest reverse whose records the rings still hold (36 steps, 246, 242,
195 and 132 records) is restored and every word is read back through old
words. A copy of the bank whose pop skipped one ring entry failed this run.

The bench's check that ``scan_out`` stays low was removed. It holds only in
RTL, and on the final netlist, where ``scan_out`` carries the chains, every
gate-level run failed from the fourth clock (run ``own_gates``)::

    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at clock 4: scan_out is not tied low

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (bar)
     - Top bench, before
     - Top bench, after
     - Lane bench, before
     - Lane bench, after
   * - Runs
     - ``block_head``
     - ``block_after``
     - ``own_head``
     - ``own_final``
   * - Mutants, all (26 of 30)
     - 25
     - 25
     - 28
     - 29
   * - Mutants, control (14 of 20)
     - 18
     - 18
     - 19
     - 19
   * - Lines (at least 90%)
     - 96.0%
     - 96.0%
     - 100%
     - 100%
   * - Branches (at least 90%)
     - 96.2%
     - 96.2%
     - 100%
     - 100%

With the lane bench as its own bench, gate simulation passed all five runs on
the synthesized and final netlists from three random starts and from all ones
(``own_gates2``). Power on the lane's own workload was 79.93 mW against 66.12
mW from the top's workload, and static drop 0.443% on VDD and 0.451% on VSS
against the lane's 0.6% (``own_power2``). Both rest on the macros' stated
powers, so they are estimates. ``--only design,bench,coverage`` still passes
on ``signoff/ckpt_lane.toml`` and ``signoff/shiso_ckpt.toml`` (runs
``lane_check2`` and ``top_check``), and ``make sim-lane`` passes its five
runs, of 1,007 to 2,648 clocks.

The lane's release figure stays at 25 of 30 until ``designs/ckpt_lane.json``
names the lane bench. The two survivors left are out of reach of every port:

* The meta ring's chip enable held high in BIST mode adds reads in idle BIST
  clocks. Every compare takes the read of the clock before it and every pop
  reads before it checks. A pop while ``bist_mode`` is set would show it, but
  the BIST controller then owns every macro and such a pop has no specified
  outcome.
* ``replay_error`` stuck at 0 in ``pop_read`` lets a stopped bank read one
  more record. Its write back and east word stay gated off, so it moves only
  the ring pointer, which no port shows, and holds ``rec_busy`` one clock
  longer, for which the interface gives no exact clock.

The lane's bench is not made the lane's design bench in this change. Its
power would then come from the lane bench's own workload, 79.93 mW against
the 66.12 mW that the block's sustained-write workload gives each lane, and
the top's drop analysis takes each lane's power from the lane's own run. The
specification states the drop budget at the block's workload, and the 21%
more lane current would leave the top's grid at about 1.73% against 1.8% in
the own estimate. The release bar for the lane's mutants therefore stays
unmet (25 of 30 by the design's bench alone), and the swap waits for a lane
workload that matches the block's per-lane traffic.

Macro-fault runs of the block bench
-----------------------------------

Runs under ``build/macro_fault/``, each ``signoff`` run at ``-j 2`` on the
working tree of 4b8d3cd with this change; the "before" runs used a copy of
4b8d3cd (``build/macro_fault/base``).

Cause. A release counts the design bench alone, and the block bench caught
25 of the lane's 30 mutants (``before_block``). Four of the five survivors
change only what a failing macro or a bad ring record shows: the meta ring's
fail flag held in reset (3), the record check's floor bit 0 (17), the
``record_fail`` gate of bank 1 (19) and the lane's ``bist_clear`` register
(27). A fault-free macro model never miscompares and never hands back a bad
record, and the bench may not reach inside ``dut``.

Change. The macro models take an optional stuck read bit from
``rtl/models/macro_fault.sv``, which each model instantiates:
``+macro_fault=PATTERN[,PATTERN...]`` selects every instance whose path, as
``%m`` prints it, holds the parts of a pattern between ``*`` in their order;
``+macro_fault_bit=N`` reads as ``+macro_fault_value=V`` (default 0), in every
read or, with ``+macro_fault_addr=A``, at one address. Each instance that
takes the fault prints ``MACRO FAULT path: ...``. Without ``+macro_fault``
nothing changes: the read line is as before (``bist_netlist.py`` still finds
it) and the fault is a later assignment to one bit of the read register.
``%m`` names a meta ring ``shiso_ckpt_tb.dut.u_lane0.g_bank[1].u_bank.u_meta.u_macro``
in RTL and in the mutant runs, ``...u_lane0.u_g_bank[1]...`` in the lane's
gate simulation (signoff flattens the netlist and adds ``u_``) and
``...u_u_lane0.g_bank[1]...`` in the top's. A plain substring found no macro
in the first gate run (``lane_gatesim``: both fault runs failed on every
start), so the runs use ``u_lane0.*g_bank[1].u_bank.u_meta``. The
``[[macro]]`` models of both configurations list ``macro_fault.sv`` beside
each model.

``model/ckpt_model.py`` takes the faults of a run (``MacroFaults``: flags,
bit, value, address). March C- reads both backgrounds at every address, so
each faulty macro sets its flag. A reverse reads each record's meta word as
the faulty ring gives it and applies the specification's check (valid bit,
distance below ``S``, not below the previous record's). A failing record
stops its lane and the reverse ends with ``REPLAY_ERROR``, both occupancies
empty and the cycle counter down by ``S``. The model refuses what it cannot
predict: old words from a faulty state bank, pops from a faulty value ring,
rows from a faulty table, and records that the other banks of a stopped lane
pop from the clock of the failing one on, which the specification does not
time. Ring addresses are tracked for faults at one address.

``model/gen_cases.py`` writes two programs (the nine others are byte-identical):

* ``bist_fault``: bit 9 stuck at 0 in the meta rings of lane 0 banks 0 and 2,
  the value ring of lane 2 bank 1, the state bank of lane 2 bank 3 and table
  macro 0. March BIST through the TAP must give busy 0, done, fail and exactly
  those five flags in ``BIST_STATUS``, ``STATUS`` and ``BIST_FAIL0`` to ``2``.
  A second run through ``CONTROL`` is read 300 clocks after its start, past
  its ``bist_clear`` and before element M2 reads its first background of ones
  (768 operations in): every flag must read 0, and the five flags must return
  at its end. The TAP keeps its own result, a core reset clears the flags,
  and traffic after a clear checks old words away from the faulty state bank.
* ``record_fault``: bit 9 (sequence bit 2) stuck at 0 in the meta ring of lane
  0 bank 1, the only bank of lane 0 with records. A reverse of 4 steps from
  cycle 13 reads that bank's newest record as cycle 9, at distance 4 with an
  odd floor of 9, so it must fail: ``REPLAY_ERROR``, nothing restored in lane
  0, every record restored in lanes 1 to 3, all occupancies 0 and ``CYCLE``
  10. All 128 words of every bank are then read through old words, and a
  reverse of 2 steps whose records read true restores normally.

The hex header names each run's plusargs, bit 40 of the first word marks a
fault program (the bench stops with ``BENCH FAIL ... needs the +macro_fault
plusargs`` without them), and ``gen_cases.py`` fails when ``design.json`` or
``designs/ckpt_lane.json`` lacks the run. Both files now list 11 runs, and
``make sim`` passes each run's plusargs. The 11 runs took 1.76 s in all
(1.52 s for the nine before). ``test=workload`` and its program are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (bar)
     - Before
     - After
     - Runs
   * - Lane, block bench alone, all (26 of 30)
     - 25 of 30
     - 29 of 30
     - ``before_block``, ``after_block2``
   * - Lane, block bench alone, control (14 of 20)
     - 18 of 20
     - 18 of 20
     - same
   * - Lane with the lane bench, all and control
     - 29, 19
     - 29, 19
     - ``before_lane_function``, ``lane_function2``
   * - Lane lines and branches, block bench alone
     - 96.0%, 96.2%
     - 100%, 100%
     - same
   * - Top, all (26 of 30) and control (14 of 20)
     - 27, 17
     - 29, 17
     - ``before_top_function``, ``top_function2``
   * - Top lines and branches
     - 96.08%, 95.90%
     - 97.85%, 97.59%
     - same
   * - Lane gate simulation, synthesized and final
     - 18 of 18 (``build/signoff/ckpt_lane``)
     - 22 of 22
     - ``lane_gatesim2``
   * - Top gate simulation
     - 18 of 18 (``build/signoff/shiso_ckpt``)
     - 22 of 22
     - ``top_gatesim``

The lane runs caught 3 and 27 with ``test=bist_fault,...``: with the flag
held in reset the TAP read ``0008001080000806`` for ``0008001080000826`` and
``BIST_FAIL0`` ``0x100`` for ``0x104``; with ``bist_clear`` stuck
``BIST_FAIL0`` read ``0x104`` in the second run where 0 was due. They caught
17 and 19 with ``test=record_fault,...`` (``slot 1: 1 restored words not
expected``). In the top's draw ``bist_fault`` also caught 18 and 29, the
compare of lane 2 bank 3's state bank and of lane 0 bank 2's meta ring. A
copy of the meta ring model whose fault is placed but reads the true bit
failed both runs (``build/macro_fault/bad_model``): the TAP read
``0008001080000006`` for ``0008001080000826``, and ``record_fault`` reported
``slot 1: 2 restored words not expected`` and no ``REPLAY_ERROR``.
``scripts/checks/bist_netlist.py`` on RTL still passes, with and without its
own fault, and its self-test input still fails; ``reset_xcheck`` on RTL
passes.

The runs above had the fault code written out in each of the four models.
It was then moved into ``macro_fault.sv`` and judged again under
``build/macro_fault2/``: ``--only design,bench`` at both levels (the fault
runs print their five and one ``MACRO FAULT`` lines), the lane's block-only
configuration (``lane_block``: 29 of 30 and 18 of 20, lines and branches
100%), the lane's configuration (``lane_full``: 29 of 30, 19 of 20, gate
simulation 22 of 22), the top's (``top_full``) and the own BIST and reset
checks on RTL (``checks``).

Left: survivor 16, the meta ring's chip enable held high in BIST, whose extra
reads are never used, and in the control draw a pop after a replay error (92)
and a state bank whose BIST reads also write (96). Power and drop were not
run again, because the workload is unchanged. The lane-bench figures include
the lane bench's new workload of the next section.

The lane bench's workload
-------------------------

The lane bench's ``test=workload`` was a stress run, four writes in every
clock for 800 clocks, which gave the lane 79.93 mW against 66.12 mW from the
block's workload. It is now ``test=stress``, unchanged, and a new
``test=workload`` repeats the traffic of lane 0 in the block's workload, as
``model/gen_cases.py`` builds it: a clear, 800 clocks of writes in cycles of
1, 1, 2, 3, 4, 6, 8 or 12 clocks, each bank writing within a spread of 1, 2,
4, 16 or 128 words and repeating its previous address one time in four, the
closing strobe and the dropped writes after it, the deepest reverse that
every ring of the block still holds, and eight clocks of read-back writes.
The idle clocks between the steps follow the block's timeline. The seed is
the one of 256 whose macro accesses per clock came nearest to lane 0's, bank
by bank; power was not run during that choice. Counts at lane 0's ports and
macro pins, mean of the four banks (runs under ``build/lane_workload/``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Per clock
     - Block, lane 0
     - Lane bench workload
     - Lane bench stress
   * - Writes accepted
     - 0.2927
     - 0.2914
     - 0.673
   * - State bank clock enables
     - 0.4207
     - 0.4206
     - 0.915
   * - Ring writes (records)
     - 0.1605
     - 0.1563
     - 0.561
   * - Ring reads (pops)
     - 0.0806
     - 0.0820
     - 0.147
   * - West data bit toggles
     - 9.45
     - 9.38
     - 21.7

With the lane bench as the design bench of a copy of the lane's
configuration, power on this workload was 66.10 mW against 66.12 mW (macro
58.907 against 58.908 mW, switching 2.449 against 2.455 mW), drop 0.415% and
0.315% as in the lane's sign-off, mutants 29 of 30 and 19 of 20, and gate
simulation passed all six runs on both netlists. The lane's design bench
stays the block's, which now meets the release bar with its fault runs.

Records that read newer
-----------------------

Runs under ``build/bench_h1/``, each ``signoff`` run at ``-j 2`` on the
working tree of 65592e1 with this change. The "before" runs used a copy of
that tree with the bench files of 65592e1 (``before_tree``).

Cause. The top's release run (top-release-1) caught 17 of 20 control
mutants. Two of the three survivors disable the last term of the record
check, that a record's distance is no smaller than that of the record popped
before it. ``not_after_previous`` compares the record's low sequence byte
with the previous record's, and ``not_newer`` is the whole term, which picks
between that compare and a constant by the borrows of both records. Stuck at
1, either passes a record that reads newer than the one before it whenever
both records take the same borrow. No run had such a record. A record that
reads newer than the newest cycle fails the distance check instead
(``high_match`` and ``in_window``), so it cannot catch either mutant. The
draw places each mutant in one instance, and a ``--only mutants`` run of the
copy repeated all three::

    signoff run signoff/shiso_ckpt.toml --only mutants -j 2 --out build/bench_h1/signoff_mutants_top_before
    note: survivor 93 (control): rtl/lane/ckpt_record_check.sv:37: u_lane1.g_bank[3].u_bank.u_record_check.not_after_previous stuck at 1
    note: survivor 95 (control): rtl/lane/ckpt_bank.sv:183: u_lane2.replay_error stuck at 0 in '~replay_error', in the logic of u_lane2.g_bank[2].u_bank.pop_read
    note: survivor 103 (control): rtl/lane/ckpt_record_check.sv:40: u_lane2.g_bank[1].u_bank.u_record_check.not_newer stuck at 1 in 'record_valid & high_match & in_window & not_newer', ...

Change. The new run ``test=record_newer`` gives bit 8 of every meta ring,
which is bit 1 of a record's sequence number, a stuck 1
(``+macro_fault_bit=8 +macro_fault_value=1``). Every ring takes the fault
because a draw can place the mutant in any bank. Each case starts from a
core reset, which sets the cycle counter to 0, and every bank writes one word
in each listed cycle and none in the others. One record of each bank has bit
1 clear and reads 2 higher, and the others read true. A fault at one ring
address was tried first and caught the same mutants, but the record it hits
depends on where the ring pointer stands after reset, which the
specification does not give.

.. list-table::
   :header-rows: 1
   :widths: 8 24 18 30 20

   * - Case
     - Records (cycles)
     - Reverse
     - Record that reads false
     - Each bank restores
   * - 1
     - 2, 3, 5, 6, 7
     - 9 steps, newest 8
     - 5 reads as 7, newer than 6 before it
     - 2 records, then ``REPLAY_ERROR``
   * - 2
     - FA, FB, FD, FE, 102 (hex)
     - 12 steps, newest 103
     - FD reads as FF, newer than FE, both with the borrow
     - 2 records, then ``REPLAY_ERROR``
   * - 3
     - 102, 103, 105 (hex)
     - 256 steps, newest 106
     - 105 reads as 107, newer than the newest cycle
     - nothing, ``REPLAY_ERROR``
   * - 4
     - 2, 3
     - 2 steps, newest 3
     - none
     - every record

After each failing case every word is read back through old words. All four
lanes stop in cases 1 to 3, and ``test=record_fault`` keeps the case in which
the other lanes finish. In case 3 the low byte of 107 lies within a window of
256 steps, so only the upper sequence bits show the record. ``gen_cases.py``
asserts the value that each record reads and the records restored. The eleven other programs were written again byte for
byte, and the run takes 0.13 s.

The block bench was built in ``build/bench_h1/mutants/`` with a copy of one
RTL file in each build, and every run of ``design.json`` was run:

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Copy
     - Failed
     - First error
   * - ``not_after_previous`` stuck at 1, every bank
     - ``record_newer``
     - ``slot 0: 3 restored words not expected`` (case 1)
   * - ``not_newer`` stuck at 1, every bank
     - ``record_newer``
     - the same
   * - ``not_after_previous`` stuck at 1, lane 1 bank 3 alone
     - ``record_newer``
     - ``slot 7: 1 restored words not expected``, in case 1 and in case 2
   * - ``not_newer`` stuck at 1, lane 2 bank 1 alone
     - ``record_newer``
     - ``slot 9: 1 restored words not expected``, in case 1 and in case 2
   * - ``high_match`` stuck at 1
     - ``record_newer``
     - ``slot 0: 1 restored words not expected`` (case 3)
   * - ``replay_error`` stuck at 0 in ``pop_read``
     - none
     -

On the unchanged RTL the run failed with the fault on bit 9 in place of 8,
and with one of the 16 patterns naming no macro (``slot 0: 1 restored words
not expected`` in both). ``make sim`` passed all twelve runs. The same ``--only mutants`` command on the working tree
(``signoff_mutants``), and on ``signoff/ckpt_lane.toml`` before and after
(``signoff_mutants_lane_before``, ``signoff_mutants_lane``), gave:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Mutants (bar)
     - Before
     - After
   * - Top, all (26 of 30)
     - 29 of 30
     - 29 of 30
   * - Top, control (14 of 20)
     - 17 of 20
     - 19 of 20
   * - Lane with the lane bench, all and control
     - 29, 19
     - 29, 19
   * - Lane, block bench alone (release), all and control
     - 96.7%, 90.0%
     - 96.7%, 90.0%
   * - Run time, top and lane
     - 509 s, 166 s
     - 529 s, 181 s

The top caught 93 and 103 with ``record_newer``. The lane's draw gave the
same verdict for every mutant as before, because its record check mutants
were already caught.

Survivor left. ``replay_error`` stuck at 0 in ``pop_read`` (95 at the top, 92
in the lane) lets a stopped bank read one more record in the clock in which
its lane's ``replay_error`` rises. That clock also clears the bank's count of
records to pop, and ``replay_error`` holds until the next ``seq_pop``, so the
extra record is neither written back nor sent east. What changes is the ring
pointer, one lower, and ``rec_busy``, one clock longer. The rings are empty
after a replay error, so later pushes and pops follow the pointer wherever
it stands. A fault at one ring address could show the pointer, but only with
a bench that expects a certain number of records read past a failing one.
The specification states neither that number nor the clock in which a
stopped lane lowers ``rec_busy``, and the model leaves the pointer of a
stopped bank unknown. The mutant stays a survivor, within both bars.

The lane bench now finds the deepest reverse in one task that its
``workload`` and ``stress`` runs share. Both runs printed the same lines as
before, a VCD of the lane from each was identical before and after, and
``make sim-lane`` passed its six runs.

``--only design,bench,coverage`` passed at both levels (``signoff_bench_top``:
bench 17 of 17, lines 97.85% and branches 97.59% as before;
``signoff_bench_lane``: bench 15 of 15, lines and branches 100%).
``--only gatesim`` passed 24 of 24 at both levels on the netlists of
release-1 (``signoff_gatesim_lane``, ``signoff_gatesim_top``), where each
``record_newer`` run printed its 16 ``MACRO FAULT`` lines. The workload's
power was not run again, because its traffic is unchanged.

Release 1.1's release runs, on the rebuilt databases (:doc:`release_1_1`):
top-release-2 caught 29 of 30 mutants and 19 of 20 in control logic
(survivor 1, a state macro's clock enable held high in BIST, and
survivor 95, ``replay_error`` stuck at 0 in ``pop_read``, the survivor
explained above); lane-release-2 caught 29 of 30 and 18 of 20 (survivors
16, 92 and 96).

Release 1.1's build of record at 212d144 (:doc:`release_1_1`), whose RTL
and benches are those of the first build: top-release-3 caught 29 of 30
mutants and 19 of 20 in control logic (survivors 1 and 95, as in
top-release-2); lane-release-3 caught 29 of 30 and 18 of 20 (survivors 16,
92 and 96, as in lane-release-2).
