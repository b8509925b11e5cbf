# Shiso-CKPT

Shiso-CKPT is the reversible-state checkpoint block of the emulator chip. It keeps an undo log of the state writes of one emulation processor cluster and plays it back, newest first, on request. It is built in ASAP7 at a 1.0625 GHz core clock as the top level `shiso_ckpt` with four placements of one hardened partition, `ckpt_lane`, and 50 SRAM macros. The chip carries 32 of them.

![Routed top level: the cycle-table macros in the north strip above the four lanes](runs/shiso_ckpt_final.png)

The picture is the routed top level of release 1.1 (top-build-7, 8fe6682), signal wires only. [runs/ckpt_lane_final.png](runs/ckpt_lane_final.png) shows the routed lane.

**Release 1.1 is not signed off at the top level.** One `make signoff` from an empty build folder at 8fe6682 (release-1.1) rebuilt both levels in 3 h 14 min and stopped at the top's `record` check, because the top's wire length moved 3.6% from release 1.0's; after a `--record` run of its own renewed those figures (cb502eb, which changes `runs/signoff.csv` alone), `make signoff` at cb502eb in the same build folder rebuilt nothing, ran both sign-off runs and the project's own checks, and ended with exit 0. The lane partition `ckpt_lane` reads SIGNOFF PASS (lane-signoff-8, lane-signoff-9), and so does its release run (lane-release-2). The top level `shiso_ckpt` reads SIGNOFF OPEN (top-signoff-6): 30 checks passed, and one item is open, the 1,884 n-wells that lie inside the lanes and that the top's run counts without the lanes' taps (a `tool:` row in `signoff/pending`). Its release run (top-release-2), where no pending row applies, fails on that item alone. Flat timing across both levels (flat-7) and the project's own checks on the final netlists (checks-6) pass; the lane views' error against flat timing, which flat timing now judges against a bar of +2 ps, misses it and stands open (see Open below). Release 1.0 (release-1, f1f0ca2) is described in [runs/release_1.rst](runs/release_1.rst). RTL freeze is declared at aaaf340.

## Targets and results

Runs are listed in [runs/index.rst](runs/index.rst); release 1.1's rebuild and release runs are in [runs/release_1_1.rst](runs/release_1_1.rst), release 1.0's in [runs/release_1.rst](runs/release_1.rst), the top's closure in [runs/top_build_5.rst](runs/top_build_5.rst) and the supply grid in [runs/top_power_grid.rst](runs/top_power_grid.rst). Each figure below names the run of release 1.1 that measured it (commit 8fe6682 for the builds, cb502eb for the second make's runs). Timing through the SRAM macros rests on their typical-only views, and power and IR drop on the specification's SRAM power figures, so these figures are estimates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0625 GHz, WNS at least 0 | lane +44.2 ps; top +12.1 ps in func, capture and bist, +57.3 ps in shift; flat across both levels +12.2 ps | lane-signoff-9, top-signoff-6, flat-7 |
| Hold at SS and FF, 8 ps uncertainty | WNS at least 0 | lane +4.7 ps at FF; top +3.1 ps (func, FF), removal met; flat +4.7 ps at FF | lane-signoff-9; top-signoff-6; flat-7 |
| Port budgets | west 375 ps, east 470 ps, AHB-Lite 1.25 ns, TAP 10 ns, scan 4 ns | met at both levels in every mode | lane-signoff-9; top-signoff-6 |
| Skew within a domain | at most 100 ps | lane `core_clk` 28.0 ps (SS), 21.6 ps (FF); top `core_clk` 25.7 ps and 20.3 ps; across both levels 56.7 ps (SS) and 34.4 ps (FF) over 11,708 registers and latches | checks-6; flat-7 |
| Lane utilization | 53% | 53.19% at placement | lane-build-3 (its placement, measured by `check_floorplan`) |
| Top channels | at most 12 um | 6.05 um beside the lanes, 7.80 to 7.85 um between them, 4.90 um below the lowest | top-build-7 (its placement, measured by `check_floorplan`) |
| Outline | lane at most 13,900 um2, top at most 75,000 um2 | 13,746 um2 and 74,937 um2 | lane-signoff-9; top-signoff-6 |
| SLVT share | at most 25% of cells | lane 0 of 13,474 cells; top 456 of 15,849 (2.88%) | checks-6 |
| Hold buffer area | under 8% of cell area | lane 87.41 of 1,966.46 um2 (4.44%); top 76.15 of 2,040.38 um2 (3.73%) | checks-6 |
| Static IR drop | 3% at 1.25 times the workload power, 1.8% top and 0.6% lane at workload power | lane VDD 0.415%, VSS 0.315% at 66.1 mW; top VDD 1.47% (10.3 mV), VSS 1.46% at 278.2 mW | lane-signoff-9; top-signoff-6 |
| Mutants caught, design bench alone (release bar) | 26 of 30, and 14 of 20 in control logic | lane 29 of 30 and 18 of 20, top 29 of 30 and 19 of 20 | lane-release-2; top-release-2 |
| Write throughput | 16 writes per clock | 16.00 (`FIGURE write_rate`) | bench-1, lane-signoff-9, top-signoff-6 |
| Restore throughput | 16 restores per clock | 16.00 (`FIGURE restore_rate`) | bench-1, lane-signoff-9, top-signoff-6 |
| Scan chain balance | longest within 2% of the mean | lane 323 to 324 (0.19%), top 325 to 327 (0.46%), on the final netlists | checks-6 |
| Size | about 93,000 cells and 50 SRAMs as placed | about 69,700 cells (4 x 13,475 routed lanes and 15,849 routed top cells) and 50 SRAMs | lane-build-3; top-build-7 |
| March BIST | passes on the final netlists | passes through the TAP on both final netlists, and a stuck read bit sets its flag alone | checks-6 |
| Scan shift | passes on the final netlists | the lane's 8 chains and the top's 36 chains pass on the final netlists | checks-6 |
| DRC and LVS | no class of error beyond a stock block's | lane 0 markers in the judged rules, LVS pass; top 0 markers in the judged rules on 156 of the die's 780 windows (244,456 in 20 rules that stock blocks also break), LVS open on 1,884 n-wells with no tap, which lie in the lanes (`tool:` row; the top's own wells pass, top-wells-4; signoff 1.6d unchanged, top-wells-5) | lane-signoff-9; top-signoff-6 |

The skew, SLVT, hold buffer and scan figures are those of the project's own checks on the final databases (`make checks`), which read placement parasitics. `runs/signoff.csv` holds the sign-off figures of both levels.

## Status

Signed off: the lane, in release 1.1's rebuild (lane-signoff-8 and lane-signoff-9, 29 checks, among them gate simulation, coverage, mutants, DRC and LVS) and at release (lane-release-2, `--release`, 29 checks, with mutants counted by the block's testbench alone). Its database is release 1.0's to the byte.

Not signed off: the top. In release 1.1's rebuild it passed 30 checks of `signoff` (top-signoff-6), among them slack in every mode at SS, TT and FF, IR drop, DRC, crossings, equivalence, gate simulation, coverage, mutants, power, clocks, constraints and the lock. The closure work behind these figures is recorded in the run records:

- The supply grid was resized for the workload's 3.5 W/mm2 (M8 and M9 straps of 0.96 um at 2.92 um, M7 pairs at 5.4 um astride the lanes' centre line, V6 arrays of 21 cuts, M5 up to the lanes' edges, cut back by the grid script beside lane pins). Static drop fell from 5.0% and 5.2% to 1.47% and 1.46%. An own estimate (`make check-ir-top`) reproduces the command's figure and judged four grid trials on the placed top first.
- `shift` times `core_clk` and `hclk` as one tester clock, with the handshake's bound and hold cut only on the functional `D` pins, and every top chain ends on a `core_clk` flop. The chain crossings hold by 232 ps and 4.8 ns at FF.
- The ECO stage repairs on the routed database and routes only the changed nets, through the same detailed-routing loop as the route stage. It removes the buffers that the scan stitching left without loads and keeps 6 ps of hold, set from the changed lane views' largest hold error at the lane pins on release 1.0's netlists (+5.5 ps, flat-6); it kept 17 ps against the views of release 1.0. Setup keeps 15 ps. In release 1.1 it judged +16.1 ps of setup and +6.1 ps of hold, and routing left +12.1 ps and +4.3 ps (top-build-7); flat hold at FF is +4.7 ps, inside a lane as in release 1.0, and the top's hold buffers take 3.73% of its cell area (2.40% in release 1.0), with 736 of them from the clock tree stage against the early view arcs.
- Three runs of the block's testbench give chosen macros a stuck read bit (`+macro_fault`), so that BIST miscompares and replay errors are checked; `test=record_newer` makes popped records read newer than the one before them or than the window. The block's testbench alone catches 29 of the lane's 30 mutants, which a release counts, and the top's control mutants rose from 17 to 19 of 20 ([runs/testbench_mutants.rst](runs/testbench_mutants.rst)).
- `make handoff` wrote the views of release 1.1, and their read-back passed 25 items, with the 6 view-error items open under `views:top_ports` (handoff-5, views-3).

Open:

- The 1,884 untapped n-wells in the top's run. They are the lanes' own (4 x 471), whose taps are inside `ckpt_lane`, which the top's run does not look into; the lane's own run passes wells, and the top's run on copies of the GDS without the lanes' cells passes wells (top-wells-3 and top-wells-4). signoff 1.6d reads the same 1,884 in release 1.1 (top-signoff-5, top-record-1, top-signoff-6, top-release-2). The row stays open with a `tool:` reason, so the top reads SIGNOFF OPEN, and its release run fails on this item.
- The lane views read up to +9.6 ps of setup (west inputs) and +9.3 ps of hold (east outputs) above flat timing at the lane pins in release 1.1, against a bar of +2 ps (flat-7, `views:lane_pins` in `signoff/pending`). The views carry the lane's own variation, their checks are tables over the input slew and each clocked output has an early arc (from +50.8 ps of setup and +27.5 ps of hold in release 1.0). Two causes are left ([runs/flat_timing_view_error.rst](runs/flat_timing_view_error.rst)): the view's clock pin is one lumped capacitance, which clocks the lanes about 4 ps late behind the view at SS; and the top's port budgets refer to the mean arrival of the registers that the top alone can see, which is not the whole block's, so paths from and to the block's ports through lane pins read up to 7.5 ps apart (a probe on `u_lane3/west_addr[25]` at FF). A trial with the clock pin at its effective load (view-trial-3, `scripts/trials/view_clock_load.tcl`, not in the flow) lowered the largest error at the lane pins in `func` from +9.6 to +6.5 ps and over-corrected the clock by about 1.7 ps at SS; the reference needs a change of the top's constraints, so both wait for a build of their own.
- The top's hand-off view reads up to +5.4 ps of hold (east ports) and +4.6 ps of setup (west ports) above flat timing of the block at its ports at SS, and +2.4 ps at FF (views-3, `views:top_ports`). These ports meet the lanes through their views, and the error has the sign of the lumped clock pin; with the trial's effective load it read +4.0 ps and +2.8 ps, of the opposite sign. Its reset inputs are bounded by `set_max_delay -ignore_clock_latency`, which a Liberty view can't hold, so the chip keeps those bounds from the block's SDC ([runs/handoff.rst](runs/handoff.rst)).
- `duplicates` (run on the flow, the scripts, the benches and the model) still lists repeated runs of lines, left as they are in release 1.1, whose flow and checks they are: in the flow, the lane's and the top's GDS merge scripts (`flow/common/gds.py`, `flow/shiso_ckpt/gds.py`), their clock tree scripts, the stages' opening lines (clock tree, placement, route, finish) and two make rules of one shape in `flow/shiso_ckpt.mk`; in the scripts, the driver-load loop of `scripts/checks/handoff_readback.tcl` and `scripts/checks/handoff_views.tcl`, the argument handling of `bist_netlist.py` and `reset_xcheck.py`, the manifest rows of `handoff_manifest.py`, and the port lists and TAP tasks of the netlist benches in `scripts/sim`, which repeat the block bench's; in the benches, the lane's port declarations against its connection lists, the port lists that the lane and block benches share, and the AHB-Lite and TAP queues of the block's bench; in the model, repeated case shapes in `model/gen_cases.py` and `model/ckpt_model.py`.
- The control mutant `replay_error` stuck at 0 in `pop_read` survives: a stopped bank then reads one record more, which it never writes back, and the specification gives neither how far a stopped bank reads ahead nor when `rec_busy` falls ([runs/testbench_mutants.rst](runs/testbench_mutants.rst)).
- The block holds about 69,700 cells against the 93,000 estimate, with the state banks at 128 words, the largest accepted size.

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
| `make sim` | the twelve testbench programs on RTL with Verilator, three of them with stuck read bits in chosen macros |
| `make sim-lane` | the lane's own bench (`workload`, `stress`, `forward`, `pop`, `bist`, `clear`) on the lane partition |
| `make model` | the two Murphi models of the replay protocol (not in CI) |
| `make proofs` | the induction proof behind the top's false path from the lane chain ends |
| `make lane-place top-place` | the lane and the top through placement |
| `make lane-gds` | the lane through clock tree, routing, fill and GDS |
| `make top-cts top-global-route top-route top-eco top-gds` | the top's back-end stages, with the ECO stage that repairs the routed top on extracted parasitics and routes the changed nets again |
| `make checks` | scan shift, four-state reset, BIST on netlists and the physical figures |
| `make flat-timing` | timing across both levels from their netlists and parasitics, and the lane view's error at every lane pin against a bar of +2 ps |
| `make check-ir-top`, `make ir-trial` | the own static drop estimate of the top (fails over 1.8%), on the final database or on a grid trial of a placed one |
| `make handoff-readback` | the hand-off views read back: pins against the pin plan, the top's timing against its sign-off, and the top's Liberty view against flat timing of the block at its ports |
| `make -j2 signoff THREADS=12` | both levels rebuilt to GDS, the `signoff` runs of both, then the project's own checks on the final netlists and databases (3 h 14 min to the top's sign-off from an empty build folder on 15 cores, release-1.1; the sign-off runs and checks took 1 h more) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into `build/handoff/` |
| `make checks-selftest`, `make model-selftest`, `make gate-selftest`, `make proofs-selftest`, `make flat-timing-selftest`, `make ir-selftest`, `make handoff-readback-selftest` | each own check run on a bad input, which it must fail |

CI (`bash .ci/run`) ran end to end in a fresh clone of bbe7ca0 in 13 min 1 s with an empty HOME and passed; the commits after it change records and documents only. In a fresh clone the lock check reports not applicable when the folder of locked limits is not beside the checkout (in that run it was, and lock passed). `make proofs` passes, and `make proofs-selftest` fails as it must. `make flat-timing` on release 1.1's final netlists passes with the view-error bar open under `signoff/pending` (flat-7). On release 1.1's hand-off, `make handoff-readback-selftest` failed its three bad inputs as it must (the late clock read +54.6 ps of west setup). `make flat-timing-selftest` on the same netlists failed the late clock as it must (WNS -557.9 ps); its lane view clocked 20 ps late, run by the same command outside make, failed the east outputs' hold bar by +27.8 ps as it must, and its net without parasitics failed as it must (1 driven net without parasitics). Outputs go to `build/`, which each checkout makes for itself.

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
