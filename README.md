# Shiso-CKPT

Shiso-CKPT is the reversible-state checkpoint block of the emulator chip. It keeps an undo log of the state writes of one emulation processor cluster and plays it back, newest first, on request. It is built in ASAP7 at a 1.0625 GHz core clock as the top level `shiso_ckpt` with four placements of one hardened partition, `ckpt_lane`, and 50 SRAM macros. The chip carries 32 of them.

![Routed top level: the cycle-table macros in the north strip above the four lanes](runs/shiso_ckpt_final.png)

The picture is the routed top level of top-build-5 (flow of 002bf19 and 3b3e8d5), signal wires only. [runs/ckpt_lane_final.png](runs/ckpt_lane_final.png) shows the routed lane.

**The lane partition `ckpt_lane` is signed off (SIGNOFF PASS, lane-signoff-6 at 64deb11). The top level `shiso_ckpt` is not signed off: its run top-signoff-3 (ccddd81) reads SIGNOFF OPEN, 29 checks passed and one item open, the 1,884 n-wells without a tap that lie inside the lanes (a `tool:` row in `signoff/pending`).** Flat timing across both levels (flat-4) and the project's own checks on the final netlists (checks-3) pass. RTL freeze is declared at aaaf340.

## Targets and results

Runs are listed in [runs/index.rst](runs/index.rst); the top's latest build and sign-off are in [runs/top_build_5.rst](runs/top_build_5.rst), the supply grid in [runs/top_power_grid.rst](runs/top_power_grid.rst). Timing through the SRAM macros rests on their typical-only views, and power and IR drop on the specification's SRAM power figures, so these figures are estimates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0625 GHz, WNS at least 0 | lane +44.2 ps; top +19.1 ps in every mode; flat across both levels +19.1 ps | 64deb11 lane-signoff-6; ccddd81 top-signoff-3, flat-4 |
| Hold at SS and FF, 8 ps uncertainty | WNS at least 0 | lane +4.7 ps at FF; top +9.6 ps (capture, FF), removal met; flat +4.7 ps at FF | lane-signoff-6; top-signoff-3; flat-4 |
| Port budgets | west 375 ps, east 470 ps, AHB-Lite 1.25 ns, TAP 10 ns, scan 4 ns | met at both levels in every mode | lane-signoff-6; top-signoff-3 |
| Skew within a domain | at most 100 ps | lane `core_clk` 28.0 ps (SS), 21.6 ps (FF); top `core_clk` 27.8 ps and 24.0 ps; across both levels 56.1 ps (SS) and 28.8 ps (FF) over 11,708 registers and latches | checks-3; flat-4 |
| Lane utilization | 53% | 53.2% at placement | 6b8de95 lane-place-2 |
| Top channels | at most 12 um | 6.05 um beside the lanes, 7.80 to 7.85 um between them | df5726a top-place-6 |
| Outline | lane at most 13,900 um2, top at most 75,000 um2 | 13,746 um2 and 74,937 um2 | lane-signoff-6; top-signoff-3 |
| SLVT share | at most 25% of cells | lane 0 of 13,474 cells; top 448 of 15,431 (2.90%) | checks-3 |
| Hold buffer area | under 8% of cell area | lane 87.41 of 1,966.46 um2 (4.44%); top 48.19 of 2,008.70 um2 (2.40%) | checks-3 |
| Static IR drop | 3% at 1.25 times the workload power, 1.8% top and 0.6% lane at workload power | lane VDD 0.415%, VSS 0.315% at 66.1 mW; top VDD 1.47% (10.3 mV), VSS 1.46% at 278.1 mW | lane-signoff-6; top-signoff-3 |
| Write throughput | 16 writes per clock | 16.00 (`FIGURE write_rate`) | bench-1, lane-signoff-6, top-signoff-3 |
| Restore throughput | 16 restores per clock | 16.00 (`FIGURE restore_rate`) | bench-1, lane-signoff-6, top-signoff-3 |
| Scan chain balance | longest within 2% of the mean | lane 323 to 324 (0.19%), top 325 to 327 (0.46%), on the final netlists | checks-3 |
| Size | about 93,000 cells and 50 SRAMs as placed | about 69,300 cells (4 x 13,475 routed lanes and 15,431 routed top cells) and 50 SRAMs | lane-build-1; top-build-5 |
| March BIST | passes on the final netlists | passes through the TAP on both final netlists, and a stuck read bit sets its flag alone | checks-3 |
| Scan shift | passes on the final netlists | the lane's 8 chains and the top's 36 chains pass on the final netlists | checks-3 |
| DRC and LVS | no class of error beyond a stock block's | lane 0 markers in the judged rules, LVS pass; top 0 markers in the judged rules on 156 of the die's 780 windows (242,633 in 20 rules that stock blocks also break), LVS open on 1,884 n-wells with no tap, which lie in the lanes (`tool:` row; the top's own wells pass, top-wells-4) | lane-signoff-6; top-signoff-3 |

The skew, SLVT, hold buffer and scan figures are those of the project's own checks on the final databases (`make checks`), which read placement parasitics. `runs/signoff.csv` holds the sign-off figures of both levels.

## Status

Signed off: the lane (`signoff run signoff/ckpt_lane.toml -j 4`, 29 checks, among them gate simulation in 18 of 18 runs from random starts, coverage, mutants, DRC and LVS).

The top (top-build-5, rebuilt from its floorplan this time) passed 29 checks of `signoff`, among them slack in every mode at SS, TT and FF, IR drop, DRC, crossings, equivalence, gate simulation, coverage, mutants, power, clocks and constraints. What changed since top-signoff-2 and why is in the run records:

- The supply grid was resized for the workload's 3.5 W/mm2 (M8 and M9 straps of 0.96 um at 2.92 um, M7 pairs at 5.4 um astride the lanes' centre line, V6 arrays of 21 cuts, M5 up to the lanes' edges). Static drop fell from 5.0% and 5.2% to 1.47% and 1.46%. An own estimate (`make check-ir-top`) reproduces the command's figure and judged four grid trials on the placed top first.
- `shift` times `core_clk` and `hclk` as one tester clock, with the handshake's bound and hold cut only on the functional `D` pins, and every top chain ends on a `core_clk` flop. The chain crossings hold by 232 ps and 4.8 ns at FF.
- The ECO stage repairs on the routed database and routes only the changed nets; its repair (+21.9 ps) and its result (+19.1 ps) now agree. It removes 127 buffers that the scan stitching left without loads and keeps 17 ps of hold, which covers the lane view's measured hold error at FF.
- `make handoff` wrote the views of lane-build-1 and top-build-5, and their read-back passed (handoff-3).

Open:

- The 1,884 untapped n-wells in the top's run. They are the lanes' own (4 x 471), whose taps are inside `ckpt_lane`, which the top's run does not look into; the lane's own run passes wells, and the top's run on copies of the GDS without the lanes' cells passes wells (top-wells-3 and top-wells-4). The row stays open with a `tool:` reason, so the top reads SIGNOFF OPEN, not PASS.
- The lane views are optimistic against flat timing by up to 8 ps of setup at SS and 27 ps of hold at the west pins ([runs/flat_timing_view_error.rst](runs/flat_timing_view_error.rst)). Flat timing passes on the margins that the ECO keeps, and a view change (clock slew and derates) is proposed there but not in the flow.
- `make signoff` has not run as one command from an empty build folder. The lane was built in an earlier session; the top was rebuilt from its floorplan (top-build-5) with floorplan to global route at 8 threads and route and ECO at 14, then judged by its parts one by one (top-signoff-3, flat-4, checks-3).
- The M5 strap ends next to lane pins are cut back in the route stage, not where the grid is built; the next rebuild should move that step into the grid script.
- The ECO's `route_changed_nets` repeats the marker loop of `route_clean` in `flow/shiso_ckpt/drt.tcl`; joining them changes both stages and waits for the next rebuild.
- The lane's mutant bar at a `--release` run: the lane's design bench, which is the top's testbench with the lane inside it, catches 25 of 30 lane mutants against 85% (26). The lane's own bench catches 29 of 30, but making it the lane's design bench would also move the lane's power figure to that bench's own workload (79.9 mW against 66.1 mW), which the top's drop analysis takes for each lane ([runs/testbench_mutants.rst](runs/testbench_mutants.rst)).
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
| `make signoff` | both levels rebuilt to GDS, the `signoff` runs of both, then the project's own checks on the final netlists and databases |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into `build/handoff/` |
| `make checks-selftest`, `make model-selftest`, `make gate-selftest`, `make proofs-selftest`, `make flat-timing-selftest`, `make ir-selftest`, `make handoff-readback-selftest` | each own check run on a bad input, which it must fail |

CI (`bash .ci/run`) ran end to end in a fresh clone of f875fe1 in 12 min 17 s with an empty HOME and passed; the commits after it change records and documents only. In a fresh clone the lock check reports not applicable, because the folder of locked limits is not beside the checkout. `make proofs` passes, and `make proofs-selftest` fails as it must. `make flat-timing` on the final netlists passes (flat-4), and `make flat-timing-selftest` fails its two bad inputs as it must (flat-3's session). Outputs go to `build/`, which each checkout makes for itself.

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
