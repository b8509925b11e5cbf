Release 1.1 (release-1.1)
=========================

Release 1.1 changes scripts and views only. The RTL (frozen at aaaf340), the
outline, the pin plan, the bump pitch and every budget are those of release
1.0. Against release 1.0 (65592e1):

* The lane and top timing views carry their block's own on-chip variation,
  their checks are tables over the input slew, and every clocked output has
  a late and an early arc (``flow/abstract/view_arcs.tcl``,
  :doc:`flat_timing_view_error`).
* The ECO keeps 6 ps of hold where it kept 17 ps, from the changed views'
  largest hold error at the lane pins (flat-6). Setup keeps 15 ps.
* The M5 strap ends at lane pins are cut by the grid script
  (:doc:`top_power_grid`), and the route and ECO stages share one
  detailed-routing loop.
* Flat timing reads each lane pin on its worst path and judges the lane
  view's error, and the hand-off read-back judges the top view's error at
  its ports (:doc:`handoff`). Both bars stand open in ``signoff/pending``.
* The block's bench gains ``test=record_newer`` (:doc:`testbench_mutants`).

Build of record (212d144)
-------------------------

Release 1.1 was built twice. The build of record is the second, at
212d144, which adds two changes to the first's (8fe6682 and cb502eb, below):

* Flat timing counts the port budgets from the reference registers that its
  view session chose, as the top's sign-off does (e40bc41); before, its flat
  sessions chose them from the lanes' registers as well, which put part of
  the top's constraints into the lane view's measured error.
* The lane views' clock pin holds the effective load that OpenSTA gives the
  top's tap buffer on the lane's clock net, 7.43 fF at SS, 6.40 fF at TT and
  5.82 fF at FF, in place of the whole net's 12.09 to 12.32 fF
  (``flow/abstract/view_clock.tcl``, 212d144). The trials behind both are in
  :doc:`flat_timing_view_error` (view-trial-4, view-trial-5).

A fresh clone of 212d144 was built from an empty build folder on 15 cores,
the thread count pinned at 12. The commands, in the order they ran::

    make -j2 signoff THREADS=12            # 17:40:17 UTC to 21:43:59, no error (a)
    signoff run signoff/ckpt_lane.toml --release -j 3 --out build/signoff/ckpt_lane_release
                                           # 18:18:13 to 18:44:30, beside the top's flow
    make handoff THREADS=4                 # 20:35:07 to 20:46:22, beside the top's sign-off
    signoff run signoff/shiso_ckpt.toml --release -j 6 --out build/signoff/shiso_ckpt_release
                                           # 20:35:07 to 21:19:03, exit 1 (SIGNOFF FAIL on the wells alone)
    make handoff-readback                  # 21:05 to 21:17:47, exit 0

(a) The make's log ends with its last check and no error. Its exit status
was not written: the wrapper that would have written it was stopped at
18:35, so that the later steps could start beside the make (below).

A first ``make handoff-readback`` (20:46 to 20:58) ran while the top's
sign-off run was still writing its report, and failed its six items that
read that report; the run above repeated it. The top's run, the release runs, the hand-off and the
flat-timing sessions overlapped, so the times below are not those of a
quiet machine.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Stage or run
     - Time
     - Result
   * - Lane synthesis to GDS (lane-build-4)
     - 35 min
     - synthesis 21 s, floorplan 19 s, placement 115 s, clock tree 86 s,
       route 1,803 s, finish 60 s, GDS 5 s; ``final.odb`` equal to release
       1.0's to the byte (``8fbc24ee...``)
   * - Lane sign-off (lane-signoff-10)
     - 10 min
     - SIGNOFF PASS, 29 checks, ``record`` 16 of 16
   * - Lane views
     - 4 min
     - SS, TT and FF, one session each, 71 to 91 s with the clock pin's
       harness
   * - Lane release run (lane-release-3)
     - 26 min
     - SIGNOFF PASS, 29 checks, mutants 29 of 30 and 18 of 20
   * - Top synthesis to GDS (top-build-8)
     - 2 h 10 min
     - synthesis 23 s, floorplan 34 s, placement 163 s, clock tree 654 s
       (597 hold buffers, 736 in the first build), global route 1,274 s
       (-83.9 ps, -101.7 ps in the first build), route 2,787 s (0 markers),
       ECO 2,746 s (126 cells without loads removed, 2 hold buffers, 27
       cells changed, 92 nets routed again; +16.2 ps setup and +6.2 ps hold
       after routing), finish 86 s, GDS 23 s
   * - Top sign-off (top-signoff-7)
     - 34 min
     - SIGNOFF OPEN: 30 passed, ``record`` 17 of 17 against the first
       build's figures, ``lvs`` open on the lanes' 1,884 n-wells alone
   * - Flat timing (flat-8)
     - 32 min
     - 64 passed, 29 open under ``views:lane_pins``, 0 failed: setup +16.2 ps at SS, hold +2.5 ps at FF (``west_data[142]`` into lane 0), skew 56.5 ps (SS) and 35.1 ps (FF); the lane views at most +3.1 ps above flat at the lane pins (:doc:`flat_timing_view_error`)
   * - Own checks (checks-7)
     - 9 min
     - the scan select proof; scan shift of 8 lane and 36 top chains (9 of 9, 37 of 37); physical figures 6 of 6 and 14 of 14 (top SLVT 2.71%, hold buffers 4.62%); four-state reset 34 of 34; BIST through the TAP clean (8 of 8) and with a stuck read bit in lane 2 (7 of 7)
   * - Hand-off and read-back (handoff-6, views-4)
     - 11 min and 12 min
     - 29 files; read-back 26 passed, 5 open under ``views:top_ports``, 0 failed: the top's view at most +2.4 ps above flat timing at SS and +2.7 ps at FF (:doc:`handoff`)
   * - Top release run (top-release-3)
     - 44 min
     - SIGNOFF FAIL: 30 passed, ``lvs`` failed on the lanes' n-wells alone, where no pending row applies; mutants 29 of 30 and 19 of 20

Figures that changed against the first build (cb502eb's runs):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First build
     - Build of record
   * - Top setup at SS (func, capture, bist; shift)
     - +12.1 ps; +57.3 ps (top-signoff-6)
     - +16.2 ps; +64.3 ps (top-signoff-7)
   * - Top hold at FF
     - +3.1 ps
     - +4.9 ps
   * - Top hold at SS and TT
     - +16.8 ps, +9.4 ps
     - +22.6 ps, +11.8 ps
   * - Top cell area, placed cells
     - 2,046.4 um2, 15,986
     - 2,065.9 um2, 16,253
   * - Top wire length, vias
     - 207,192 um, 166,528
     - 207,573 um, 167,837
   * - Top power at workload
     - 278.18 mW
     - 278.20 mW
   * - Top static drop, VDD and VSS
     - 1.473%, 1.464%
     - 1.473%, 1.464%
   * - Top clock skew, latency (sign-off)
     - 31.8 ps, 477.5 ps
     - 34.4 ps, 480.8 ps
   * - Stock DRC markers, not judged
     - 244,456
     - 244,497
   * - Top hold buffers (own check), SLVT share
     - 76.15 of 2,040.38 um2 (3.73%), 456 of 15,849 cells (2.88%)
     - 95.14 of 2,059.95 um2 (4.62%), 436 of 16,116 cells (2.71%)
   * - Flat timing: setup at SS, hold at FF
     - +12.2 ps, +4.7 ps inside a lane (flat-7)
     - +16.2 ps, +2.5 ps from ``west_data[142]`` into lane 0 (flat-8)
   * - Flat skew of ``core_clk``, SS and FF
     - 56.7 ps, 34.4 ps
     - 56.5 ps, 35.1 ps
   * - Largest lane view error over the bar (lane pins)
     - +9.6 ps setup, SS (flat-7)
     - +3.1 ps hold, SS; +2.3 ps setup, FF (flat-8)
   * - Largest top view error over the bar (ports)
     - +5.4 ps hold, SS; +2.4 ps, FF (views-3)
     - +2.4 ps setup, SS; +2.7 ps setup, FF (views-4)

The lane's figures are those of the first build, whose database it equals.
``runs/signoff.csv`` still holds the first build's figures, which the
``record`` check compared within its bounds; it was not renewed.

``flow/shiso_ckpt/report_floorplan.tcl`` and ``scripts/check_floorplan.py``
ran on the placed databases of the build of record (lane-build-4 and
top-build-8, reports written outside the build folder): PASS, 0 failed, with
the first build's figures: lane utilization 53.19%; top channels 6.05 um
west and east, 7.85, 7.85 and 7.80 um between the lanes, 4.90 um below the
lowest; scan chains 323 to 324 (lane) and 325 to 327 (top) flops.

The ECO's hold margin stays at 6 ps. It came from the largest hold error of
the lane views at the lane pins on release 1.0's netlists (+5.5 ps, flat-6)
and covers the build of record's largest hold error at FF, +2.2 ps
(flat-8). Flat hold at FF fell from +4.7 ps to +2.5 ps, on a path from the
block's west port into lane 0 whose view error is +2.1 to +2.2 ps; the top's
hold buffers grew from 3.73% to 4.62% of its cell area. Setup keeps 15 ps.

Both view bars stay open in ``signoff/pending``, under ``views:lane_pins``
and ``views:top_ports``, with the build of record's figures and what limits
them; six view changes and measurements stand behind them
(:doc:`flat_timing_view_error`, :doc:`handoff`).

Self-tests on this build: ``make handoff-readback-selftest`` failed its
three bad inputs as it must (21:23 to 21:34; the late clock read +50.7 ps of
west setup). ``make flat-timing-selftest``'s four cases ran on the first
build's netlists with the scripts of ca83d0b and failed as they must (the
late clock, WNS -557.9 ps; the net without parasitics; the view clocked
20 ps late, east outputs' hold +23.9 ps; flat sessions with their own
reference registers). The TT views were written and not timed against flat
timing here (later at TT: flat-9, :doc:`flat_timing_tt`). CI (``bash .ci/run``, fresh clone of 7db90fc, empty HOME) passed in
13 min 24 s.

First build (8fe6682 and cb502eb)
---------------------------------

The whole design was rebuilt from an empty build folder in a fresh clone of
8fe6682, on 15 cores with the thread count pinned at 12.
The commands, in the order they ran (``build/`` empty at the start)::

    # 8fe6682
    make -j2 signoff THREADS=12                      # 10:36:21 to 13:50:27 UTC, exit 2
    signoff run signoff/ckpt_lane.toml --release -j 3 --out build/signoff/ckpt_lane_release
    signoff run signoff/shiso_ckpt.toml --record -j 10 --out build/signoff/shiso_ckpt_record
    make handoff THREADS=12                          # 13:50:27 to 13:57:56, exit 0
    make handoff-readback                            # 13:57:56 to 14:08:15, exit 0
    # cb502eb, which renews the top's rows of runs/signoff.csv
    make -j2 signoff THREADS=12                      # 14:15:06 to 15:21:10, exit 0
    signoff run signoff/shiso_ckpt.toml --release -j 4 --out build/signoff/shiso_ckpt_release

The first ``make signoff`` built both levels to GDS, passed the lane's run
and stopped at the top's: its ``record`` check failed on the wire length,
2.0719e5 um against the recorded 2.0004e5 um (3.6%, over the 2% the record
allows). The clock tree stage, timed against the changed lane views, adds
736 hold buffers where release 1.0 added 195, whose nets are the likely
cause of the longer wires (not traced net by net).
Every other figure lay within the record's bounds. The figures were renewed
by a ``--record`` run of their own on that build (top-record-1) and
committed in cb502eb, which changes nothing but the top's rows of
``runs/signoff.csv``. The second ``make signoff``, at cb502eb in the same
build folder, found every flow stage's inputs unchanged by content, ran the
two sign-off runs again and then the project's own checks, which the first
had not reached.

Stage times (first ``make signoff``, 12 threads; the lane's sign-off ran
beside the top's flow):

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Stage
     - Time
     - Result
   * - Lane synthesis to GDS (lane-build-3)
     - 33 min
     - synthesis 16 s, floorplan 17 s, placement 91 s, clock tree 81 s,
       route 1,733 s, finish 50 s, GDS 9 s; ``final.odb`` equal to
       lane-build-1's to the byte (``8fbc24ee...``)
   * - Lane sign-off (lane-signoff-8)
     - 10 min
     - SIGNOFF PASS, 29 checks, every figure equal to the record
   * - Lane views
     - 2 min
     - SS, TT and FF, one session each, 47 to 49 s
   * - Top synthesis to GDS (top-build-7)
     - 2 h 24 min
     - floorplan 28 s, placement 153 s, clock tree 736 s, global route
       1,137 s, route 3,618 s, ECO 2,880 s, finish 52 s, GDS 13 s
   * - Top sign-off (top-signoff-5)
     - 9 min
     - SIGNOFF FAIL: 29 passed, ``record`` failed on the wire length, ``lvs``
       open on the lanes' n-wells

The top's stages, against release 1.0's:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Stage
     - Release 1.0 (top-build-6)
     - Release 1.1 (top-build-7)
   * - Clock tree
     - 195 hold buffers, hold WNS -5.2 ps at FF before repair
     - 736 hold buffers, hold WNS -15.4 ps before repair, setup -0.8 ps
   * - Global route
     - setup -2.8 ps
     - setup -101.7 ps (``u_lane3/bist_fail[0]`` to ``lane_fail[36]``, a
       long wire), hold +7.2 ps
   * - Route
     - 0 markers
     - 0 markers
   * - ECO
     - repair +21.9 ps judged, +19.1 ps routed
     - 126 cells without loads removed, repair +16.1 ps setup and +6.1 ps
       hold judged, 8 hold buffers, 40 cells changed, 139 nets routed
       again in 45 min; +12.1 ps setup and +4.3 ps hold after routing

Second make (cb502eb)
---------------------

``make -j2 signoff THREADS=12`` at cb502eb, in the same build folder, took
from 14:15:06 to 15:21:10 UTC with exit 0, beside the top's release
run and two trial sessions, so its times are not those of a quiet machine.
It rebuilt no stage and ran:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Result
   * - lane-signoff-9
     - SIGNOFF PASS, 29 checks, every figure equal to the record
   * - top-signoff-6
     - SIGNOFF OPEN: 30 checks passed, ``record`` among them (17 of 17),
       and the lanes' n-wells open under their ``tool:`` row
   * - flat-7
     - 56 passed, 38 open, 0 failed: setup +12.2 ps at SS, hold +4.7 ps at
       FF (inside a lane, as in release 1.0), skew 56.7 ps (SS) and 34.4 ps
       (FF) over 11,708 registers and latches; the 38 open items are the
       lane view's error bar in every mode at SS and FF
       (:doc:`flat_timing_view_error`)
   * - checks-6
     - the scan select proof; scan shift of 8 lane and 36 top chains (9 of
       9, 37 of 37); physical figures 6 of 6 and 14 of 14; four-state reset
       34 of 34; BIST through the TAP clean and with a stuck read bit

.. code-block:: text

   SIGNOFF PASS ckpt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  lvs          6 of 7 items passed, 636 s
           fail wells: 1884 n-wells reach no tap (fill every row): ... [open: tool: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN shiso_ckpt (not signed off): 30 passed; open: lvs; not applicable: frozen, antenna, faults
   56 passed, 38 open, 0 failed

Release runs
------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Commit
     - Verdict
   * - lane-release-2
     - 8fe6682
     - ``signoff run signoff/ckpt_lane.toml --release -j 3``, 11:20 to
       11:50 UTC, beside the top's flow: SIGNOFF PASS, 29 checks. Mutants
       by the block bench alone 29 of 30 and 18 of 20 (survivors 16, 92
       and 96), gate simulation 24 of 24
   * - top-release-2
     - cb502eb
     - ``signoff run signoff/shiso_ckpt.toml --release -j 4``, 14:15 to
       15:10 UTC: SIGNOFF FAIL, 30 passed, failed ``lvs`` on the lanes'
       1,884 n-wells. Mutants 29 of 30 and 19 of 20 (survivors 1 and 95),
       every figure equal to the record

The lane's rows of ``runs/signoff.csv`` are the same at both commits, so
the lane's release run at 8fe6682 compared the figures that cb502eb holds.
The top is therefore not signed off; the one item that fails is the one
that failed in release 1.0, and signoff 1.6d reads it the same way.

Hand-off (handoff-5, views-3)
-----------------------------

``make handoff THREADS=12`` took 7 min after the first make (13:50:27 to
13:57:56) and wrote 29 files with ``MANIFEST.txt``, which names 8fe6682
and each database by sha256. ``make handoff-readback`` took 10 min and
passed 25 items; the 6 others are the top view's error bar, open under
``views:top_ports`` (views-3):

.. code-block:: text

   PASS handoff_readback timing func setup SS all: +12.15 ps against +12.15 ps in setup/func/SS, difference +0.00 ps
   PASS handoff_readback timing func hold FF all: +3.21 ps against +3.08 ps in hold/func/FF, difference +0.13 ps
   OPEN handoff_readback views func SS east hold: largest error +5.4 ps at east_data[957], above +2.0 ps (view optimistic) [pending views:top_ports]
   OPEN handoff_readback views func SS west setup: largest error +4.6 ps at west_addr[107], above +2.0 ps (view optimistic) [pending views:top_ports]
   25 passed, 6 open, 0 failed

The read-back compared the top's timing with top-signoff-5's parasitics
and figures, which top-signoff-6 repeats.

Figures that changed against release 1.0
----------------------------------------

Every other figure of the README's table is release 1.0's. The lane's
database, and with it every lane figure, is release 1.0's to the byte.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0
     - Release 1.1
     - Run
   * - Top setup WNS at SS (func)
     - +19.1 ps
     - +12.1 ps
     - top-signoff-6
   * - Top hold WNS at FF
     - +9.6 ps (capture)
     - +3.1 ps (func)
     - top-signoff-6
   * - Flat setup at SS
     - +19.1 ps
     - +12.2 ps
     - flat-7
   * - Flat hold at FF
     - +4.7 ps
     - +4.7 ps (the same lane path)
     - flat-7
   * - Top cell area
     - 2,014.7 um2
     - 2,046.4 um2
     - top-signoff-6
   * - Top wire length
     - 200,039 um
     - 207,192 um
     - top-signoff-6
   * - Top cells
     - 15,431
     - 15,849
     - checks-6
   * - Top hold buffers (own check)
     - 48.19 um2, 2.40%
     - 76.15 um2, 3.73%
     - checks-6
   * - Top SLVT share
     - 448 cells, 2.90%
     - 456 cells, 2.88%
     - checks-6
   * - Top ``core_clk`` skew, SS and FF
     - 27.8 ps, 24.0 ps
     - 25.7 ps, 20.3 ps
     - checks-6
   * - Skew across both levels, SS and FF
     - 56.1 ps, 28.8 ps
     - 56.7 ps, 34.4 ps
     - flat-7
   * - Top power (TT, workload)
     - 278.1 mW
     - 278.2 mW
     - top-signoff-6
   * - Top IR drop, VDD and VSS
     - 1.47%, 1.46%
     - 1.47%, 1.46%
     - top-signoff-6
   * - Top DRC markers in the 20 rules not judged
     - 242,633
     - 244,456
     - top-signoff-6
   * - Top control mutants (release)
     - 17 of 20
     - 19 of 20
     - top-release-2
   * - Lane view error at the lane pins (largest)
     - +50.8 ps setup, +27.5 ps hold (flat-5's views)
     - +9.6 ps setup, +9.3 ps hold
     - flat-7
   * - Top view error at the ports (largest)
     - +63.5 ps setup, +57.5 ps hold (views-1)
     - +4.6 ps setup, +5.4 ps hold
     - views-3

The clock tree stage adds 736 hold buffers against the early arcs and
derated checks of the changed lane views (195 in release 1.0), and the
global route reads -101.7 ps on ``u_lane3/bist_fail[0]`` to ``lane_fail[36]``,
a long wire that the ECO repairs. The ECO judged +16.1 ps of setup and
+6.1 ps of hold with its margins of 15 and 6 ps, and routing left +12.1 ps
and +4.3 ps. The ECO's 6 ps of hold came from flat-6, on release 1.0's
netlists; on release 1.1's, flat-7 shows that the view's error at the
lane pins is larger (below), so the margin no longer covers it. Flat timing
still passes hold at every lane pin (the least is +10.0 ps at FF on the west
inputs), and its worst hold path, +4.7 ps, lies inside a lane.

Floorplan figures
-----------------

``flow/shiso_ckpt/report_floorplan.tcl`` and ``scripts/check_floorplan.py``
ran on the placed databases of this rebuild (lane-build-3 and top-build-7):
PASS, 0 failed. Lane utilization 53.19%; top channels 6.05 um west and east,
7.85, 7.85 and 7.80 um between the lanes, 4.90 um below the lowest; scan
chains 323 to 324 (lane) and 325 to 327 (top) flops.

Not run or not met
------------------

* The lane and top views miss the +2 ps bar in every mode at SS and FF
  (flat-7, views-3); the items stand open in ``signoff/pending``. The causes
  and a trial are in :doc:`flat_timing_view_error`.
* On this rebuild ``make handoff-readback-selftest`` failed its three bad
  inputs as it must (the late clock read +54.6 ps of west setup). ``make
  flat-timing-selftest`` failed the late clock as it must (WNS -557.9 ps);
  its lane view clocked 20 ps late, run by the same command outside make
  (``--modes func --corners SS --pending ''``), failed the east outputs'
  hold bar by +27.8 ps, as the target requires; its net without parasitics
  failed as it must (``1 driven net without parasitics:
  core_reset_n$_DFF_P_/QN``). CI runs the self-tests that
  need no routed database.
* The TT views were written and not timed against flat timing in this
  release's runs; flat-9 later timed them (:doc:`flat_timing_tt`).

Earlier starts
--------------

Three starts were stopped before this one. The first two at a fault that
would have ended them without a result:

* 298cfdb: flat timing failed every miss of the view bar, with no way to
  hold one open, so ``make signoff`` would have stopped at it; its sessions
  also had a bound of 30 minutes, which the worst-path reading of every lane
  pin outlasts (a trial session was stopped at the bound).
* bb0272c: the top's constraints set a derate of 1.0 on the lane views,
  which the sign-off command refuses (``fail derate/func: ckpt_lane -early,
  ckpt_lane -late: under 5%``), found by CI at ac8a046 while the start ran.
* The lane of both starts equalled release 1.0's to the byte
  (``8fbc24ee...``), and the lane's sign-off passed at 298cfdb.

The third, at 8fe6682 as this one, ended when its machine was shut down
during the top's ECO stage, and its build folder and logs went with the
machine. Its lane again equalled release 1.0's, and its lane runs passed
(the sign-off and the ``--release`` run); its figures are not used here,
since no log of them is left. This run was started on the replacement
machine from an empty build folder.
