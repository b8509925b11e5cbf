# Shiso-CKPT

Shiso-CKPT is the reversible-state checkpoint block of the emulator chip. It keeps an undo log of the state writes of one emulation processor cluster and plays it back, newest first, on request. It is built in ASAP7 at a 1.0625 GHz core clock as the top level `shiso_ckpt` with four placements of one hardened partition, `ckpt_lane`, and 50 SRAM macros. The chip carries 32 of them.

![Routed top level: the cycle-table macros in the north strip above the four lanes](runs/shiso_ckpt_final.png)

The picture is the routed top level of the clean rebuild (top-build-6 of release-1, f1f0ca2), signal wires only. [runs/ckpt_lane_final.png](runs/ckpt_lane_final.png) shows the routed lane.

**Release 1.0 is not signed off at the top level.** One `make signoff` from an empty build folder (release-1, f1f0ca2, 3 h 6 min) rebuilt both levels and ended with exit 0. The lane partition `ckpt_lane` reads SIGNOFF PASS (lane-signoff-7), and so does its release run (lane-release-1, c12deab). The top level `shiso_ckpt` reads SIGNOFF OPEN (top-signoff-4): 30 checks passed, and one item is open, the 1,884 n-wells that lie inside the lanes and that the top's run counts without the lanes' taps (a `tool:` row in `signoff/pending`). Its release run (top-release-1, 3e73e00), where no pending row applies, fails on that item alone. Flat timing across both levels (flat-5) and the project's own checks on the final netlists (checks-4) pass. RTL freeze is declared at aaaf340.

## Targets and results

Runs are listed in [runs/index.rst](runs/index.rst); the clean rebuild and the release runs are in [runs/release_1.rst](runs/release_1.rst), the top's closure in [runs/top_build_5.rst](runs/top_build_5.rst) and the supply grid in [runs/top_power_grid.rst](runs/top_power_grid.rst). The rebuild repeated the figures of lane-signoff-6, top-signoff-3 and flat-4 exactly, so each figure below names the rebuild's run. Timing through the SRAM macros rests on their typical-only views, and power and IR drop on the specification's SRAM power figures, so these figures are estimates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0625 GHz, WNS at least 0 | lane +44.2 ps; top +19.1 ps in every mode; flat across both levels +19.1 ps | f1f0ca2 lane-signoff-7, top-signoff-4, flat-5 |
| Hold at SS and FF, 8 ps uncertainty | WNS at least 0 | lane +4.7 ps at FF; top +9.6 ps (capture, FF), removal met; flat +4.7 ps at FF | lane-signoff-7; top-signoff-4; flat-5 |
| Port budgets | west 375 ps, east 470 ps, AHB-Lite 1.25 ns, TAP 10 ns, scan 4 ns | met at both levels in every mode | lane-signoff-7; top-signoff-4 |
| Skew within a domain | at most 100 ps | lane `core_clk` 28.0 ps (SS), 21.6 ps (FF); top `core_clk` 27.8 ps and 24.0 ps; across both levels 56.1 ps (SS) and 28.8 ps (FF) over 11,708 registers and latches | checks-4; flat-5 |
| Lane utilization | 53% | 53.2% at placement | 6b8de95 lane-place-2 |
| Top channels | at most 12 um | 6.05 um beside the lanes, 7.80 to 7.85 um between them | df5726a top-place-6 |
| Outline | lane at most 13,900 um2, top at most 75,000 um2 | 13,746 um2 and 74,937 um2 | lane-signoff-7; top-signoff-4 |
| SLVT share | at most 25% of cells | lane 0 of 13,474 cells; top 448 of 15,431 (2.90%) | checks-4 |
| Hold buffer area | under 8% of cell area | lane 87.41 of 1,966.46 um2 (4.44%); top 48.19 of 2,008.70 um2 (2.40%) | checks-4 |
| Static IR drop | 3% at 1.25 times the workload power, 1.8% top and 0.6% lane at workload power | lane VDD 0.415%, VSS 0.315% at 66.1 mW; top VDD 1.47% (10.3 mV), VSS 1.46% at 278.1 mW | lane-signoff-7; top-signoff-4 |
| Mutants caught, design bench alone (release bar) | 26 of 30, and 14 of 20 in control logic | lane 29 of 30 and 18 of 20, top 29 of 30 and 17 of 20 | lane-release-1; top-release-1 |
| Write throughput | 16 writes per clock | 16.00 (`FIGURE write_rate`) | bench-1, lane-signoff-7, top-signoff-4 |
| Restore throughput | 16 restores per clock | 16.00 (`FIGURE restore_rate`) | bench-1, lane-signoff-7, top-signoff-4 |
| Scan chain balance | longest within 2% of the mean | lane 323 to 324 (0.19%), top 325 to 327 (0.46%), on the final netlists | checks-4 |
| Size | about 93,000 cells and 50 SRAMs as placed | about 69,300 cells (4 x 13,475 routed lanes and 15,431 routed top cells) and 50 SRAMs | lane-build-2; top-build-6 |
| March BIST | passes on the final netlists | passes through the TAP on both final netlists, and a stuck read bit sets its flag alone | checks-4 |
| Scan shift | passes on the final netlists | the lane's 8 chains and the top's 36 chains pass on the final netlists | checks-4 |
| DRC and LVS | no class of error beyond a stock block's | lane 0 markers in the judged rules, LVS pass; top 0 markers in the judged rules on 156 of the die's 780 windows (242,633 in 20 rules that stock blocks also break), LVS open on 1,884 n-wells with no tap, which lie in the lanes (`tool:` row; the top's own wells pass, top-wells-4; signoff 1.6d unchanged, top-wells-5) | lane-signoff-7; top-signoff-4 |

The skew, SLVT, hold buffer and scan figures are those of the project's own checks on the final databases (`make checks`), which read placement parasitics. `runs/signoff.csv` holds the sign-off figures of both levels.

## Status

Signed off: the lane, in the clean rebuild (lane-signoff-7, 29 checks, among them gate simulation, coverage, mutants, DRC and LVS) and at release (lane-release-1, `--release`, 29 checks, with mutants counted by the block's testbench alone).

Not signed off: the top. In the clean rebuild it passed 30 checks of `signoff` (top-signoff-4), among them slack in every mode at SS, TT and FF, IR drop, DRC, crossings, equivalence, gate simulation, coverage, mutants, power, clocks, constraints and the lock. The closure work behind these figures is recorded in the run records:

- The supply grid was resized for the workload's 3.5 W/mm2 (M8 and M9 straps of 0.96 um at 2.92 um, M7 pairs at 5.4 um astride the lanes' centre line, V6 arrays of 21 cuts, M5 up to the lanes' edges). Static drop fell from 5.0% and 5.2% to 1.47% and 1.46%. An own estimate (`make check-ir-top`) reproduces the command's figure and judged four grid trials on the placed top first.
- `shift` times `core_clk` and `hclk` as one tester clock, with the handshake's bound and hold cut only on the functional `D` pins, and every top chain ends on a `core_clk` flop. The chain crossings hold by 232 ps and 4.8 ns at FF.
- The ECO stage repairs on the routed database and routes only the changed nets; its repair (+21.9 ps) and its result (+19.1 ps) agree. It removes 127 buffers that the scan stitching left without loads and keeps 17 ps of hold, which covers the lane view's measured hold error at FF.
- Two runs of the block's testbench give chosen macros a stuck read bit (`+macro_fault`), so that BIST miscompares and replay errors are checked. The block's testbench alone now catches 29 of the lane's 30 mutants, which a release counts ([runs/testbench_mutants.rst](runs/testbench_mutants.rst)).
- `make handoff` wrote the views of the rebuild, and their read-back passed (handoff-4).

Open:

- The 1,884 untapped n-wells in the top's run. They are the lanes' own (4 x 471), whose taps are inside `ckpt_lane`, which the top's run does not look into; the lane's own run passes wells, and the top's run on copies of the GDS without the lanes' cells passes wells (top-wells-3 and top-wells-4). signoff 1.6d reads the same (top-wells-5). The row stays open with a `tool:` reason, so the top reads SIGNOFF OPEN, and its release run fails on this item.
- The lane views are optimistic against flat timing by up to 8 ps of setup at SS and 27 ps of hold at the west pins ([runs/flat_timing_view_error.rst](runs/flat_timing_view_error.rst)). Flat timing passes on the margins that the ECO keeps, and a view change (clock slew and derates) is proposed there but not in the flow.
- The M5 strap ends next to lane pins are cut back in the route stage, not where the grid is built.
- The ECO's `route_changed_nets` repeats the marker loop of `route_clean` in `flow/shiso_ckpt/drt.tcl`.
- The lane bench's `test=workload` and `test=stress` repeat 14 lines that find the deepest reverse (`duplicates`).
- The block holds about 69,300 cells against the 93,000 estimate, with the state banks at 128 words, the largest accepted size.

RTL freeze: the RTL is frozen at aaaf340. The top's runs called for no RTL change. A later RTL change needs a reason from a report, a review or a failing test.

## Tools

- `signoff`, the machine's sign-off command, which judges both levels
- Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout (Python module), Python 3
- Rumur (Debian package `rumur`) and a C compiler for `make model`
- the ASAP7 kit of the installed flow (`$FLOW_HOME/platforms/asap7`)

## Build and test

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: runs `make ci` (function checks at both levels, both levels through placement with their gates and floorplan check, and the `--early` sign-off runs) |
| `make sim` | the eleven testbench programs on RTL with Verilator, two of them with stuck read bits in chosen macros |
| `make sim-lane` | the lane's own bench (`workload`, `stress`, `forward`, `pop`, `bist`, `clear`) on the lane partition |
| `make model` | the two Murphi models of the replay protocol (not in CI) |
| `make proofs` | the induction proof behind the top's false path from the lane chain ends |
| `make lane-place top-place` | the lane and the top through placement |
| `make lane-gds` | the lane through clock tree, routing, fill and GDS |
| `make top-cts top-global-route top-route top-eco top-gds` | the top's back-end stages, with the ECO stage that repairs the routed top on extracted parasitics and routes the changed nets again |
| `make checks` | scan shift, four-state reset, BIST on netlists and the physical figures |
| `make flat-timing` | timing across both levels from their netlists and parasitics, and the lane view's error at every lane pin |
| `make check-ir-top`, `make ir-trial` | the own static drop estimate of the top (fails over 1.8%), on the final database or on a grid trial of a placed one |
| `make handoff-readback` | the hand-off views read back: pins against the pin plan, the top's timing against its sign-off |
| `make -j2 signoff THREADS=12` | both levels rebuilt to GDS, the `signoff` runs of both, then the project's own checks on the final netlists and databases (3 h 6 min from an empty build folder on 15 cores, release-1) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into `build/handoff/` |
| `make checks-selftest`, `make model-selftest`, `make gate-selftest`, `make proofs-selftest`, `make flat-timing-selftest`, `make ir-selftest`, `make handoff-readback-selftest` | each own check run on a bad input, which it must fail |

CI (`bash .ci/run`) ran end to end in a fresh clone of 3e73e00 in 13 min 37 s with an empty HOME and passed; the commits after it change records and documents only. In a fresh clone the lock check reports not applicable, because the folder of locked limits is not beside the checkout. `make proofs` passes, and `make proofs-selftest` fails as it must. `make flat-timing` on the final netlists passes (flat-4), and `make flat-timing-selftest` fails its two bad inputs as it must (flat-3's session). Outputs go to `build/`, which each checkout makes for itself.

## Repository

| Path | Contents |
|---|---|
| `rtl/common`, `rtl/lane`, `rtl/top` | the RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers in `rtl/common` |
| `rtl/models` | behavioural models of the kit's SRAM macros with their LEF pins |
| `tb/` | the self-checking testbench of the block and the lane partition's own bench |
| `model/` | the reference model, the case generator and the Murphi models |
| `tests/cases/` | testbench programs and the bad inputs of the own checks |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | the Yosys and OpenROAD stages, shared and per level, and the scripts that write the hand-off views |
| `scripts/` | scan insertion, the own checks, the drop estimate, the hand-off manifest and the scan select proof |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models and integration notes |
| `runs/` | the table of runs, their records and the layout pictures |
