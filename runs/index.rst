Runs
====

Each row is a run that decided something or gave a figure that the README
quotes. The commit is the one whose inputs the run used. Setup is timed at SS
with 5% OCV and 30 ps of uncertainty. Placement runs have ideal clocks and
placement parasitics and do not time hold; routed runs are extracted.
Paths through the SRAM macros rest on their typical-only views, and the top's
paths through the lanes rest on the lane views of the day, so every slack
below is an estimate. A figure given as "not kept" was read from the run's
report when it ran, and that report was later overwritten.

.. list-table::
   :header-rows: 1
   :widths: 11 9 9 16 8 8 6 7 6 10 10

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (setup, SS)
     - TNS
     - Hold WNS (FF)
     - Overflow
     - DRC
     - Cell area
     - Record
   * - synth-1
     - 6b8de95
     - ``ckpt_lane``
     - Synthesis, 11,013 cells at 128 words, 9,953 at 64
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not kept
     - :doc:`lane_words`
   * - lane-place-1
     - 6b8de95 (a)
     - ``ckpt_lane``
     - Placement
     - -307.5 ps
     - -2,214 ps
     - not timed
     - not kept
     - not routed
     - not kept
     - :doc:`lane_scan_output_budget`
   * - lane-place-2
     - 6b8de95
     - ``ckpt_lane``
     - Placement, 12,071 cells, 53.2%
     - +53.1 ps
     - 0
     - not timed
     - not kept
     - not routed
     - not kept
     - :doc:`lane_scan_output_budget`
   * - lane-early
     - 6b8de95 (a)
     - ``ckpt_lane``
     - ``signoff --early`` on lane-place-1: PARTIAL, 5 checks pass
     -
     -
     -
     -
     -
     -
     -
   * - lane-gate
     - 062ca33
     - ``ckpt_lane``
     - Placement and gate: failed, then passed
     - not read
     - not read
     - not timed
     - not kept
     - not routed
     - 1,846 um2 (12,070 cells)
     - :doc:`lane_gate_supplies`
   * - bench-1
     - ff5d896
     - both
     - RTL testbench: 9 of 9 runs pass, ``write_rate`` 16.00, ``restore_rate`` 16.00
     -
     -
     -
     -
     -
     -
     - :doc:`testbench_mutants`
   * - mutants-1
     - ff5d896
     - ``shiso_ckpt``
     - Mutants: 22 of 30 and 13 of 20 caught (fails)
     -
     -
     -
     -
     -
     -
     - :doc:`testbench_mutants`
   * - mutants-2
     - 8d015da
     - both
     - Mutants: top 27 of 30 and 16 of 20, lane 24 of 30 (open) and 18 of 20
     -
     -
     -
     -
     -
     -
     - :doc:`testbench_mutants`
   * - models-1
     - 22612c9
     - protocol
     - Murphi bank and message models: no error, 6 of 6 mutants caught
     -
     -
     -
     -
     -
     -
     - :doc:`protocol_models`
   * - checks-1
     - f7c12d6 (b)
     - both
     - Scan shift, reset X and BIST on placed netlists: pass
     -
     -
     -
     -
     -
     -
     - :doc:`checks_placed_netlists`
   * - top-place-1
     - before e92feba (c)
     - ``shiso_ckpt``
     - Placement
     - -75 to -190 ps
     - not kept
     - not timed
     - 10%
     - not routed
     - not kept
     - :doc:`top_place_wire_length`
   * - top-place-2
     - before e92feba (d)
     - ``shiso_ckpt``
     - Placement, 12,795 cells, 78.1%
     - +1.1 ps
     - 0
     - not timed
     - 30%
     - not routed
     - not kept
     - :doc:`top_place_wire_length`
   * - top-early
     - before e92feba (d)
     - ``shiso_ckpt``
     - ``signoff --early`` on the database of top-place-2: PARTIAL, 5 checks pass
     -
     -
     -
     -
     -
     -
     -
   * - top-place-3
     - e92feba (e)
     - ``shiso_ckpt``
     - Placement, 12,931 cells
     - -9,140.4 ps
     - -9,510.8 ps
     - not timed
     - 29.5%
     - not routed
     - not kept
     - :doc:`top_place_reset_ports`
   * - top-place-4
     - e92feba
     - ``shiso_ckpt``
     - Placement
     - -80.2 ps
     - not kept
     - not timed
     - 30%
     - not routed
     - not kept
     - :doc:`top_place_scan_ends`
   * - top-place-5
     - e92feba (f)
     - ``shiso_ckpt``
     - Placement, 12,810 cells
     - -22.8 ps
     - -22.8 ps
     - not timed
     - 29.8%
     - not routed
     - not kept
     - :doc:`top_place_scan_ends`
   * - top-place-6
     - df5726a
     - ``shiso_ckpt``
     - Placement, 12,809 cells, 78.0%
     - +0.9 ps
     - 0
     - not timed
     - 29.8%
     - not routed
     - 1,681 um2
     - :doc:`top_place_scan_ends`
   * - lane-cts
     - 50ac6ea
     - ``ckpt_lane``
     - Clock tree, 13,456 cells, 54.1%
     - +49.5 ps
     - 0
     - +8.8 ps
     - not routed
     - not routed
     - 1,945 um2
     - :doc:`ckpt_lane_signoff`
   * - lane-route
     - 50ac6ea
     - ``ckpt_lane``
     - Routed, filled, GDS; 13,475 cells
     - +49.6 ps (extracted)
     - 0
     - +4.7 ps
     - 0 (global route)
     - 0 router markers
     - 1,966 um2
     - :doc:`ckpt_lane_signoff`
   * - lane-signoff-1
     - first routed lane
     - ``ckpt_lane``
     - Sign-off: FAIL (ir 0.816%, one slew)
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - not kept
     - :doc:`ckpt_lane_signoff`
   * - lane-signoff-2
     - 50ac6ea
     - ``ckpt_lane``
     - Sign-off: FAIL (gatesim), ``--record``
     - +44.2 ps
     - 0
     - +4.7 ps
     - 0
     - 0
     - 1,967 um2
     - :doc:`ckpt_lane_signoff`
   * - lane-signoff-3
     - 1accd03
     - ``ckpt_lane``
     - Sign-off: SIGNOFF PASS
     - +44.2 ps
     - 0
     - +4.7 ps
     - 0
     - 0
     - 1,967 um2
     - :doc:`ckpt_lane_signoff`
   * - top-cts
     - 6ae6802 (g)
     - ``shiso_ckpt``
     - Clock tree, 13,969 cells
     - +1.8 ps
     - 0
     - +10.2 ps
     - not routed
     - not routed
     - 1,824 um2
     - :doc:`top_back_end`
   * - top-global-route
     - 6ae6802 (g)
     - ``shiso_ckpt``
     - Global route, 15,147 cells, 215,932 um
     - -14.1 ps (global route)
     - -20.6 ps
     - +10.0 ps
     - 0
     - not routed
     - 1,979 um2
     - :doc:`top_back_end`
   * - top-route-1
     - 6ae6802 (g)
     - ``shiso_ckpt``
     - Detailed route: failed, one M6 short left after 64 iterations
     - not timed
     - not timed
     - not timed
     - 0
     - 1 (3,633 at the first iteration)
     - 1,979 um2
     - :doc:`top_back_end`
   * - top-route-2
     - 6ae6802 (g)
     - ``shiso_ckpt``
     - Routed, 0 markers
     - +2.8 ps (global route)
     - 0
     - +10.0 ps (global route)
     - 0
     - 0
     - not kept
     - :doc:`top_back_end`
   * - top-final
     - 6ae6802 (g)
     - ``shiso_ckpt``
     - Filled and extracted
     - +1.2 ps
     - 0
     - -10.2 ps (one path)
     - 0
     - 0
     - not kept
     - :doc:`top_back_end`
   * - lane-build-1
     - 44d043c
     - ``ckpt_lane``
     - ``make signoff-lane``, synthesis to GDS, 13,475 cells
     - +42.1 ps (route stage)
     - 0
     - +8.1 ps (route stage)
     - 0
     - 0
     - 1,966 um2
     - :doc:`top_signoff`
   * - lane-signoff-4
     - 44d043c (h)
     - ``ckpt_lane``
     - Sign-off: SIGNOFF PASS
     - +44.2 ps
     - 0
     - +4.7 ps
     - 0
     - 0
     - 1,967 um2
     - :doc:`top_signoff`
   * - top-build-1
     - 30b4062
     - ``shiso_ckpt``
     - ``make top-gds``, synthesis to GDS with the ECO stage
     - -1.0 ps
     - -1.0 ps
     - +0.1 ps
     - 0
     - 0
     - 1,971 um2
     - :doc:`top_signoff`
   * - top-signoff-1
     - 30b4062
     - ``shiso_ckpt``
     - Sign-off: SIGNOFF FAIL, 10 checks
     - -3.196 ns (shift output)
     -
     - -22.7 ps (removal)
     -
     - pass
     -
     - :doc:`top_signoff`
   * - top-config-1
     - (i)
     - ``shiso_ckpt``
     - ``signoff --only structure,crossings,rtl,slack,...`` on top-build-1
     - -1.0 ps
     -
     - -22.7 ps (removal)
     -
     -
     -
     - :doc:`top_signoff`
   * - top-build-2
     - 28ab2bf
     - ``shiso_ckpt``
     - Finish and GDS again, port buffers renamed
     - -1.0 ps
     - -1.0 ps
     - +0.1 ps
     - 0
     - 0
     - 1,977 um2
     - :doc:`top_signoff`
   * - top-signoff-2
     - 28ab2bf
     - ``shiso_ckpt``
     - Sign-off: SIGNOFF FAIL (IR drop), open: slack, routing, LVS wells; ``--record``
     - -3.196 ns (shift output)
     -
     - -22.7 ps (removal)
     -
     - pass
     - 1,977 um2
     - :doc:`top_signoff`
   * - checks-2
     - 30b4062
     - both
     - Own checks on the final netlists of lane-build-1 and top-build-1
     -
     -
     -
     -
     -
     -
     - :doc:`top_signoff`
   * - flat-2
     - b817e01
     - both
     - Flat timing, netlists and SPEF of lane-signoff-5 and top-signoff-2
     - -9.0 ps; -3.196 ns (shift output)
     -
     - -1.8 ps; -28.6 ps (removal)
     -
     -
     -
     - :doc:`top_signoff`
   * - lane-signoff-5
     - b817e01
     - ``ckpt_lane``
     - Sign-off of lane-build-1: SIGNOFF PASS, 28 checks
     - +44.2 ps
     - 0
     - +4.7 ps
     - 0
     - 0
     - 1,967 um2
     - :doc:`top_signoff`
   * - top-shift-1
     - d15f68f (j)
     - ``shiso_ckpt``
     - ``--only sdc,constrained,crossings,slack`` on top-build-2's layout, shift timed as one clock
     - -1.0 ps
     -
     - -338 ps (shift, D pins)
     -
     -
     - 1,977 um2
     - :doc:`top_shift_clocking`
   * - ir-trial-0 to 4
     - b2f7c4a (k)
     - ``shiso_ckpt``
     - Own drop estimate of five grids on top-build-2's layout and placed database
     -
     -
     -
     -
     -
     -
     - :doc:`top_power_grid`
   * - top-wells-1 to 3
     - 28ab2bf (l)
     - ``shiso_ckpt``
     - ``--only lvs`` on top-build-2's layout, lane without ``gds``, with ``report``, lane cells removed
     -
     -
     -
     -
     -
     -
     - :doc:`top_signoff`
   * - lane-signoff-6
     - 64deb11
     - ``ckpt_lane``
     - Sign-off of lane-build-1 with the extended lane bench: SIGNOFF PASS, 29 checks
     - +44.2 ps
     - 0
     - +4.7 ps
     - 0
     - 0
     - 1,967 um2
     - :doc:`testbench_mutants`
   * - flat-3
     - 2f1254e (m)
     - both
     - Flat timing on flat-2's inputs, with the view comparison
     - -9.0 ps
     -
     - -1.8 ps
     -
     -
     -
     - :doc:`flat_timing_view_error`
   * - handoff-2
     - 7c52d87
     - both
     - Hand-off views of lane-build-1 and top-build-2, read back (15 of 15)
     - -1.03 ps
     -
     - +0.06 ps
     -
     -
     -
     - :doc:`handoff`
   * - top-build-3
     - 53f9042
     - ``shiso_ckpt``
     - New grid, shift constraints and stitching; stopped in global route
     - -79.6 ps (after the tree)
     - -79.6 ps
     - +10.0 ps
     - 0
     - not routed
     -
     - :doc:`top_shift_clocking`
   * - top-build-4
     - 67b3f0d, 89a6979
     - ``shiso_ckpt``
     - Rebuilt from the floorplan; route refused its layer flags (DRT-0509), then kept one M5 marker at a lane pin
     - +2.0 ps (after the tree), -2.8 ps (global route)
     -
     - +10.1 ps
     - 0
     - 1 marker
     -
     - :doc:`top_power_grid`
   * - top-build-5
     - 3b3e8d5, 002bf19 (n)
     - ``shiso_ckpt``
     - Floorplan to GDS: new grid, shift clocking, incremental ECO
     - +19.1 ps
     - 0
     - +16.7 ps
     - 0
     - 0
     - 2,015 um2
     - :doc:`top_build_5`
   * - top-signoff-3
     - ccddd81
     - ``shiso_ckpt``
     - Sign-off of top-build-5: SIGNOFF OPEN, 29 passed, open: LVS wells (``tool:``); ``--record``
     - +19.1 ps
     - 0
     - +9.6 ps (capture, FF)
     -
     - 0
     - 2,015 um2
     - :doc:`top_build_5`
   * - top-wells-4
     - ccddd81 (l)
     - ``shiso_ckpt``
     - ``--only lvs`` on top-build-5's GDS with the lanes' cells removed: pass
     -
     -
     -
     -
     -
     -
     - :doc:`top_build_5`
   * - flat-4
     - ccddd81
     - both
     - Flat timing of lane-signoff-6 and top-signoff-3: 56 of 56 pass
     - +19.1 ps
     - 0
     - +4.7 ps
     -
     -
     -
     - :doc:`top_build_5`
   * - checks-3
     - ccddd81
     - both
     - Own checks on the final netlists of lane-build-1 and top-build-5: pass
     -
     -
     -
     -
     -
     -
     - :doc:`top_build_5`
   * - handoff-3
     - f875fe1
     - both
     - Hand-off views of lane-build-1 and top-build-5, read back (15 of 15)
     - +19.12 ps
     -
     - +16.71 ps
     -
     -
     -
     - :doc:`handoff`
   * - top-wells-5
     - 3d4dadf
     - ``shiso_ckpt``
     - ``--only lvs`` on top-build-5 with signoff 1.6d: the same 1,884 n-wells
     -
     -
     -
     -
     -
     -
     - :doc:`top_build_5`
   * - release-1
     - f1f0ca2
     - both
     - ``make -j2 signoff THREADS=12`` from an empty build folder: exit 0 in 3 h 6 min
     -
     -
     -
     -
     -
     -
     - :doc:`release_1`
   * - lane-build-2
     - f1f0ca2
     - ``ckpt_lane``
     - Synthesis to GDS in release-1, equal to lane-build-1
     - +44.2 ps
     - 0
     - +4.7 ps
     -
     - 0
     - 1,967 um2
     - :doc:`release_1`
   * - lane-signoff-7
     - f1f0ca2
     - ``ckpt_lane``
     - Sign-off in release-1: SIGNOFF PASS, 29 checks
     - +44.2 ps
     - 0
     - +4.7 ps
     -
     - 0
     - 1,967 um2
     - :doc:`release_1`
   * - top-build-6
     - f1f0ca2
     - ``shiso_ckpt``
     - Synthesis to GDS in release-1, equal to top-build-5
     - +19.1 ps
     - 0
     - +16.7 ps
     - 0
     - 0
     - 2,015 um2
     - :doc:`release_1`
   * - top-signoff-4
     - f1f0ca2
     - ``shiso_ckpt``
     - Sign-off in release-1: SIGNOFF OPEN, 30 passed, open: LVS wells (``tool:``)
     - +19.1 ps
     - 0
     - +9.6 ps (capture, FF)
     -
     - 0
     - 2,015 um2
     - :doc:`release_1`
   * - flat-5
     - f1f0ca2
     - both
     - Flat timing in release-1: 56 of 56 pass
     - +19.1 ps
     - 0
     - +4.7 ps
     -
     -
     -
     - :doc:`release_1`
   * - checks-4
     - f1f0ca2
     - both
     - Own checks in release-1 on the final netlists: pass
     -
     -
     -
     -
     -
     -
     - :doc:`release_1`
   * - lane-release-1
     - c12deab (o)
     - ``ckpt_lane``
     - ``--release`` on release-1's lane: SIGNOFF PASS, 29 checks
     - +44.2 ps
     - 0
     - +4.7 ps
     -
     - 0
     - 1,967 um2
     - :doc:`release_1`
   * - top-release-1
     - 3e73e00 (o)
     - ``shiso_ckpt``
     - ``--release`` on release-1's top: SIGNOFF FAIL, 30 passed, failed: LVS wells
     - +19.1 ps
     - 0
     - +9.6 ps (capture, FF)
     -
     - 0
     - 2,015 um2
     - :doc:`release_1`
   * - handoff-4
     - f1f0ca2
     - both
     - Hand-off views of release-1 (29 files), read back: 15 of 15
     -
     -
     -
     -
     -
     -
     - :doc:`release_1`
   * - checks-5
     - 3e73e00 (o)
     - both
     - Own checks on release-1's final netlists with the macro models of that commit: pass
     -
     -
     -
     -
     -
     -
     - :doc:`release_1`
   * - grid-move-1
     - 9877271
     - ``shiso_ckpt``
     - Strap ends cut in the grid script, on copies of top-build-5: the same 96,194 supply shapes, own drop and ``signoff`` drop unchanged (VDD 1.47%)
     -
     -
     -
     -
     -
     -
     - :doc:`top_power_grid`
   * - mutants-3
     - 165ecbf
     - both
     - Mutants with ``test=record_newer``: top 29 of 30 and 19 of 20 (was 17), lane 29 of 30 and 19 of 20
     -
     -
     -
     -
     -
     -
     - :doc:`testbench_mutants`
   * - view-trial-2
     - 7b52cb8 (p)
     - both
     - Lane views with derates per arc and early outputs, before the checks by slew: +42.4 ps of setup at ``seq_pop_total[2]``
     -
     -
     -
     -
     -
     -
     - :doc:`flat_timing_view_error`
   * - flat-6
     - 298cfdb (p)
     - both
     - Changed lane views against flat timing on release-1's netlists: at most +5.5 ps of hold and +5.4 ps of setup (was +27.5 and +50.8), bar of +2 ps open
     -
     -
     -
     -
     -
     -
     - :doc:`flat_timing_view_error`
   * - views-1
     - c79a6e1 (p)
     - ``shiso_ckpt``
     - Release-1's top view against flat timing at the ports: up to +63.5 ps of setup and +57.5 ps of hold
     -
     -
     -
     -
     -
     -
     - :doc:`handoff`
   * - views-2
     - bb0272c (p)
     - ``shiso_ckpt``
     - The top's view written over the changed lane views: at most +4.6 ps of setup and +5.4 ps of hold, bar of +2 ps open
     -
     -
     -
     -
     -
     -
     - :doc:`handoff`
   * - release-1.1
     - 8fe6682, cb502eb
     - both
     - ``make -j2 signoff THREADS=12`` from an empty build folder at 8fe6682 (3 h 14 min, stopped at the top's ``record``), then again at cb502eb with the record renewed: lane SIGNOFF PASS, top SIGNOFF OPEN on the lanes' n-wells alone, flat timing 56 passed with 38 view-error items open, own checks pass
     -
     -
     -
     -
     -
     -
     - :doc:`release_1_1`
   * - lane-build-3
     - 8fe6682
     - ``ckpt_lane``
     - Synthesis to GDS in release-1.1, equal to lane-build-1 (``8fbc24ee...``)
     - +44.2 ps
     - 0
     - +4.7 ps
     -
     - 0
     - 1,967 um2
     - :doc:`release_1_1`
   * - lane-signoff-8
     - 8fe6682
     - ``ckpt_lane``
     - Sign-off in release-1.1's first make: SIGNOFF PASS, 29 checks
     - +44.2 ps
     - 0
     - +4.7 ps
     -
     - 0
     - 1,967 um2
     - :doc:`release_1_1`
   * - lane-release-2
     - 8fe6682
     - ``ckpt_lane``
     - ``--release`` on release-1.1's lane: SIGNOFF PASS, 29 checks, mutants 29 of 30 and 18 of 20
     - +44.2 ps
     - 0
     - +4.7 ps
     -
     - 0
     - 1,967 um2
     - :doc:`release_1_1`
   * - top-build-7
     - 8fe6682
     - ``shiso_ckpt``
     - Synthesis to GDS in release-1.1: 736 hold buffers at the clock tree, global route -101.7 ps, 0 markers, ECO +16.1 ps judged
     - +12.1 ps
     - 0
     - +4.3 ps
     - 0
     - 0
     - 2,046 um2
     - :doc:`release_1_1`
   * - top-signoff-5
     - 8fe6682
     - ``shiso_ckpt``
     - Sign-off in release-1.1's first make: SIGNOFF FAIL, 29 passed, failed: ``record`` (wire length +3.6%), open: LVS wells (``tool:``)
     - +12.1 ps
     - 0
     - +3.1 ps
     -
     - 0
     - 2,046 um2
     - :doc:`release_1_1`
   * - top-record-1
     - 8fe6682
     - ``shiso_ckpt``
     - ``--record`` on top-build-7: SIGNOFF OPEN, 29 passed, open: LVS wells; the figures of ``runs/signoff.csv`` at cb502eb
     - +12.1 ps
     - 0
     - +3.1 ps
     -
     - 0
     - 2,046 um2
     - :doc:`release_1_1`
   * - handoff-5
     - 8fe6682
     - both
     - Hand-off views of release-1.1 (29 files), read back: 25 passed, 6 open under ``views:top_ports``
     -
     -
     -
     -
     -
     -
     - :doc:`release_1_1`
   * - views-3
     - 8fe6682
     - ``shiso_ckpt``
     - The top's view of release-1.1 against flat timing at the ports: at most +5.4 ps of hold (east, SS) and +4.6 ps of setup (west, SS), bar of +2 ps open
     -
     -
     -
     -
     -
     -
     - :doc:`handoff`
   * - lane-signoff-9
     - cb502eb (q)
     - ``ckpt_lane``
     - Sign-off in release-1.1's second make: SIGNOFF PASS, 29 checks
     - +44.2 ps
     - 0
     - +4.7 ps
     -
     - 0
     - 1,967 um2
     - :doc:`release_1_1`
   * - top-signoff-6
     - cb502eb (q)
     - ``shiso_ckpt``
     - Sign-off in release-1.1's second make: SIGNOFF OPEN, 30 passed, open: LVS wells (``tool:``)
     - +12.1 ps
     - 0
     - +3.1 ps
     -
     - 0
     - 2,046 um2
     - :doc:`release_1_1`
   * - flat-7
     - cb502eb (q)
     - both
     - Flat timing in release-1.1: 56 passed, 38 open (the lane view's error bar, ``views:lane_pins``), 0 failed; largest view error +9.6 ps of setup (west inputs, SS) and +9.3 ps of hold (east outputs, SS)
     - +12.2 ps
     - 0
     - +4.7 ps
     -
     -
     -
     - :doc:`flat_timing_view_error`
   * - checks-6
     - cb502eb (q)
     - both
     - Own checks in release-1.1 on the final netlists: scan shift 9 of 9 and 37 of 37, physical figures 6 of 6 and 14 of 14 (top hold buffers 3.73%), four-state reset 34 of 34, BIST clean and with a stuck bit
     -
     -
     -
     -
     -
     -
     - :doc:`release_1_1`
   * - top-release-2
     - cb502eb (q)
     - ``shiso_ckpt``
     - ``--release`` on release-1.1's top: SIGNOFF FAIL, 30 passed, failed: LVS wells; mutants 29 of 30 and 19 of 20
     - +12.1 ps
     - 0
     - +3.1 ps
     -
     - 0
     - 2,046 um2
     - :doc:`release_1_1`
   * - view-trial-3
     - e4ff4a1 (r)
     - both
     - Lane views with the clock pin at its effective load (``scripts/trials/view_clock_load.tcl``): the lane clock moves about 5.6 ps earlier at SS and over-corrects, func at SS and FF: lane pins at most +6.5 ps (was +9.6 ps in flat-7), top ports at most +4.0 ps (was +5.4 ps in views-3)
     -
     -
     -
     -
     -
     -
     - :doc:`flat_timing_view_error`
   * - top-wells-6
     - cb502eb (q)
     - ``shiso_ckpt``
     - ``--only lvs`` on top-build-7 with signoff 1.6d, tried again on 2026-12-21: the same 1,884 n-wells
     -
     -
     -
     -
     -
     -
     - :doc:`release_1_1`
   * - view-trial-4
     - e40bc41 (s)
     - both
     - Flat timing with the port budgets counted from the view session's reference registers, release-1.1's lane views, func at SS and FF: lane pins at most +7.0 ps (scan outputs, hold, SS; west inputs +4.3 ps, east outputs +4.9 ps, were +9.6 and +8.8 ps in flat-7), +2.7 ps at FF
     -
     -
     -
     -
     -
     -
     - :doc:`flat_timing_view_error`
   * - view-trial-5
     - 212d144 (s)
     - both
     - As view-trial-4 with the lane views' clock pin at the tap buffer's effective load (7.43 fF at SS, 5.82 fF at FF, for 12.09 and 12.32): lane pins at most +3.4 ps at SS and +2.9 ps at FF, bar of +2 ps missed at 7 group figures
     -
     -
     -
     -
     -
     -
     - :doc:`flat_timing_view_error`
   * - lane-build-4
     - 212d144
     - ``ckpt_lane``
     - Synthesis to GDS in release-1.1's build of record: ``final.odb`` equal to release 1.0's to the byte
     - +44.2 ps
     - 0
     - +4.7 ps
     - 0
     - 0
     - 1,967 um2
     - :doc:`release_1_1`
   * - lane-signoff-10
     - 212d144
     - ``ckpt_lane``
     - Sign-off in the build of record: SIGNOFF PASS, 29 checks
     - +44.2 ps
     - 0
     - +4.7 ps
     - 
     - 0
     - 1,967 um2
     - :doc:`release_1_1`
   * - lane-release-3
     - 212d144
     - ``ckpt_lane``
     - ``--release`` on the build of record's lane: SIGNOFF PASS, 29 checks, mutants 29 of 30 and 18 of 20
     - +44.2 ps
     - 0
     - +4.7 ps
     - 
     - 0
     - 1,967 um2
     - :doc:`release_1_1`
   * - top-build-8
     - 212d144
     - ``shiso_ckpt``
     - Synthesis to GDS in the build of record, lane views with the clock pin at its effective load: 597 hold buffers at the clock tree, global route -83.9 ps, 0 markers, ECO +16.2 ps and +6.2 ps after routing
     - +16.2 ps
     - 0
     - +4.9 ps
     - 0
     - 0
     - 2,066 um2
     - :doc:`release_1_1`
   * - top-signoff-7
     - 212d144
     - ``shiso_ckpt``
     - Sign-off in the build of record: SIGNOFF OPEN, 30 passed (``record`` 17 of 17), open: LVS wells (``tool:``)
     - +16.2 ps
     - 0
     - +4.9 ps
     - 
     - 0
     - 2,066 um2
     - :doc:`release_1_1`
   * - flat-8
     - 212d144
     - both
     - Flat timing in the build of record: 64 passed, 29 open (``views:lane_pins``), 0 failed; largest view error +3.1 ps of hold (scan outputs, SS) and +2.3 ps of setup (north outputs, FF)
     - +16.2 ps
     - 0
     - +2.5 ps
     - 
     - 
     - 
     - :doc:`flat_timing_view_error`
   * - flat-9
     - 212d144
     - both
     - Flat timing at TT in the build of record: 32 passed, 8 open (``views:lane_pins``), 0 failed; largest view error +2.2 ps of setup (north outputs) and +2.1 ps of hold (north inputs)
     - +206.6 ps (TT)
     - 0
     - +9.9 ps (TT)
     - 
     - 
     - 
     - :doc:`flat_timing_tt`
   * - checks-7
     - 212d144
     - both
     - Own checks in the build of record on the final netlists: scan shift 9 of 9 and 37 of 37, physical figures 6 of 6 and 14 of 14 (top hold buffers 4.62%, SLVT 2.71%), four-state reset 34 of 34, BIST clean and with a stuck bit
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_1`
   * - trial-eco-1
     - e0ad991 (t)
     - ``shiso_ckpt``
     - ECO stage on release 1.1's build of record at 4 threads, an earlier patch: 485 cells, 810 nets; detailed routing to its third iteration (273 markers), then stopped by hand for the release's runs
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - trial-eco-2
     - 246a099
     - ``shiso_ckpt``
     - The patch placed, legalized and filled on release 1.1's build of record, not routed: ``equiv`` 6 of 6, ``frozen`` 7 of 7, ``cells_added`` 489 (goal 150)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - lane-signoff-11
     - 74f3a83
     - ``ckpt_lane``
     - Sign-off in release 1.2's build: SIGNOFF PASS, 29 checks, ``record`` 16 of 16
     - +44.2 ps
     - 0
     - +4.7 ps
     - 
     - 0
     - 1,967 um2
     - :doc:`release_1_2`
   * - lane-release-4
     - 74f3a83
     - ``ckpt_lane``
     - ``--release``: SIGNOFF PASS, 29 checks, mutants 29 of 30 and 18 of 20
     - +44.2 ps
     - 0
     - +4.7 ps
     - 
     - 0
     - 1,967 um2
     - :doc:`release_1_2`
   * - top-signoff-8
     - 74f3a83
     - ``shiso_ckpt``
     - Release 1.1's top rebuilt in release 1.2's build: SIGNOFF OPEN, 30 passed (``record`` 17 of 17), open: LVS wells (``tool:``)
     - +16.2 ps
     - 0
     - +4.9 ps
     - 
     - 0
     - 2,066 um2
     - :doc:`release_1_2`
   * - flat-10
     - 74f3a83
     - both
     - Flat timing of the rebuilt top at SS, TT and FF: 96 passed, 37 open (``views:lane_pins``), 0 failed
     - +16.2 ps
     - 0
     - +2.5 ps
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - checks-8
     - 74f3a83
     - both
     - Own checks of the rebuilt top: scan shift 9 of 9 and 37 of 37, physical 6 of 6 and 14 of 14, reset 34 of 34, BIST 8 of 8 (IDCODE 0x15C4B001) and 9 of 9 with a stuck bit
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - eco-1
     - 74f3a83
     - ``shiso_ckpt``
     - Release 1.2's ECO in the release's make: 490 cells, 819 nets; stopped in detailed routing's third iteration by DRT-1231 at ``record_count[90]/D``
     - +16.2 ps (u)
     - 0
     - +6.2 ps (u)
     - 
     - 2,285 (v)
     - 
     - :doc:`release_1_2`
   * - eco-2
     - 3acf24e
     - ``shiso_ckpt``
     - ECO with the new cells padded: stopped at the same pin and iteration
     - +16.2 ps (u)
     - 0
     - +6.2 ps (u)
     - 
     - 231 (v)
     - 
     - :doc:`release_1_2`
   * - eco-3
     - 95de87a
     - ``shiso_ckpt``
     - ECO with the data and scan inputs of cells on rerouted nets routed again: 2,228 nets; 3,945 markers after the first iteration and 253 after the second, stopped in the third by DRT-1231 at ``u_cycle_table.g_ring[1].occupancy[8]/SE`` (14 threads)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - eco-4
     - 2ea3e6e (x)
     - ``shiso_ckpt``
     - Detailed routing alone from eco-3's placed database with every signal net of the 1,486 old cells on changed nets rerouted (3,111 nets): 4,801, 395, 232, 9 and 0 markers, no net unrouted, 84.8 min at 7 threads on a shared machine
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`release_1_2`
   * - trial-signoff-eco-1
     - 2ea3e6e (x)
     - ``shiso_ckpt``
     - Sign-off of eco-4's database after finish (RVT gates): 28 passed, ``frozen`` 7 of 7 and ``equiv`` 6 of 6 among them; failed: slack (ring 2 ``occupancy[2]`` to ``status_sticky[8]``), electrical (slew 0.3476 ns on ``_00672_``), record (no row); open: LVS wells, goals (490 cells, 2,928 nets)
     - -112.4 ps
     - 
     - 
     - 
     - 0
     - 
     - :doc:`release_1_2`
   * - eco-lvt-1
     - 7b7a52f (x)
     - ``shiso_ckpt``
     - eco-4's wires with the patch's gates in LVT, on its extracted parasitics: setup 2.9 ps short of the +14.2 ps bar
     - +11.3 ps
     - 
     - +4.8 ps
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - eco-fix-1
     - d66a560 (x)
     - ``shiso_ckpt``
     - The last round on eco-lvt-1's database: one net buffered (``_00672_``, 348.7 ps of slew), 28 markers after the router's first iteration; ended with the session's runs, not finished
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - top-signoff-9
     - 3eb3c1e, d66a560 (w)
     - ``shiso_ckpt``
     - Release build 2, release 1.1's top rebuilt from an empty folder: SIGNOFF OPEN, 30 passed, open: LVS wells (``tool:``); the build's files were lost with its machine before the ECO stage ended
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - lane-signoff-12
     - 3ef353f
     - ``ckpt_lane``
     - Release build 3 from an empty folder: SIGNOFF PASS, 28 passed (``record`` 16 of 16; ``lock`` not applicable, the clone not beside the locked limits), ``final.odb`` release 1.1's to the byte
     - 
     - 0
     - 
     - 
     - 0
     - 1,967 um2
     - :doc:`release_1_2`
   * - lane-release-5
     - 3ef353f
     - ``ckpt_lane``
     - ``--release`` in release build 3: SIGNOFF PASS, 28 passed, mutants 29 of 30 and 18 of 20
     - +44.2 ps
     - 0
     - +4.7 ps
     - 
     - 0
     - 1,967 um2
     - :doc:`release_1_2`
   * - handoff-6
     - 212d144
     - both
     - Hand-off views of the build of record (29 files), read back: 26 passed, 5 open under ``views:top_ports``
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_1`
   * - views-4
     - 212d144
     - ``shiso_ckpt``
     - The top's view of the build of record against flat timing at the ports: at most +2.4 ps of setup (east, SS) and +2.7 ps of setup (east, FF), bar of +2 ps open at 5 group figures
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`handoff`
   * - top-release-3
     - 212d144
     - ``shiso_ckpt``
     - ``--release`` on the build of record's top: SIGNOFF FAIL, 30 passed, failed: LVS wells; mutants 29 of 30 and 19 of 20
     - +16.2 ps
     - 0
     - +4.9 ps
     - 
     - 0
     - 2,066 um2
     - :doc:`release_1_1`
   * - lane-signoff-13
     - 44cabac
     - ``ckpt_lane``
     - Release build 4 from an empty folder: SIGNOFF PASS, 28 passed (``record`` 16 of 16; ``lock`` not applicable in the make, 2 of 2 passed when run alone beside the locked limits), ``final.odb`` release 1.1's to the byte
     - +44.2 ps
     - 0
     - +4.7 ps
     - 
     - 0
     - 1,967 um2
     - :doc:`release_1_2`
   * - lane-release-6
     - 44cabac
     - ``ckpt_lane``
     - ``--release`` in release build 4: SIGNOFF PASS, 28 passed, mutants 29 of 30 and 18 of 20
     - +44.2 ps
     - 0
     - +4.7 ps
     - 
     - 0
     - 1,967 um2
     - :doc:`release_1_2`
   * - top-signoff-10
     - 44cabac
     - ``shiso_ckpt``
     - Release build 4, release 1.1's top rebuilt from an empty folder: SIGNOFF OPEN, 30 passed (``lock`` 2 of 2, ``record`` 17 of 17), open: LVS wells (``tool:``, 1,884, signoff 1.6d); 278.20 mW, drop 1.473%
     - +16.2 ps
     - 0
     - +4.9 ps
     - 
     - 0
     - 2,066 um2
     - :doc:`release_1_2`
   * - flat-11
     - 44cabac
     - both
     - Release build 4, release 1.1's rebuilt top: 96 passed, 37 open under ``views:lane_pins``, 0 failed; skew 56.5 ps (SS)
     - +16.2 ps
     - 0
     - +2.5 ps
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - checks-9
     - 44cabac
     - both
     - Release build 4, release 1.1's rebuilt top: scan shift 9 of 9 and 37 of 37, physical 6 of 6 and 14 of 14, reset 34 of 34, BIST 8 of 8 (IDCODE 0x15C4B001) and 9 of 9 with a stuck bit
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - eco-5
     - 44cabac
     - ``shiso_ckpt``
     - Release build 4, release 1.2's ECO stage on release 1.1's rebuilt top: 490 cells added, 819 changed nets, 3,111 nets routed clean in 42.5 min; the last round buffered ``_00672_`` (348.7 ps of slew) and routed it clean; 75.2 min in all at 12 threads
     - +11.3 ps
     - 0
     - +4.8 ps
     - 
     - 0
     - 
     - :doc:`release_1_2`
   * - eco-signoff-1
     - 44cabac
     - ``shiso_ckpt``
     - Release build 4, the changed top: SIGNOFF OPEN, 30 passed (``frozen`` 7 of 7, ``equiv`` 6 of 6, ``faults`` 4 of 4, ``gatesim`` 24 of 24, ``lock`` 1 of 1), open: LVS wells (``tool:``), goals (491 cells added, 2,929 nets rerouted; 0 moved, 0 removed); ``record`` wrote the first rows; 278.22 mW, drop 1.473%
     - +11.3 ps
     - 0
     - +5.2 ps
     - 
     - 0
     - 2,125 um2
     - :doc:`release_1_2`
   * - flat-12
     - 44cabac
     - both
     - Release build 4, release 1.2's top: 96 passed, 37 open under ``views:lane_pins``, 0 failed; hold +10.1 ps at TT, skew 56.5 ps (SS) and 36.9 ps (FF)
     - +11.3 ps
     - 0
     - +2.9 ps
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - checks-eco-1
     - 44cabac
     - both
     - Release build 4, release 1.2's top on its final netlist: scan shift 37 of 37, reset 34 of 34, BIST 8 of 8 (IDCODE 0x25C4B001) and 9 of 9 with a stuck bit
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - physical-eco-1
     - 44cabac
     - ``shiso_ckpt``
     - By hand, the command of ``make check-physical-top`` on release 1.2's ``final.odb``: 14 of 14 passed, SLVT 2.63%, hold buffers 4.49%, ``core_clk`` skew 25.7 ps (SS)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - eco-release-1
     - 44cabac
     - ``shiso_ckpt``
     - ``--release`` on release 1.2's top: SIGNOFF FAIL, 31 passed (``record`` 17 of 17, mutants 29 of 30 and 19 of 20), failed: LVS wells, goals
     - +11.3 ps
     - 0
     - +5.2 ps
     - 
     - 0
     - 2,125 um2
     - :doc:`release_1_2`
   * - patch-gates-1
     - 91a60ad
     - ``shiso_ckpt``
     - ``patch_gates.py`` on release build 4's start netlist: 230 nets found by function, 122 cells in the gate list, the eight patched next states equal to the change in simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - patch-gates-selftest-1
     - 91a60ad
     - ``shiso_ckpt``
     - ``patch_gates_selftest.py``: three gate lists with one wrong master each, all refused (``status_sticky[8]``, ``ring_overwrite``, IDCODE bit 29); again at 39a4b95 with the swap of ``status_keep`` to OAI21, all refused
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - eco-trial-1
     - 91a60ad
     - ``shiso_ckpt``
     - ``eco.tcl`` on release build 4's start up to global routing: 123 cells, 343 changed nets
     - +16.2 ps (unrouted new nets)
     - 0
     - +6.2 ps
     - 0
     - 
     - 
     - :doc:`release_1_2`
   * - eco-held-1
     - 91a60ad
     - ``shiso_ckpt``
     - Held routing of release build 4's 3,111 nets with 16,402 nets held: 10 M2 shorts against held nets after the eighth iteration; stopped after 18 min; no DRT-1231
     - 
     - 
     - 
     - 
     - 10
     - 
     - :doc:`release_1_2`
   * - eco-held-2
     - 91a60ad
     - ``shiso_ckpt``
     - Held routing of eco-trial-1's 343 nets: 11 markers against held nets from the ninth iteration on; stopped
     - 
     - 
     - 
     - 
     - 11
     - 
     - :doc:`release_1_2`
   * - eco-held-3
     - 34faa73
     - ``shiso_ckpt``
     - Held nets released and routed in the same session: the second ``detailed_route`` stopped on DRT-0218
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - eco-held-4
     - eb4fe37
     - ``shiso_ckpt``
     - One session a round, one iteration a round: 59 held nets released after round 0, round 1 routed with no DRT-0218; stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - eco-held-5
     - eb4fe37
     - ``shiso_ckpt``
     - Held routing at the stage's settings, 6 threads beside release build 5: rounds of 27.0, 16.7 and 12.0 min, 11 and then 1 held net released, 355 nets routed with no marker, 18,803 other nets unchanged
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`release_1_2`
   * - eco-timing-1
     - eb4fe37
     - ``shiso_ckpt``
     - ``route.tcl`` on eco-held-5: setup missed on the compare through the ``UPDATE`` decode into bank 5's saturation net and on ``core_reset_n`` to lane 3's reset pin (-10.6 ps), both fixed at 39a4b95
     - -34.0 ps
     - -44.6 ps
     - +5.1 ps
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - lane-signoff-14
     - 91a60ad
     - ``ckpt_lane``
     - Release build 5: SIGNOFF PASS, 29 passed (``lock`` 2 of 2, ``record`` 16 of 16), ``final.odb`` release 1.1's to the byte
     - +44.2 ps
     - 0
     - +4.7 ps
     - 
     - 0
     - 
     - :doc:`release_1_2`
   * - lane-release-7
     - 91a60ad
     - ``ckpt_lane``
     - Release build 5, ``--release``: SIGNOFF PASS, mutants 29 of 30 and 18 of 20
     - +44.2 ps
     - 0
     - +4.7 ps
     - 
     - 0
     - 
     - :doc:`release_1_2`
   * - top-signoff-11
     - 91a60ad
     - ``shiso_ckpt``
     - Release build 5, release 1.1's rebuilt top: SIGNOFF OPEN, 30 passed (``record`` 17 of 17), open: LVS wells (``tool:``, signoff 1.6d)
     - +16.2 ps
     - 0
     - +4.9 ps
     - 
     - 0
     - 2,066 um2
     - :doc:`release_1_2`
   * - eco-6
     - 39a4b95
     - ``shiso_ckpt``
     - Release build 5, the reworked ECO stage (``make eco-top``, 3,090 s): 133 cells added, 386 changed nets, held routing in two rounds (21 held nets released after the first), 407 nets routed with no marker, 18,761 other nets unchanged; the stage's own extraction; compare +28.1 ps
     - +4.2 ps
     - 0
     - +5.4 ps
     - 
     - 0
     - 
   * - patch-gates-selftest-2
     - 39a4b95
     - ``shiso_ckpt``
     - The command of ``make patch_gates-selftest`` on release build 5's start netlist: all three wrong gate lists refused
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - lane-signoff-15
     - 39a4b95
     - ``ckpt_lane``
     - Release build 5, the lane's sign-off again by hand after a second ``make`` emptied its folder: SIGNOFF PASS, 29 passed (``lock`` 2 of 2, ``record`` 16 of 16)
     - +44.2 ps
     - 0
     - +4.7 ps
     - 
     - 0
     - 
     - :doc:`release_1_2`
   * - eco-signoff-2
     - 39a4b95
     - ``shiso_ckpt``
     - Release build 5, the reworked ECO's top: ``frozen`` 7 of 7, slack 96 of 96, gate simulation 24 of 24; failed ``equiv`` and ``rtl`` (``status_sticky[8]``: sums of 512 and more), ``routing`` and ``drc`` (106 corner-spacing violations and 10 shorts, routed nets against held ones), ``lvs`` (the shorts, and the wells ``tool:`` row) and goals (``nets_rerouted`` 407 of 400; ``cells_added`` 133 met); ``record`` 17 of 17, ``faults`` 4 of 4
     - +4.3 ps
     - 0
     - +5.4 ps
     - 
     - 116
     - 2,083 um2
     - :doc:`release_1_2`
   * - patch-gates-2
     - 3b11ea8
     - ``shiso_ckpt``
     - ``patch_gates.py`` checked against the RTL's 10-bit compare: the list of eco-6 refused (``ring_overwrite``); the majority form, 142 cells, equal in simulation; the self-test refuses all three wrong lists
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - eco-7
     - 3b11ea8
     - ``shiso_ckpt``
     - Release build 5's clone, the corrected gate list through the stage (``ECO_BUILD=build/shiso_ckpt_eco2``, 69.2 min): 143 cells added, 411 changed nets, 437 nets routed in two rounds with no marker; the stage's extraction; setup missed on the compare (``record_count[0]`` to ``status_sticky[8]``)
     - -12.7 ps
     - -12.7 ps
     - +5.3 ps
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - eco-signoff-3
     - 3b11ea8
     - ``shiso_ckpt``
     - ``--only equiv,frozen,goals`` on eco-7: ``equiv`` 6 of 6, ``frozen`` 7 of 7; goals: 143 cells added, 0 moved, removed, resized, 438 nets rerouted against 400
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - handoff-7
     - 44cabac
     - both
     - Release build 4, ``make handoff`` of release 1.1's lane and top: 29 views with a manifest, 8 min 45 s; not read back
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - handoff-eco-1
     - 44cabac
     - both
     - Release build 4, ``make handoff-eco`` of release 1.2: 29 views, LEF equal to handoff-7's; read-back 26 passed, 5 open under ``views:top_ports``, 0 failed
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`

Notes on the commit column:

(a) The flow of 6b8de95 with the earlier scan output budget of 570 ps
outside shift, which that commit replaced.

(b) The lane netlist came from the database of lane-gate. The top netlist
came from a placement made with the top flow before it was committed in
e92feba.

(c) The top flow before the placement settings of e92feba: global placement
ran to the stock 10% overflow with no channel blockages.

(d) The placement settings of e92feba, timed with a private copy of
``func.sdc`` that held a false path from ``trst_n`` and ``hresetn`` into
``core_clk``. These figures are not those of the committed constraints.

(e) The flow of e92feba with the top constraints of 6b8de95, in which the
reset ports met ``core_clk`` only under the clock-to-clock bound of one core
period.

(f) e92feba with the change to ``flow/shiso_ckpt/scan.tcl`` that picks the
top flops nearest each lane chain end, committed later in df5726a.

(g) The top's clock tree, global route and route stages as committed in
6ae6802, run before that commit added the M6 blockages along the lanes' side
edges and the second routing of the nets left with markers.

(h) The lane's layout of 44d043c. The block bench changed while the run
read it (ad74769), so lane-signoff-5 repeats the run on the committed bench.

(i) The layout of top-build-1 with the sign-off configuration of 28ab2bf
and the constraints of b817e01.

(j) The layout of top-build-2 with a first shift constraint that dropped the
handshake's exceptions in shift altogether; 53f9042 replaced it.

(k) The trial settings were applied with the scripts committed in fa33a4b,
and the instance power came from top-signoff-2.

(l) The configuration copies and the stripped GDS copies lay under the build
folder; the stripping script was committed in fa33a4b.

(m) The same netlists, parasitics and views as flat-2, with the check of
2f1254e.

(n) Floorplan to global route from the stages of 67b3f0d at 8 threads, the
route stage of 002bf19 and the ECO of 3b3e8d5 at 14 threads.

(o) The bench, macro models and design files of that commit, on the
databases that release-1 built at f1f0ca2. None of the files that changed in
between is an input of a flow stage.

(p) The scripts of that commit on the databases, netlists and sign-off
parasitics that release-1 built at f1f0ca2.

(q) The databases that release-1.1's first ``make signoff`` built at
8fe6682. cb502eb changes only the top's rows of ``runs/signoff.csv``, which
no flow stage reads, so the second ``make signoff`` rebuilt nothing.

(r) The trial script of that commit, run on the lane database and view
SPEF of release-1.1, with flat timing and the read-back's ``views`` part
of cb502eb on release-1.1's sign-off netlists and parasitics.

(s) The scripts of that commit on the lane database, view SPEF, sign-off
netlists and sign-off parasitics of release-1.1's build at cb502eb; the
views of view-trial-5 were written by that commit's view script (its clock
pin step alone, on copies of release-1.1's views).

(t) Uncommitted scripts on top of e0ad991, before 71d8106, run from a
scratch folder on the build of record's databases.

(u) Before routing, on release 1.1's extracted parasitics with the new nets
unrouted, after the stage's repair.

(v) Router markers after the first iteration; the run stopped later.

(w) The make began at 3eb3c1e and the checkout moved to d66a560 during
release 1.1's top ECO stage; the commits between change only the release
1.2 ECO's scripts, the make rules and the records, none of them an input of
release 1.1's stages.

(x) Run by hand with the scripts of that commit or, for eco-4 and
trial-signoff-eco-1, with the net selection and routing session that
commit made, before it was committed. Their logs and databases were lost
with the build machine; the figures were written down as each run ended.

The overflow column gives the global placement overflow at which the run
stopped. The utilization of the top counts the lanes and the cycle-table
macros with the standard cells over the core area. Cell counts exclude tap
cells.

Top runs 1 to 3 read lane views written from the placed lane. Top runs 4 to 6
read lane views written from the routed lane before its flow was committed
in 50ac6ea, and the top's back-end runs read views of lane-route. The lane
views carry the lane's propagated clock. The top's placement runs are timed
with ideal clocks, and its back-end runs with its own clock tree.

Both levels were rebuilt from an empty build folder by ``make signoff`` in
release-1 and twice in release-1.1, whose build of record is at 212d144.
The lane is signed off (lane-signoff-10, lane-release-3). The top passes
every check but the lanes' n-wells, which its run counts without the lanes'
taps (top-signoff-7, top-release-3). In
the top's ``signoff`` rows up to top-signoff-2 the setup column gives the
run's worst setup item, the shift output to ``scan_out[35]``, and the hold
column its worst removal. The DRC column gives router markers for build runs and the
``signoff`` deck's verdict for sign-off runs.

Layout pictures
---------------

.. image:: shiso_ckpt_eco.png
   :width: 40%

``shiso_ckpt_eco.png`` was drawn from ``final.odb`` of eco-5 (release 1.2's
build of record, 44cabac) by ``make eco-image``
(``flow/shiso_ckpt_eco/image.tcl``) at 900 pixels wide: cells only, the
ECO's cells highlighted in the north strip beside the cycle-table macros.

.. image:: shiso_ckpt_final.png
   :width: 40%

``shiso_ckpt_final.png`` was drawn from ``final.odb`` of top-build-8
(release-1.1's build of record) by ``flow/shiso_ckpt/image.tcl``, the script of ``make
top-final-image``, at 900 pixels wide, signal wires without the supply mesh.

.. image:: ckpt_lane_final.png
   :width: 100%

``ckpt_lane_final.png`` was drawn from ``final.odb`` of lane-build-1 by
``make lane-image`` at 1,600 pixels wide.

.. image:: ckpt_lane_place.png
   :width: 100%

``ckpt_lane_place.png`` was drawn by lane-place-2 (``make lane-image``) and
scaled to 800 pixels wide.

.. image:: shiso_ckpt_place.png
   :width: 40%

``shiso_ckpt_place.png`` was drawn from the database of top-place-6 with the
display settings of ``flow/shiso_ckpt/image.tcl`` at 450 pixels wide. The M9
supply mesh is drawn over the lanes.

.. toctree::
   :hidden:

   lane_words
   lane_scan_output_budget
   lane_gate_supplies
   testbench_mutants
   protocol_models
   checks_placed_netlists
   top_place_wire_length
   top_place_reset_ports
   top_place_scan_ends
   ckpt_lane_signoff
   top_back_end
   top_signoff
   top_power_grid
   handoff
   flat_timing_view_error
   top_shift_clocking
   top_build_5
   release_1
   release_1_1
   flat_timing_tt
   release_1_2
