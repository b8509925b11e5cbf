Release 1.2 laid out from its RTL
=================================

Release 1.2's ring overwrite status was first made as an ECO on release
1.1's routed top (:doc:`release_1_2`), and no build of that form passed the
top's sign-off goals. The RTL then needed the core-reset mends of
:doc:`core_reset_races` as well, so the change and the mends went into the
RTL (100a95c, 7fa3e88, b04ab3b) and the top is laid out anew by the stage
rules, with release 1.1's lane unchanged. The ECO's stage, patch and
configuration run at 389c1d2.

Two other changes came into the same layout:

- Power and drop are judged on ``test=sustained``, which holds 16 writes a
  clock for 8,000 of its 8,371 clocks (:doc:`sustained_workload`). The lanes
  then draw 82.3 mW each against 66.1 mW on ``test=workload``, and scaling
  the top's drop of release 1.1 (1.47% and 1.46% at 278.2 mW) gave about
  1.82% against the top's 1.8%.
- The top's M8 and M9 straps are 0.48 um at 1.2 um (grid trial 4 of
  :doc:`top_power_grid`, 7% less drop than the straps of 0.96 um at 2.92 um
  on the placed top of that record). M8 and M9 carry no signals, and the
  straps' spacing of 0.12 um breaks only rules that stock blocks break too.

Each build ran ``scripts/release.sh`` in a fresh clone with an empty build
folder at 12 threads: ``make -j2 signoff THREADS=12 SIGNOFF_RECORD=--record``
(both levels to GDS, both sign-offs with ``--record``, flat timing, the
proof and the own checks), the lane's ``--release`` run beside it, then the
top's ``--release`` run, its picture, ``make handoff`` and
``make handoff-readback``.

Release build 9, failed the four-state reset check
--------------------------------------------------

Commit 5fa0474, 04:28 to 06:13 for the make (status 2).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Result
   * - Lane
     - Synthesis 7 s, placement 48, clock tree 47, route 740, finish 32,
       GDS 3, views 38, 41 and 40 (SS, TT, FF). ``final.odb`` is release
       1.1's to the byte (``8fbc24ee308e6366...``). lane-signoff-19: SIGNOFF
       PASS, 28 passed, setup +44.2 ps at SS, hold +4.7 ps at FF, 82.28 mW on
       ``test=sustained``, drop 0.451% (VDD) and 0.458% (VSS) against 0.6%.
       lane-release-10: SIGNOFF PASS, 29 passed, ``record`` 16 of 16,
       mutants 29 of 30 and 19 of 20.
   * - Top
     - Placement 88 s, clock tree 325, global route 494, route 1,104, ECO
       round 1,077, finish 46, GDS 16; the GDS at 05:37:59, 1 h 10 min
       after the make began. Setup at SS after the tree +1.3 ps, at global
       route -30.3 ps (release 1.1: -83.9 ps), after detailed route -10.3
       ps, after the ECO round's repair and routing +18.7 ps with hold +6.3
       ps at FF; 0 router markers.
   * - top-signoff-13
     - SIGNOFF OPEN, 30 passed, open on ``lvs`` wells alone (the 1,884
       lane n-wells of the ``tool:`` row). Setup +18.7 ps at SS (func,
       capture, bist), +103.3 ps in shift, hold +3.4 ps at FF
       (``west_data[166]`` into lane 0). 344.2 mW on ``test=sustained``,
       drop 1.692% (VDD, 11.8 mV) and 1.699% (VSS, 11.9 mV) against 1.8%.
       16,206 cells, cell area 2,090.3 um2, 0 judged DRC markers (279,663 in
       the 20 stock rules on 156 of 780 windows), crossings 13 of 13, faults
       4 of 4, mutants 29 of 30 and 19 of 20, coverage 98.3% of lines.
   * - flat-14
     - 96 passed, 36 open under ``views:lane_pins`` (up to +3.0 ps of hold
       at ``u_lane3/scan_out[1]`` and +2.9 ps of setup at
       ``u_lane0/rec_valid``), 0 failed. Setup +18.6 ps at SS, hold +1.3 ps
       at FF; ``core_clk`` skew across both levels 55.3 ps.
   * - checks-11
     - Scan shift 9 of 9 and 37 of 37; physical figures 6 of 6 and 14 of 14
       (top SLVT 479 of 16,068 cells, 2.98%; hold buffers 3.13% of cell
       area; ``core_clk`` skew 25.2 ps at SS); BIST through the TAP 8 of 8
       and 9 of 9. The four-state reset check failed 33 of 34::

           FAIL reset_xcheck scan_out: unknown in 666 of 666 clocks, first at 163.437 ns, bits 0c0800000 (hex mask)

The three unknown outputs, ``scan_out[23]``, ``[30]`` and ``[31]``, are
driven by the last flops of their chains, ``tap_flags[35]``, ``[31]`` and
``[30]``. At 5fa0474 the BIST result registers had no reset, so that a core
reset could not clear a result on its way to the TAP, and in functional mode
a chain's last flop drives ``scan_out``. 2f03cf6 gives the response and
result registers the core reset again while no acknowledge is pending. On
the placed top of that commit, whose chains end on ``tap_flags[41]``,
``[37]``, ``[20]`` and ``[48]``, the check passed 34 of 34 with the lane's
final netlist. The build's ``--release`` run of the top and its hand-off
were stopped, and release build 10 began from 2f03cf6.

Release build 10
----------------

Commit 2f03cf6, 06:17 to 07:34 for the make (status 2, on the top's
sign-off), then the top again from the ECO round at 1ce0e60 in the same
clone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Result
   * - Lane
     - Route 708 s, views 44, 39 and 34 s. ``final.odb`` release 1.1's to
       the byte again. lane-signoff-20: SIGNOFF PASS, 28 passed, the same
       figures as lane-signoff-19. lane-release-11: SIGNOFF PASS, 29
       passed, ``record`` 16 of 16 against the rows that lane-signoff-20
       recorded, mutants 29 of 30 and 19 of 20.
   * - Top, first pass (top-build-10)
     - Placement 86 s, clock tree 325, global route 429, route 1,051, ECO
       round 985, finish 35, GDS 9. Setup at SS after the tree -1.0 ps, at
       global route +1.6 ps, after detailed route +16.2 ps, after the ECO
       round +16.2 ps with hold +6.6 ps at FF; 0 router markers.
   * - top-signoff-14
     - SIGNOFF FAIL, 29 passed, failed ``clocks``, open ``lvs`` wells.
       Setup +15.1 ps at SS, hold +3.3 ps at FF, 344.07 mW, drop 1.691%
       and 1.698%, 15,759 cells. ``clocks`` failed nine port skew items,
       one register in every mode and corner::

           fail port_skew/func/SS/core_clk: 0.071051 ns (at most 0.047059), dropped_strobes[3]$_SDFF_PN0_/CLK at 0.5697, mean 0.4986; 1 of 39 port registers over

``make handoff`` and ``make handoff-readback`` of this first pass gave 25
passed, 6 open under ``views:top_ports`` (up to +2.3 ps of west hold at FF)
and 0 failed (handoff-9). The own checks did not run, because the make
stops at the failed sign-off.

The three ``dropped_strobes`` registers of lanes 1 to 3 had been placed in
the channel between the lanes beside the lane pins that feed them, on a
four-sink leaf (``clkbuf_leaf_66``) 100 um down the channel from its branch
buffer in the north strip. The register tree balances leaves, not the wire
to a leaf that stands alone, and the ECO round repairs data paths only. In
release build 9 no register stood there (port skew at most 11.8 ps).
1ce0e60 adds a rule to the ECO round: a ``core_clk`` register of the top
more than 40 ps over the mean arrival of the top's registers moves to the
nearest leaf net whose registers arrive within 10 ps of the mean. On this
top it moved ``dropped_strobes[1]`` to ``[3]`` (73.7 ps over a mean of
530.4 ps) to ``clknet_leaf_26_core_clk``, removed the unloaded leaf buffer
and routed 32 nets again. On release build 9's routed top the rule, run
by hand on the round's own reading of that database, moves no register
(mean 514.0 ps).

The top's second pass (top-build-11, from the ECO round of 1ce0e60) read
after routing setup +16.2 ps at SS but hold -7.6 ps at FF, and its sign-off,
top-signoff-15, read SIGNOFF FAIL with 28 passed: ``slack`` on five hold
endpoints at FF (-7.6 ps, ``seq_pop_total[50]`` to a ``row_count`` scan
input, 30.0 ps in all) and ``clocks`` on the slew of the three moved clock
pins (81.3 ps at TT against 60 ps), the long branch from the new leaf to the
channel. The rule made the top worse than the one port skew miss that it was
written for, and 0a269f2 takes it out. Its own checks were stopped.

A third pass of the top from the ECO round at 0a269f2, whose flow equals
2f03cf6's, was started at 09:10 to give the first pass's top again with its
own checks, ``--release`` run and hand-off. Its ECO round repeated the first
pass's (3 cells changed, 30 nets routed again, setup +16.2 ps at SS and hold
+6.6 ps at FF after routing) and its GDS was written at 09:28. Its flat
timing, own checks and ``--release`` run were ended unfinished when the
machine stopped, and none of them reported.

Release build 11
----------------

Commit b718f67, 10:57 to 12:11 for the make (status 2, on the top's
sign-off), then the top again from the ECO round at d8b64eb in the same
clone, 14:39 to 15:39 for the second make (status 0).

Two changes to the top's placement and scan came from release build 10:

- Global placement had left ``dropped_strobes[1]`` to ``[3]`` over lane 0
  (at y 262 um), between the lane pins that feed them and the strip's
  logic, and legalization moved them into the channel under the lane (y
  250 um), where the tree builder gave them a leaf of their own. In release
  build 10's routed top the wire to that leaf had 218 ps of slew at SS and
  took the registers 73.7 ps over the mean of the top's registers, against
  35.9 ps estimated at the tree. b718f67 moves every register that global
  placement leaves below the strip to the strip's lower edge, straight
  above, before legalization, and the place stage fails if a register
  stands outside the strip after it. On build 10's place.odb that check
  fails (3 registers, ``dropped_strobes[1]`` first). On build 10's
  floorplan it moved 11 registers, and the tree stage then estimated the
  port registers within -15.9 ps and +19.6 ps of the mean at SS (up to
  +36.2 ps before), with setup at placement unchanged at +3.9 ps.
- Build 10's final netlist ended 8 of the 36 chains on registers without a
  reset (sequencer totals and row counts), whose unknown value can reach
  ``scan_out`` after reset; the four-state check never ran on that netlist.
  The stitching now ends no chain on a
  register without a reset or on a synchronizer's first stage: the last
  allowed flop of a part's last domain goes to its end, and a lane's
  appended part takes the nearest allowed flop last. On build 10's
  floorplan no chain then ends on one.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Result
   * - Lane
     - Route 673 s. ``final.odb`` release 1.1's to the byte again.
       lane-signoff-21: SIGNOFF PASS, 28 passed, the figures of
       lane-signoff-20. lane-release-12: SIGNOFF PASS, 29 passed,
       ``record`` 16 of 16, mutants 29 of 30 and 19 of 20.
   * - Top, first pass (top-build-12)
     - Placement 84 s (11 registers moved into the strip), clock tree 272,
       global route 436, route 1,066, ECO round 902, finish 37, GDS 8.
       Setup at SS after the tree +0.8 ps, at global route +0.3 ps, after
       detailed route -10.1 ps, after the ECO round +17.2 ps with hold
       +8.8 ps at FF; 0 router markers.
   * - top-signoff-16
     - SIGNOFF FAIL, 28 passed. ``clocks`` passed every port skew item
       (8.8 ps at SS, the largest of 39 port registers) and failed only on
       the pending row ``shiso_ckpt:clocks:port_skew/*``, which had nothing
       left to cover. ``slack`` failed one hold endpoint in capture at FF::

           fail hold/capture/FF: -0.000106 ns (at least 0), core_rst_n to core_reset_n$_DFF_P_/D; 1 of 4639 endpoints miss, by 0.000106 ns in all

       Setup +17.2 ps at SS, 344.20 mW, drop 1.692% (VDD) and 1.699%
       (VSS), 16,233 cells, ``core_clk`` skew 22.8 ps, clock slew 25.5 ps.
       ``lvs`` wells open under its ``tool:`` row.
   * - top-release-4
     - ``--release`` of the same top: SIGNOFF FAIL on the same items, 29
       passed, ``record`` 17 of 17.
   * - handoff-10
     - Hand-off and read-back of top-build-12: 26 passed, 5 open under
       ``views:top_ports`` (up to +2.7 ps of east setup at FF), 0 failed.

In capture the tester's reset is a core input with a 0 ps minimum, and it
reaches the core reset register's D through the test mode's select. The
flow repairs on the functional constraints, which bound that input without
a hold check, so only the ECO round can see the path; it already put a delay
cell ahead of the reset synchronizer's pins for the same reason. d8b64eb
puts another ahead of the select and takes the port skew row out of
``signoff/pending``. The make then ran the top again from the ECO round:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Result
   * - lane-signoff-22
     - The lane's sign-off again in the same make, its inputs unchanged:
       SIGNOFF PASS, 28 passed, the same figures; its ``--record`` rows are
       in ``runs/signoff.csv``.
   * - Top, second pass (top-build-13)
     - ECO round 1,218 s: 127 unloaded cells removed, 23 cells new, resized
       or moved, 84 nets routed again in 18.9 min, 0 router markers; setup
       +17.2 ps at SS and hold +8.8 ps at FF after routing. Finish 46 s,
       GDS 15 s.
   * - top-signoff-17
     - SIGNOFF OPEN, 30 passed, open on ``lvs`` wells alone (the lanes'
       1,884 n-wells of the ``tool:`` row). Setup +17.2 ps at SS (func,
       capture, bist; ``bist_addr[4]`` into lane 3), +56.7 ps in shift,
       hold +8.2 ps at FF (``west_data[100]`` into lane 0); port registers
       within 8.8 ps of their mean, ``core_clk`` skew 22.8 ps, clock slew
       25.5 ps. 344.20 mW on ``test=sustained``, drop 1.692% (VDD, 11.8
       mV) and 1.699% (VSS, 11.9 mV) against 1.8%. 16,234 cells, cell area
       2,085.3 um2, 0 judged DRC markers (279,633 in 19 stock rules on 156
       of 780 windows), crossings 13 of 13, faults 4 of 4, mutants 29 of
       30 and 19 of 20, coverage 98.3% of lines.
   * - flat-15
     - 96 passed, 37 open under ``views:lane_pins`` (up to +3.0 ps of hold
       at ``u_lane3/scan_out[1]`` and +2.5 ps of setup at
       ``u_lane0/bist_fail[1]`` at FF), 0 failed. Setup +16.9 ps at SS,
       hold +4.7 ps at FF; ``core_clk`` skew across both levels 56.1 ps at
       SS; the top's 1,330 registers arrive at 485.1 ps on average, the
       lanes' 10,388 at 483.2 ps.
   * - checks-12
     - Scan shift 9 of 9 and 37 of 37; physical figures 6 of 6 and 14 of 14
       (top SLVT 421 of 16,096 cells, 2.62%; hold buffers 3.79% of cell
       area; ``core_clk`` skew 16.2 ps at SS); four-state reset 34 of 34;
       BIST through the TAP 8 of 8, and 9 of 9 with a stuck read bit in lane 2 bank 1's meta ring, whose flag alone is set.
   * - handoff-11
     - ``make handoff`` and ``make handoff-readback`` of top-build-13: 26
       passed, 5 open under ``views:top_ports`` (up to +2.7 ps of east
       setup at FF, ``east_data[252]``), 0 failed.
   * - top-release-5
     - ``--release`` of top-build-13: SIGNOFF FAIL on ``lvs`` wells alone,
       31 passed, ``record`` 17 of 17 against top-signoff-17's rows; a
       release run counts the open ``tool:`` row as a failure.

Release build 11 was the build of record until release build 12.

Release build 12, build of record
---------------------------------

Commit 9262e25, 16:53 to 18:21 for the make (status 2, on the top's
sign-off), then the top again from its floorplan at f3b07f9 in the same
clone, 18:28 to 20:01 for the second make (status 0), and the release steps
after it.

The RTL of 1e59bcb changes the TAP: the core's readiness clears the TAP's
view of it at once outside test mode, so that a request updated after the
interface's bound runs when ``tck`` was stopped across a core reset
(:doc:`tap_stopped_clock`). The lane's RTL is unchanged. The commits after
9262e25 change the bench's ``test=tap`` program and its generator
(cbd5499), the documents, and the scan stitching (f3b07f9); the second make
therefore rebuilt the top from its floorplan and ran both sign-offs with
the final bench.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Result
   * - Lane
     - Route 718 s. ``final.odb`` release 1.1's to the byte again
       (``8fbc24ee308e6366...``). lane-signoff-23: SIGNOFF PASS, 28
       passed, the figures of lane-signoff-22. lane-release-13: SIGNOFF
       PASS, 29 passed, ``record`` 16 of 16, mutants 29 of 30 and 19 of 20.
   * - Top, first pass (top-build-14)
     - Placement 126 s (13 registers moved into the strip), clock tree 339,
       global route 794, route 1,208, ECO round 1,020, finish 41, GDS 10.
       Setup at SS after placement +0.4 ps, after the tree +0.8 ps, after
       global route -30.6 ps, before the ECO round's repair -31.5 ps, after
       it +15.9 ps with hold +6.1 ps at FF; 0 router markers.
   * - gr-trial-1
     - The global route stage again on top-build-14's ``cts.odb`` with
       timing after each step (4 threads, trial folder): +0.6 ps after its
       setup repair, still +0.6 ps after the hold repair (704 buffers for
       631 endpoints, against 48 in build 11) and legalization, -30.6 ps
       after the incremental reroute, on the ring overwrite compare into
       ``status_sticky[8]``; a second repair and reroute gave -0.1 ps. The
       ECO round repairs on extracted parasitics and met timing in both
       passes, so the stage was left as it is.
   * - top-signoff-18
     - SIGNOFF FAIL, 29 passed. ``crossings`` failed one item::

           fail synchroniser/host_request: host_ready to u_ahb_slave.u_core_ready_sync.stage1: stage 1 of 2 (u_ahb_slave.u_core_ready_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0, u_ahb_slave.core_ready_seen

       The top chain that crosses from ``hclk`` to ``core_clk`` had that
       first stage as its last ``hclk`` flop, so the stage fed the lockup
       latch; a scan flop's SI is cut by ``scan_en``'s case analysis, a
       latch's D is not. Build 11 had another flop there by its placement
       order. The new crossing of ``tap_ready`` passed under its ``reset``
       and ``synchroniser`` entries. Setup +15.9 ps, hold +6.1 ps, 344.30
       mW, drop at most 1.700%, port registers within 8.7 ps of their
       mean. ``lvs`` wells open under its ``tool:`` row. The make stopped
       there; the release steps that had started were stopped.

f3b07f9 trades such a first stage with the nearest earlier flop of its
domain in the part (the place stage stops if none can take its place). The
second make:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Result
   * - lane-signoff-24
     - SIGNOFF PASS, 28 passed, the same figures; its ``--record`` rows are
       in ``runs/signoff.csv``.
   * - Top, second pass (top-build-15)
     - Floorplan 14 s, placement 135 s (13 registers moved; the stitching
       put ``host_index[4]`` ahead of the lockup latch in place of
       ``u_ahb_slave.u_core_ready_sync.stage1``), clock tree 308, global
       route 618 (-21.7 ps after its reroute, 615 hold buffers), route
       1,084, ECO round from -34.5 ps: 127 unloaded cells removed, 51
       cells new, resized or moved, 149 nets routed again in 16.0 min, 0
       router markers; setup +17.2 ps at SS and hold +6.9 ps at FF.
   * - top-signoff-19
     - SIGNOFF OPEN, 30 passed, open on ``lvs`` wells alone (the lanes'
       1,884 n-wells of the ``tool:`` row). Setup +17.2 ps at SS (func,
       capture, bist; ``dropped_strobe_count[1]`` to ``[19]``), +28.5 ps in
       shift, hold +6.9 ps at FF (a scan path in ``u_sequencer``); port
       registers within 14.6 ps of their mean, ``core_clk`` skew 25.7 ps,
       clock slew 27.3 ps. 344.28 mW on ``test=sustained``, drop 1.692%
       (VDD, 11.8 mV) and 1.700% (VSS, 11.9 mV) against 1.8%. 16,540
       cells, cell area 2,118.3 um2, 0 judged DRC markers (279,847 in the
       stock rules), crossings 15 of 15, faults 4 of 4, mutants 29 of 30
       and 19 of 20, coverage 98.3% of lines.
   * - flat-16
     - 96 passed, 41 open under ``views:lane_pins`` (up to +3.4 ps of hold
       at ``u_lane3/scan_out[1]`` at SS and +3.0 ps of setup at
       ``u_lane0/rec_valid`` at FF), 0 failed. Setup +17.2 ps at SS, hold
       +4.7 ps at FF; ``core_clk`` skew across both levels 58.8 ps at SS;
       the top's 1,330 registers arrive at 500.1 ps on average, the lanes'
       10,388 at 482.6 ps.
   * - checks-13
     - Scan shift 9 of 9 and 37 of 37; physical figures 6 of 6 and 14 of 14
       (top SLVT 476 of 16,401 cells, 2.90%; hold buffers 4.27% of cell
       area; ``core_clk`` skew 15.3 ps at SS); four-state reset 34 of 34;
       BIST through the TAP 8 of 8 (IDCODE 0x25C4B001), and 9 of 9 with a
       stuck read bit in lane 2 bank 1's meta ring, whose flag alone is set.
   * - handoff-12
     - ``make handoff`` and ``make handoff-readback``: 25 passed, 6 open
       under ``views:top_ports`` (up to +2.7 ps of east setup at FF,
       ``east_data[252]``, and +2.4 ps at ``tdo`` at SS), 0 failed. The
       lane's LEF equals build 11's.
   * - lane-release-14
     - ``--release`` of the lane at f3b07f9: SIGNOFF PASS, 29 passed,
       ``record`` 16 of 16, mutants 29 of 30 and 19 of 20.
   * - top-release-6
     - ``--release`` of top-build-15: SIGNOFF FAIL on ``lvs`` wells alone,
       31 passed, ``record`` 17 of 17 against top-signoff-19's rows; a
       release run counts the open ``tool:`` row as a failure.

Release build 12 is the build of record: the lane is signed off, and the
top reads SIGNOFF OPEN with every check passed but ``lvs`` wells, which
stays open under its ``tool:`` row, so the top is not signed off.

