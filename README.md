# Shiso-CKPT

Shiso-CKPT is the reversible-state checkpoint block of the emulator chip. It keeps an undo log of the state writes of one emulation processor cluster and plays it back, newest first, on request. It is built in ASAP7 at a 1.0625 GHz core clock as the top level `shiso_ckpt` with four placements of one hardened partition, `ckpt_lane`, and 50 SRAM macros. The chip carries 32 of them.

![Release 1.2's routed top, signal wires only](runs/shiso_ckpt_final.png)

The picture is release 1.2's routed top from its build of record (release build 12 at f3b07f9, top-build-15), drawn by `make top-final-image` from its final database, signal wires only. [runs/ckpt_lane_final.png](runs/ckpt_lane_final.png) shows the routed lane.

**Release 1.2's lane is signed off (SIGNOFF PASS). Its top reads SIGNOFF OPEN: every check passes but `lvs` wells, which stays open under a `tool:` row on the lanes' own n-wells, so the top is not signed off.** Release 1.2 adds `STATUS` bit 8, `RING_OVERWRITE`, with its enable in `IRQ_ENABLE` bit 8, the `ID` revision field (0x5C4B0101) and the TAP's `IDCODE` version 2 (0x25C4B001). Its RTL also mends the core-reset crossings of the register port and of the TAP's BIST handshake, and makes a `STATUS` read that shows `BUSY` 0 show the operation's done bits ([runs/core_reset_races.rst](runs/core_reset_races.rst)). Outside test mode the core's readiness clears the TAP's view of it at once, so that a `BIST_CTRL` request updated after the interface's bound runs when `tck` was stopped across a core reset ([runs/tap_stopped_clock.rst](runs/tap_stopped_clock.rst)). Its top is laid out anew from that RTL by the stage rules, with release 1.1's lane, whose database it rebuilds to the byte. Power and IR drop are judged at both levels on `test=sustained`, which holds 16 writes a clock for nearly its whole length. Its build of record is release build 12: `scripts/release.sh` in a fresh clone of 9262e25 with an empty build folder, then the top again from its floorplan at f3b07f9 in the same clone ([runs/release_1_2_layout.rst](runs/release_1_2_layout.rst)).

Earlier builds of release 1.2 made the change as an ECO on release 1.1's routed top; none passed the change's goals or, in its last build, the routing check. That stage (`flow/shiso_ckpt_eco`, `flow/shiso_ckpt_eco.mk`), its patch (`eco/ring_overwrite.patch`, `eco/eco.mk`), its configuration (`signoff/shiso_ckpt_eco.toml`, `designs/shiso_ckpt_eco.json`) and its build script (`scripts/release_1_2.sh`) stay in the tree outside the build and CI, and run at 389c1d2 ([runs/release_1_2.rst](runs/release_1_2.rst)). Release 1.1's build of record is one `make -j2 signoff THREADS=12` at 212d144 ([runs/release_1_1.rst](runs/release_1_1.rst)), and it builds from any commit up to 389c1d2; release 1.0 (release-1, f1f0ca2) is described in [runs/release_1.rst](runs/release_1.rst).

## Targets and results

Runs are listed in [runs/index.rst](runs/index.rst). Release 1.2's builds are in [runs/release_1_2_layout.rst](runs/release_1_2_layout.rst), the mended core-reset crossings in [runs/core_reset_races.rst](runs/core_reset_races.rst), the TAP's readiness with `tck` stopped in [runs/tap_stopped_clock.rst](runs/tap_stopped_clock.rst), the sustained-write workload in [runs/sustained_workload.rst](runs/sustained_workload.rst), release 1.1's builds in [runs/release_1_1.rst](runs/release_1_1.rst), the top's closure in [runs/top_build_5.rst](runs/top_build_5.rst) and the supply grid in [runs/top_power_grid.rst](runs/top_power_grid.rst). The figures are release 1.2's, from release build 12 (lane-signoff-24, lane-release-14, top-signoff-19, top-release-6, flat-16 and checks-13 at f3b07f9). Timing through the SRAM macros rests on their typical-only views, and power and IR drop on the specification's SRAM power figures, so these figures are estimates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0625 GHz, WNS at least 0 | lane +44.2 ps; top +17.2 ps (func, capture, bist); flat across both levels +17.2 ps | f3b07f9: lane-signoff-24, top-signoff-19, flat-16 |
| Hold at SS and FF, 8 ps uncertainty | WNS at least 0 | lane +4.7 ps at FF; top +6.9 ps, removal met; flat +4.7 ps at FF | f3b07f9: lane-signoff-24, top-signoff-19, flat-16 |
| Port budgets | west 375 ps, east 470 ps, AHB-Lite 1.25 ns, TAP 10 ns, scan 4 ns | met at both levels in every mode | f3b07f9: lane-signoff-24, top-signoff-19 |
| Skew at port registers | within 5% of the period (47.1 ps) of their mean | lane 16.9 ps; top 14.6 ps | f3b07f9: lane-signoff-24, top-signoff-19 |
| Skew within a domain | at most 100 ps | lane `core_clk` 28.0 ps (SS); top `core_clk` 15.3 ps (SS), 12.7 ps (FF) over its own registers; across both levels 58.8 ps (SS) | f3b07f9: checks-13, flat-16 |
| Lane utilization | 53% | 53.19% at placement | 212d144: lane-build-4 (the lane's database is that build's to the byte) |
| Outline | lane at most 13,900 um2, top at most 75,000 um2 | 13,746 um2 and 74,937 um2 | f3b07f9: lane-signoff-24, top-signoff-19 |
| SLVT share | at most 25% of cells | lane 0 of 13,474; top 476 of 16,401 (2.90%) | f3b07f9: checks-13 |
| Hold buffer area | under 8% of cell area | lane 4.44%; top 4.27% | f3b07f9: checks-13 |
| Static IR drop | 3% at 1.25 times the workload power, 1.8% top and 0.6% lane at workload power (`test=sustained`) | lane VDD 0.451%, VSS 0.458% at 82.28 mW; top VDD 1.692% (11.8 mV), VSS 1.700% (11.9 mV) at 344.28 mW | f3b07f9: lane-signoff-24, top-signoff-19 |
| Mutants caught, design bench alone (release bar) | 26 of 30, and 14 of 20 in control logic | lane 29 of 30 and 19 of 20; top 29 of 30 and 19 of 20 | f3b07f9: lane-release-14, top-signoff-19 |
| Write throughput | 16 writes per clock | 16.00 (`FIGURE write_rate`), 15.29 a clock over the whole of `test=sustained` | f3b07f9: lane-signoff-24, top-signoff-19 |
| Restore throughput | 16 restores per clock | 16.00 (`FIGURE restore_rate`) | f3b07f9: lane-signoff-24, top-signoff-19 |
| Scan chain balance, scan shift | longest within 2% of the mean; passes on the final netlists | the lane's 8 chains and the top's 36 chains pass (9 of 9 and 37 of 37) | f3b07f9: checks-13 |
| Four-state reset | no control output unknown after reset | passes on the final netlists, 34 of 34 | f3b07f9: checks-13 |
| March BIST | passes on the final netlists | passes through the TAP with IDCODE 0x25C4B001 (8 of 8), and a stuck read bit sets its flag alone (9 of 9) | f3b07f9: checks-13 |
| Size | about 93,000 cells and 50 SRAMs as placed | about 70,400 cells (4 x 13,475 routed lanes and 16,540 routed top cells) and 50 SRAMs | f3b07f9: top-signoff-19 |
| DRC and LVS | no class of error beyond a stock block's | lane 0 markers in the judged rules, LVS pass; top 0 markers in the judged rules on 156 of the die's 780 windows (279,847 in 19 rules that stock blocks also break), LVS open on the lanes' 1,884 n-wells (`tool:` row) | f3b07f9: lane-signoff-24, top-signoff-19 |

`runs/signoff.csv` holds the rows that lane-signoff-24 and top-signoff-19 recorded (`--record`).

## Status

### Release 1.2

Release 1.2's build of record is release build 12 ([runs/release_1_2_layout.rst](runs/release_1_2_layout.rst)). `scripts/release.sh` in a fresh clone of 9262e25 with an empty build folder rebuilt both levels to GDS and ran both sign-offs in 1 h 28 min on 15 cores; the top failed the crossing check there on one item (top-signoff-18): a top chain had the AHB-Lite slave's readiness synchronizer's first stage as its last `hclk` flop, ahead of a lockup latch. f3b07f9 keeps such stages from that place in the stitching, and `make -j2 signoff THREADS=12 SIGNOFF_RECORD=--record` in the same clone then rebuilt the top from its floorplan and ran both sign-offs with the final bench, flat timing, the proof and the own checks; both `--release` runs, the top's picture, hand-off and read-back followed.

Signed off: the lane (lane-signoff-24, 28 checks; lane-release-14, `--release`, 29 checks, `record` 16 of 16, mutants 29 of 30 and 19 of 20). Its `final.odb` is release 1.1's to the byte (`8fbc24ee308e6366...`).

Not signed off: the top, which reads SIGNOFF OPEN with 30 checks passed and `lvs` open on the wells item alone (top-signoff-19). Passed were among others `clocks` (port registers within 14.6 ps of their mean), `slack` in every mode at SS, TT and FF, `equiv`, `crossings` 15 of 15 (with `tap_ready`'s `reset` scheme), `bench` and `gatesim` with the 12 runs, coverage 98.3% of lines, mutants 29 of 30 and 19 of 20, the four faults of the ring overwrite logic, `ir`, `power`, `drc` and `routing`. Its `--release` run read SIGNOFF FAIL on that wells item alone, with 31 passed and `record` 17 of 17 (top-release-6). Flat timing across both levels (flat-16) gave +17.2 ps of setup and +4.7 ps of hold, and the own checks passed on the final netlists (checks-13). The hand-off read back with 25 passed, 6 open and 0 failed (handoff-12). What stands:

- The RTL: release 1.2's ring overwrite status and the mended crossings. The core's own reset leaves its acknowledge alone and clears its response and BIST result only while no acknowledge is pending, each side echoes the core's readiness back, and after its reset the core acts only on a request that it has seen low after that echo, read from the 16th clock after the reset (the 100th for the TAP). The AHB-Lite slave waits two clocks for an acknowledge after the readiness falls, and the TAP raises no request while it sees the core as not ready. A `STATUS` read shows the done bits in the clock in which `BUSY` falls. The bench's sweeps failed 117 of 372, 594 of 1,452, 9 of 37 and 4 of 96 cases on the RTL before the change and none after (bench-races-1 and bench-races-2, [runs/core_reset_races.rst](runs/core_reset_races.rst)).
- The TAP's view of the core's readiness, which is also its echo, is cleared by the readiness itself outside test mode and rises through two flops as through a reset synchronizer, so a core reset reaches it while `tck` is stopped; a pending request ends failed once that view has been low at two edges in a row. `test=tap`'s four cases with `tck` stopped in Pause-DR or Shift-DR failed on the RTL before the change and pass after it, and its sweep `tap_result_reset` fails TAPs that end a pending request sooner (bench-tapstop-1, bench-tapstop-2 and tapstop-probe-1, [runs/tap_stopped_clock.rst](runs/tap_stopped_clock.rst)).
- Power and drop at the sustained-write power: the lane draws 82.28 mW and the block 344.28 mW on `test=sustained` (66.1 mW and 278.2 mW on `test=workload`). With the M8 and M9 straps of release 1.1 the top's drop would have been about 1.82% against 1.8% (scaled from release 1.1's 1.47%); with straps of 0.48 um at 1.2 um it is 1.692% and 1.700%.
- Placement: every top register stands in the north strip. Global placement had left three port registers over lane 0, which legalization moved into the channel beneath, on a clock leaf of their own 100 um down it, 71.1 ps after the port registers' mean in release build 10 (top-signoff-14); the place stage now moves such registers into the strip and fails if one is left outside it.
- Scan: no chain ends on a register without a reset or on a synchronizer's first stage, and no synchronizer's first stage feeds a lockup latch.

Open:

- The lanes' 1,884 untapped n-wells in the top's run. They are the lanes' own (4 x 471), whose taps are inside `ckpt_lane`, which the top's run does not look into; the lane's own run passes wells, and the top's run on copies of the GDS without the lanes' cells passes wells (top-wells-3 and top-wells-4). signoff 1.6d reads the same 1,884 in release 1.1 and again in release builds 9 to 12 (top-signoff-13 to top-signoff-19). The row stays open with a `tool:` reason (`shiso_ckpt:lvs:wells`), so the top reads SIGNOFF OPEN, and its release run fails on this item.
- The lane views read up to +3.4 ps of hold (`u_lane3/scan_out[1]`, SS) and +3.0 ps of setup (`u_lane0/rec_valid`, FF) above flat timing at the lane pins, against a bar of +2 ps (flat-16, `views:lane_pins` in `signoff/pending`); the causes are those of [runs/flat_timing_view_error.rst](runs/flat_timing_view_error.rst): at FF the lanes are clocked about 1.5 ps early behind the view, long output wires are driven at the arc's lumped load, and the lockup latches' outputs read late behind the view.
- The top's hand-off view reads up to +2.7 ps of east setup at FF and +2.4 ps at `tdo` at SS above flat timing of the block at its ports (handoff-12, `views:top_ports`). Its reset inputs are bounded by `set_max_delay -ignore_clock_latency`, which a Liberty view can't hold, so the chip keeps those bounds from the block's SDC ([runs/handoff.rst](runs/handoff.rst)).
- The capture-mode hold of the reset input is seen only by the ECO round, whose delay cells ahead of the reset synchronizer and the core reset register's select are placed by rule, not by repair; the flow's repair runs on the functional constraints.
- The AHB-Lite slave keeps its view of the core's readiness and its echo on `hclk` edges; its bound assumes that the fabric clock runs through a core reset, and no case stops `hclk`. No case stops `tck` in an IR state ([runs/tap_stopped_clock.rst](runs/tap_stopped_clock.rst)).
- The global route stage's reroute after its own repair lost 30.6 ps and 21.7 ps of setup on the ring overwrite compare in release build 12 (gr-trial-1); the ECO round repaired both on extracted parasitics, and the stage was left as it is.
- No bench sweep places two core resets within the 16 clocks that the readiness echo's wait covers, or `hresetn` against a request that is crossing, and the write sweep never produced an OKAY, so the path "performed, then undone by the reset" is not exercised by a write ([runs/core_reset_races.rst](runs/core_reset_races.rst)).
- The control mutant `replay_error` stuck at 0 in `pop_read` survives: a stopped bank then reads one record more, which it never writes back, and the specification gives neither how far a stopped bank reads ahead nor when `rec_busy` falls ([runs/testbench_mutants.rst](runs/testbench_mutants.rst)).
- `duplicates --change --base 389c1d2` lists `scripts/release.sh` against `scripts/release_1_2.sh`, which stays for the ECO at 389c1d2, and repeated shapes in the bench's new sweep operations and in `model/gen_cases.py`; the older repeats of the flow, scripts, benches and model listed in release 1.1 remain.
- The block holds about 70,100 cells against the 93,000 estimate, with the state banks at 128 words, the largest accepted size.
- Release 1.2's ECO on release 1.1's top (run at 389c1d2) never met its goals of 150 added cells and 400 rerouted nets, and its last build failed the routing check ([runs/release_1_2.rst](runs/release_1_2.rst)).

### Release 1.1

Release 1.1's build of record is one `make -j2 signoff THREADS=12` at 212d144 ([runs/release_1_1.rst](runs/release_1_1.rst)). Its lane passed sign-off (lane-signoff-10, lane-release-3), and its top read SIGNOFF OPEN on the lanes' n-wells alone (top-signoff-7: setup +16.2 ps at SS, hold +4.9 ps at FF, 278.2 mW on `test=workload`, drop 1.47% and 1.46%). Its RTL has the core-reset faults that release 1.2 mends.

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
| `make sim-lane` | the lane's own bench (`sustained`, `workload`, `stress`, `forward`, `pop`, `bist`, `clear`) on the lane partition |
| `make model` | the two Murphi models of the replay protocol (not in CI) |
| `make proofs` | the induction proof behind the top's false path from the lane chain ends |
| `make lane-place top-place` | the lane and the top through placement |
| `make lane-gds` | the lane through clock tree, routing, fill and GDS |
| `make top-cts top-global-route top-route top-eco top-gds` | the top's back-end stages, with the ECO round that repairs the routed top on extracted parasitics and routes the changed nets again |
| `make checks` | scan shift, four-state reset, BIST on netlists and the physical figures |
| `make flat-timing` | timing across both levels from their netlists and parasitics at the corners of `FLAT_CORNERS` (SS, TT and FF by default), and the lane view's error at every lane pin against a bar of +2 ps |
| `make check-ir-top`, `make ir-trial` | the own static drop estimate of the top (fails over 1.8%), on the final database or on a grid trial of a placed one |
| `make handoff`, `make handoff-readback` | the hand-off views of both levels into `build/handoff/`, and their read-back: pins against the pin plan, the top's timing against its sign-off, and the top's Liberty view against flat timing of the block at its ports |
| `make -j2 signoff THREADS=12` | both levels rebuilt to GDS, the `signoff` runs of the lane and the top (with `SIGNOFF_RECORD=--record` they renew the rows of `runs/signoff.csv`), then flat timing, the proof and the project's own checks on the final netlists; `scripts/release.sh LOGS 12` runs it with both `--release` runs, the top's picture, the hand-off and the read-back |
| `make checks-selftest`, `make model-selftest`, `make gate-selftest`, `make proofs-selftest`, `make flat-timing-selftest`, `make ir-selftest`, `make handoff-readback-selftest` | each own check run on a bad input, which it must fail |

### Releases

Release 1.2 is the lane and the top of the stage rules (`make lane-gds top-gds`), judged by `signoff/ckpt_lane.toml` and `signoff/shiso_ckpt.toml`, and `make -j2 signoff THREADS=12` builds and signs off both. At 389c1d2 the RTL is release 1.1's, and `make -j2 signoff THREADS=12` there rebuilds and signs off release 1.1's lane and top and release 1.2's ECO on that top (`scripts/release_1_2.sh` runs it with the release steps).

CI (`bash .ci/run`) passed in a fresh clone of f3b07f9 with an empty HOME in 8.0 min (480 s), beside release build 12. In a fresh clone the lock check reports not applicable when the folder of locked limits is not beside the checkout. Outputs go to `build/`, which each checkout makes for itself.

## Repository

| Path | Contents |
|---|---|
| `rtl/common`, `rtl/lane`, `rtl/top` | the RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers in `rtl/common` |
| `rtl/models` | behavioural models of the kit's SRAM macros with their LEF pins |
| `tb/` | the self-checking testbench of the block and the lane partition's own bench |
| `model/` | the reference model, the case generator and the Murphi models |
| `tests/cases/` | testbench programs and the bad inputs of the own checks |
| `tests/faults/` | the sign-off's fault patches of the ring overwrite logic |
| `designs/` | the lane's design file, and release 1.2's ECO variant (run at 389c1d2) |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | the Yosys and OpenROAD stages, shared and per level, and the scripts that write the hand-off views; `flow/shiso_ckpt_eco` and `flow/shiso_ckpt_eco.mk` are release 1.2's ECO stage (run at 389c1d2) |
| `eco/` | release 1.2's change as a patch on release 1.1's files, and its make rules (run at 389c1d2) |
| `scripts/` | scan insertion, the own checks, the drop estimate, the hand-off manifest, the scan select proof and the release builds |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models and integration notes |
| `runs/` | the table of runs, their records and the layout pictures |
