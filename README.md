# Shiso-CKPT

Shiso-CKPT is the reversible-state checkpoint block of the emulator chip. It keeps an undo log of the state writes of one emulation processor cluster and plays it back, newest first, on request. It is built in ASAP7 at a 1.0625 GHz core clock as the top level `shiso_ckpt` with four placements of one hardened partition, `ckpt_lane`, and 50 SRAM macros. The chip carries 32 of them.

![Release 1.2's routed top: the ECO's cells highlighted in the north strip beside the cycle-table macros](runs/shiso_ckpt_eco.png)

The picture is release 1.2's routed top from its build of record (release build 4 at 44cabac, eco-5), drawn by `make eco-image` (`flow/shiso_ckpt_eco/image.tcl`) from its final database, cells only, with the ECO's cells highlighted. [runs/shiso_ckpt_final.png](runs/shiso_ckpt_final.png) shows release 1.1's routed top, signal wires only, and [runs/ckpt_lane_final.png](runs/ckpt_lane_final.png) the routed lane.

**Release 1.2's lane is signed off (SIGNOFF PASS); its top reads SIGNOFF OPEN, not signed off.** Release 1.2 adds `STATUS` bit 8, `RING_OVERWRITE`, with its enable in `IRQ_ENABLE` bit 8, the `ID` revision field (0x5C4B0101) and the TAP's `IDCODE` version 2 (0x25C4B001), as a functional ECO on release 1.1's routed top ([runs/release_1_2.rst](runs/release_1_2.rst)). Its build of record, release build 4 at 44cabac, ran `scripts/release_1_2.sh` from an empty build folder: release 1.1's lane and top rebuilt, the ECO stage on that top, and the sign-off of all three in one `make -j2 signoff THREADS=12` (4 h 9 min), then the release runs, both hand-offs and the read-back. The changed top passed 30 checks, `frozen` and `equiv` among them, with setup +11.3 ps at SS and hold +5.2 ps at FF (eco-signoff-1). Open are the lanes' 1,884 n-wells in `lvs` (the `tool:` row that release 1.1's top has) and the change's goals: 491 cells added against 150 and 2,929 nets rerouted against 400. Setup misses the change's own target of +14.2 ps by 2.9 ps, on an old path slowed by the coupling of new wires. Its `--release` run reads SIGNOFF FAIL on those two items alone, since no pending row applies at a release (eco-release-1). The lane's database is release 1.1's to the byte, and it reads SIGNOFF PASS (lane-signoff-13, lane-release-6). The ECO stage has since been reworked to tap the adders' own nets and to route only the changed nets with every other wire held; in release build 5 its changed top failed `equiv` on the compare and the routing check on the held routing, and in release build 8 (e66de5a), the first release build to run the reworked stage to its end, the routing check again, on four shorts between moved held nets and nets that the stage's scratch copy had left out (eco-signoff-5, below), so release build 4 stays the build of record.

Release 1.1's top, rebuilt from the same checkout in release 1.2's build of record, reads SIGNOFF OPEN on the lanes' n-wells alone, with its `record` check passing against release 1.1's rows of `runs/signoff.csv` and the build of record's figures (top-signoff-10). Release 1.1's build of record is one `make -j2 signoff THREADS=12` at 212d144 ([runs/release_1_1.rst](runs/release_1_1.rst)); release 1.0 (release-1, f1f0ca2) is described in [runs/release_1.rst](runs/release_1.rst). RTL freeze is declared at aaaf340, and release 1.2's RTL change is the patch `eco/ring_overwrite.patch` on it.

## Targets and results

Runs are listed in [runs/index.rst](runs/index.rst); release 1.1's builds and release runs are in [runs/release_1_1.rst](runs/release_1_1.rst), release 1.0's in [runs/release_1.rst](runs/release_1.rst), the top's closure in [runs/top_build_5.rst](runs/top_build_5.rst) and the supply grid in [runs/top_power_grid.rst](runs/top_power_grid.rst). Each figure below names the run that measured it. The lane's figures are those of release 1.1's build of record (212d144) and again of release 1.2's build of record (lane-signoff-13 and lane-release-6 at 44cabac, equal to the figure). The top's are release 1.1's build of record's, which its rebuild in release 1.2's build of record repeats to the picosecond (top-signoff-10, flat-11, checks-9 at 44cabac) and which is the ECO's start; release 1.2's changed top is given beside them where it differs, and its own targets stand in the last rows. Timing through the SRAM macros rests on their typical-only views, and power and IR drop on the specification's SRAM power figures, so these figures are estimates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0625 GHz, WNS at least 0 | lane +44.2 ps; top +16.2 ps in func, capture and bist, +64.3 ps in shift; flat across both levels +16.2 ps; release 1.2's top +11.3 ps (func, capture, bist), +57.1 ps (shift), flat +11.3 ps | 212d144: lane-signoff-10, top-signoff-7, flat-8; 44cabac: eco-signoff-1, flat-12 |
| Hold at SS and FF, 8 ps uncertainty | WNS at least 0 | lane +4.7 ps at FF; top +4.9 ps (func, FF), removal met; flat +2.5 ps at FF; release 1.2's top +5.2 ps (FF), flat +2.9 ps | 212d144: lane-signoff-10; top-signoff-7; flat-8; 44cabac: eco-signoff-1, flat-12 |
| Port budgets | west 375 ps, east 470 ps, AHB-Lite 1.25 ns, TAP 10 ns, scan 4 ns | met at both levels in every mode | 212d144: lane-signoff-10; top-signoff-7 |
| Skew within a domain | at most 100 ps | lane `core_clk` 28.0 ps (SS), 21.6 ps (FF); top `core_clk` 25.7 ps and 20.3 ps; across both levels 56.5 ps (SS) and 35.1 ps (FF) over 11,708 registers and latches; release 1.2's top `core_clk` 25.7 ps and 20.3 ps, across both levels 56.5 ps and 36.9 ps | 212d144: checks-7; flat-8; 44cabac: physical-eco-1, flat-12 |
| Lane utilization | 53% | 53.19% at placement | 212d144: lane-build-4 (its placement, measured by `check_floorplan`) |
| Top channels | at most 12 um | 6.05 um beside the lanes, 7.80 to 7.85 um between them, 4.90 um below the lowest | 212d144: top-build-8 (its placement, measured by `check_floorplan`) |
| Outline | lane at most 13,900 um2, top at most 75,000 um2 | 13,746 um2 and 74,937 um2 | 212d144: lane-signoff-10; top-signoff-7 |
| SLVT share | at most 25% of cells | lane 0 of 13,474 cells; top 436 of 16,116 (2.71%); release 1.2's top 436 of 16,607 (2.63%) | 212d144: checks-7; 44cabac: physical-eco-1 |
| Hold buffer area | under 8% of cell area | lane 87.41 of 1,966.46 um2 (4.44%); top 95.14 of 2,059.95 um2 (4.62%); release 1.2's top 95.21 of 2,118.61 um2 (4.49%) | 212d144: checks-7; 44cabac: physical-eco-1 |
| Static IR drop | 3% at 1.25 times the workload power, 1.8% top and 0.6% lane at workload power | lane VDD 0.415%, VSS 0.315% at 66.1 mW; top VDD 1.47% (10.3 mV), VSS 1.46% at 278.2 mW; release 1.2's top the same at 278.2 mW | 212d144: lane-signoff-10; top-signoff-7; 44cabac: eco-signoff-1 |
| Mutants caught, design bench alone (release bar) | 26 of 30, and 14 of 20 in control logic | lane 29 of 30 and 18 of 20, top 29 of 30 and 19 of 20 | 212d144: lane-release-3; top-release-3 |
| Write throughput | 16 writes per clock | 16.00 (`FIGURE write_rate`) | bench-1; 212d144: lane-signoff-10, top-signoff-7 |
| Restore throughput | 16 restores per clock | 16.00 (`FIGURE restore_rate`) | bench-1; 212d144: lane-signoff-10, top-signoff-7 |
| Scan chain balance | longest within 2% of the mean | lane 323 to 324 (0.19%), top 325 to 327 (0.46%), on the final netlists | 212d144: checks-7 |
| Size | about 93,000 cells and 50 SRAMs as placed | about 70,000 cells (4 x 13,475 routed lanes and 16,116 routed top cells) and 50 SRAMs | 212d144: lane-build-4; top-build-8 |
| March BIST | passes on the final netlists | passes through the TAP on both final netlists, and a stuck read bit sets its flag alone; on release 1.2's top too, with IDCODE 0x25C4B001 | 212d144: checks-7; 44cabac: checks-eco-1 |
| Scan shift | passes on the final netlists | the lane's 8 chains and the top's 36 chains pass on the final netlists; release 1.2's top chains pass on its final netlist | 212d144: checks-7; 44cabac: checks-eco-1 |
| DRC and LVS | no class of error beyond a stock block's | lane 0 markers in the judged rules, LVS pass; top 0 markers in the judged rules on 156 of the die's 780 windows (244,497 in 20 rules that stock blocks also break), LVS open on 1,884 n-wells with no tap, which lie in the lanes (`tool:` row; the top's own wells pass, top-wells-4; signoff 1.6d unchanged, top-wells-5 and top-wells-6); release 1.2's top the same, with 245,510 markers in the 20 rules that are not judged | 212d144: lane-signoff-10; top-signoff-7; 44cabac: eco-signoff-1 |
| Release 1.2: cells added, moved, removed | at most 150 added, none moved or removed | 491 added (489 by the patch, 1 hold buffer of the repair, 1 buffer of the last round), none moved, removed or resized; `frozen` 7 of 7 and `equiv` 6 of 6; the reworked stage on release build 5's start, not a release build: 125 added (124 by the patch, 1 hold buffer), none moved, removed or resized, `frozen` 7 of 7 and `equiv` 6 of 6; release build 8: the same 125, `frozen` and `equiv` passing, but the routing check failed | 44cabac: eco-5, eco-signoff-1 (release build 4); 1e5d2bd: eco-8, eco-signoff-4; e66de5a: eco-9, eco-signoff-5 (release build 8) |
| Release 1.2: nets rerouted | at most 400 | 3,111 routed by the stage (819 changed nets and every signal net of the 1,486 old cells on them), 2,929 counted as rerouted by the sign-off; the reworked stage: 466 counted by the sign-off (389 changed nets, 69 old nets released and 9 moved by the router), routing and DRC clean; release build 8: 485 (95 held nets moved after a DRT-1231 stop), with 4 shorts | 44cabac: eco-5, eco-signoff-1; 1e5d2bd: route-trial-2, eco-signoff-4; e66de5a: eco-signoff-5 |
| Release 1.2: timing after the ECO | every mode met at SS, TT and FF; setup at SS at least +14.2 ps, hold at FF at least +2.9 ps | every mode met; setup +11.3 ps at SS, 2.9 ps short of the target, on `steps_requested[1]` to `history_exhausted`, an old path with no new cell or rerouted net, slowed 10.2 ps by the coupling of new wires beside it; hold +5.2 ps at FF; the change's compare +106.8 ps; power 278.22 mW against 278.20; the reworked stage: every mode met, setup +14.29 ps at SS, hold +5.26 ps at FF; release build 8: every mode met, setup +14.6 ps at SS, hold +4.4 ps at FF, 278.21 mW, on a top whose routing check failed | 44cabac: eco-signoff-1, flat-12; 1e5d2bd: eco-signoff-4; e66de5a: eco-signoff-5 |

The skew, SLVT, hold buffer and scan figures are those of the project's own checks on the final databases (`make checks`), which read placement parasitics. `runs/signoff.csv` holds the sign-off figures of both levels from release 1.1's first build, against which the build of record's `record` check passed (top cell area +0.96%, wire length +0.18%); it was not renewed.

## Status

### Release 1.2

Release 1.2's build of record is release build 4: one run of `scripts/release_1_2.sh` in a fresh clone of 44cabac with an empty build folder, whose `make -j2 signoff THREADS=12` rebuilt release 1.1's lane and top, made the ECO on that top and signed off all three in 4 h 9 min on 15 cores ([runs/release_1_2.rst](runs/release_1_2.rst)).

Signed off: the lane (lane-signoff-13, 28 checks, `record` 16 of 16, and lane-release-6, `--release`, mutants 29 of 30 and 18 of 20), its database release 1.1's to the byte.

Not signed off: the changed top, which reads SIGNOFF OPEN (eco-signoff-1): 30 checks passed, among them `frozen` 7 of 7 against release 1.1's routed top (ports, pins, pin order, outline, placement, clock tree), `equiv` 6 of 6 against the resynthesised RTL, `faults` 4 of 4, gate simulation, bench, coverage, mutants, slack in every mode at SS, TT and FF, electrical, DRC, IR drop, power and `lock`. Open are `lvs` on the lanes' 1,884 n-wells (the `tool:` row that release 1.1's top has) and `goals`, on 491 cells added against 150 and 2,929 nets rerouted against 400 (pending rows). At release, where no pending row applies, the same top reads SIGNOFF FAIL with 31 checks passed (`record` 17 of 17 against eco-signoff-1's rows, mutants 29 of 30 and 19 of 20) and failed only `lvs` wells and `goals` (eco-release-1). What stands:

- The RTL change is the patch `eco/ring_overwrite.patch`, applied by `make eco-source` to a copy. On the patched RTL the bench passes 12 of 12 runs with coverage 97.9% of lines and mutants 29 of 30 and 19 of 20, and the four faults of the change are caught.
- The ECO stage has been reworked since release build 4, and no release build has yet passed with it ([runs/release_1_2.rst](runs/release_1_2.rst), sections "Release 1.2's ECO routed with real wires", "Release build 8, failed on routing" and "Release build 5, not ended"). `flow/shiso_ckpt_eco/patch_gates.py` finds the nets that the patch taps by simulating the start's netlist, checks each bank's compare and every patched next state against the RTL's own compare by simulation, and writes the gate list that `patch.tcl` applies: 124 cells (`make patch_gates-selftest` refuses five wrong lists). `flow/shiso_ckpt_eco/route_held.py` routes only the changed nets, in a scratch copy that keeps the routed nets near them as real wires, releasing an old net only at a marker or a pin without access; an earlier form that held the old wires as special shapes left 106 corner-spacing violations and 10 shorts (eco-signoff-2), because the router does not judge its wires against such shapes (drc-probe-1). `fix.tcl` gives new cells on a failing routed path their SLVT flavour, which changes no wire. On release build 5's start, by hand with the scripts of 1e5d2bd (eco-8, eco-signoff-4): 125 cells added, none moved, removed or resized; `equiv`, `rtl`, `frozen` 7 of 7, `routing`, `drc` and slack in every mode passed (setup +14.29 ps at SS, meeting the change's target of +14.2 ps, hold +5.26 ps at FF); open on the wells `tool:` row and on `nets_rerouted` (466 against 400: the 389 changed nets and 78 old nets that the router released or moved); `record` failed on cell area against release build 4's rows of the changed top, which hold the 491-cell gate list and were taken out of `runs/signoff.csv` (e66de5a) so that the next release build records the present ECO's first rows. Release build 6 (7cc03bf) was stopped after its lane signed off again (lane-signoff-16, the database release 1.1's to the byte), because the whole-top routing of that commit had stopped on DRT-1231 in a trial (eco-trial-3). A picture of eco-8 with the ECO's cells marked: [runs/shiso_ckpt_eco_trial.png](runs/shiso_ckpt_eco_trial.png).
- In release build 4, the ECO stage (`flow/shiso_ckpt_eco/eco.tcl`, patch `flow/shiso_ckpt_eco/patch.tcl`, routing `route.tcl`, last round `fix.tcl`) added 489 LVT cells, two of them scan flops on `STATUS` bit 7's clock net stitched into top chain 33, and repaired only new cells and changed nets (one hold buffer). It routed 3,111 nets again (the changed nets and every signal net of the 1,486 old cells on them), which ended clean in 42.5 min, and its last round put a buffer on the one tapped register output near the slew limit (`_00672_`, 348.7 ps against 320 ps). No old cell moved, was removed or was resized. The stage took 75.2 min (eco-5).
- Timing after the ECO: setup +11.3 ps at SS, 2.9 ps short of the change's target of +14.2 ps, hold +5.2 ps at FF (target +2.9 ps), every mode met at SS, TT and FF. The worst path, `steps_requested[1]` to `history_exhausted`, holds no new cell and no rerouted net: it read +21.6 ps in release 1.1's top and lost 10.2 ps to the coupling capacitance of the ECO's new wires beside its nets, which the stage may not repair by resizing old cells. The change's own compare path reads +106.8 ps.
- Flat timing of the changed top passes with the view-error bar open as in release 1.1 (flat-12: +11.3 ps setup at SS, +2.9 ps hold at FF), and its own checks pass on its final netlist (checks-eco-1: scan shift of all 36 chains through the top's ports, 37 of 37 items, four-state reset 34 of 34, BIST through the TAP with IDCODE 0x25C4B001, and with a stuck read bit).
- Hand-off: `make handoff-eco` wrote the changed top's views with release 1.1's lane, 29 files with a manifest, in 8 min 50 s (handoff-eco-1). Its LEF equals release 1.1's byte for byte (`make handoff-eco-lef`, against handoff-7 of the same build). `make handoff-readback-eco` passed 26 items with 5 view-error items open under `views:top_ports`, up to +2.7 ps against the +2 ps bar, the same items as release 1.1's read-back (handoff-6).
- Release builds 1 to 3 did not reach the end: in build 1 the ECO stage stopped three times on pin access in detailed routing (DRT-1231), which led to the routing of every signal net of the old cells on changed nets and to LVT gates (eco-4, trial-signoff-eco-1, eco-lvt-1 and eco-fix-1 by hand); build 2 was lost with its machine in the ECO stage; build 3 was begun too late in its session.

### Release 1.1

Signed off: the lane, in release 1.1's build of record (lane-signoff-10, 29 checks, among them gate simulation, coverage, mutants, DRC and LVS) and at release (lane-release-3, `--release`, 29 checks, with mutants counted by the block's testbench alone). Its database is release 1.0's to the byte.

Not signed off: the top. In the build of record it passed 30 checks of `signoff` (top-signoff-7), among them slack in every mode at SS, TT and FF, IR drop, DRC, crossings, equivalence, gate simulation, coverage, mutants, power, clocks, constraints, the record and the lock. The closure work behind these figures is recorded in the run records:

- The supply grid was resized for the workload's 3.5 W/mm2 (M8 and M9 straps of 0.96 um at 2.92 um, M7 pairs at 5.4 um astride the lanes' centre line, V6 arrays of 21 cuts, M5 up to the lanes' edges, cut back by the grid script beside lane pins). Static drop fell from 5.0% and 5.2% to 1.47% and 1.46%. An own estimate (`make check-ir-top`) reproduces the command's figure and judged four grid trials on the placed top first.
- `shift` times `core_clk` and `hclk` as one tester clock, with the handshake's bound and hold cut only on the functional `D` pins, and every top chain ends on a `core_clk` flop. The chain crossings hold by 232 ps and 4.8 ns at FF.
- The lane views carry the lane's own variation, their checks are tables over the input slew, each clocked output has an early arc, and the clock pin holds the effective load that OpenSTA gives the top's tap buffer on the lane's clock net (7.43 fF at SS, 5.82 fF at FF, for the whole net's 12.09 and 12.32 fF; `flow/abstract/view_clock.tcl`). Flat timing counts the port budgets from the registers that the top alone chooses, as the top's sign-off does ([runs/flat_timing_view_error.rst](runs/flat_timing_view_error.rst)).
- The ECO stage repairs on the routed database and routes only the changed nets, through the same detailed-routing loop as the route stage. It removes the buffers that the scan stitching left without loads and keeps 6 ps of hold, set from the changed lane views' largest hold error at the lane pins on release 1.0's netlists (+5.5 ps, flat-6), which also covers the build of record's largest hold error at FF (+2.2 ps, flat-8); it kept 17 ps against the views of release 1.0. Setup keeps 15 ps. In the build of record it judged +16.5 ps of setup and +6.2 ps of hold, and routing left +16.2 ps and +6.2 ps (top-build-8); flat hold at FF is +2.5 ps, on a path from the block's port `west_data[142]` into lane 0 (+4.7 ps inside a lane in the first build; the top's sign-off reads +4.9 ps there), and the top's hold buffers take 4.62% of its cell area (3.73% in the first build, 2.40% in release 1.0), with 597 of them from the clock tree stage (736 in the first build).
- Three runs of the block's testbench give chosen macros a stuck read bit (`+macro_fault`), so that BIST miscompares and replay errors are checked; `test=record_newer` makes popped records read newer than the one before them or than the window. The block's testbench alone catches 29 of the lane's 30 mutants, which a release counts, and 19 of the top's 20 control mutants ([runs/testbench_mutants.rst](runs/testbench_mutants.rst)).
- `make handoff` wrote the views of the build of record, and their read-back passed 26 items, with 5 view-error items open under `views:top_ports` (handoff-6, views-4).

Open:

- Release 1.2's goals of at most 150 added cells and 400 rerouted nets are missed in its build of record (`shiso_ckpt_eco:goals:cells_added` and `nets_rerouted` in `signoff/pending`; 491 cells and 2,929 nets in eco-signoff-1). The reworked stage meets the cell goal (125, eco-signoff-4) with routing, DRC, `equiv` and timing passing, but counts 466 rerouted nets: the 389 changed nets and 78 old nets that the router released or moved to route them clean among the real wires. Letting the router move held wires from its first round moved 95 (485 nets, route-trial-3), and guides widened by a gcell released 49 held nets in the first round where 57 were (guide-trial-1); with 389 changed nets the goal leaves room for 11 old ones, so it needs fewer taps per bank (13 to 15 now) as well as fewer released nets, which were not tried. Release build 6 was stopped after the lane's sign-off, and release build 7 (7a9dfea) in the top's routing, because the stale rows of the changed top would have failed its `record` check. Release build 8 (e66de5a) counted 485 and failed the routing check (eco-signoff-5): after a DRT-1231 stop in the first round the second ran all the router's passes, which moved 95 held nets, and two of them shorted with nets that the scratch copy had dropped, which the router never saw. Since f726598 a round whose new wires reach gcells beside dropped nets runs again with those gcells' nets held, and since 313ba7b the round after a DRT-1231 stop keeps two passes; the escape test finds the two shorting nets among eight on release build 8's result (escape-probe-1); on release build 8's placed database the routing at f726598 sent one round again on the test, then ended clean with 465 nets spliced (escape-trial-1, not signed off), and neither change has been through a release build.
- Release 1.2's top holds release 1.1's lanes, so its run counts the same 1,884 lane n-wells (`shiso_ckpt_eco:lvs:wells`, a `tool:` row as below).
- Release 1.2's setup at SS (+11.3 ps) misses the change's own target of +14.2 ps by 2.9 ps in its build of record. The path, `steps_requested[1]` to `history_exhausted`, holds no new cell or rerouted net; it lost 10.2 ps to the coupling capacitance of the ECO's wires beside its nets, and the stage may not resize or move old cells. The reworked stage met the target by 0.09 ps (+14.29 ps, eco-signoff-4, after the SLVT swap of 8 new cells), which is no margin. `make checks-eco` does not include the physical figures, which were run by hand on the changed top of the build of record.
- The ECO stage repeats lines of release 1.1's stage scripts (`flow/shiso_ckpt/eco.tcl`, `load.tcl`, `finish.tcl`: the extraction session, the repair session's reading, the net pin list and the routed timing report), which stay as they are so that release 1.1 rebuilds (`duplicates --change`).
- The 1,884 untapped n-wells in the top's run. They are the lanes' own (4 x 471), whose taps are inside `ckpt_lane`, which the top's run does not look into; the lane's own run passes wells, and the top's run on copies of the GDS without the lanes' cells passes wells (top-wells-3 and top-wells-4). signoff 1.6d reads the same 1,884 in release 1.1 (top-signoff-5 to top-signoff-7, top-release-2 and top-release-3, and top-wells-6, tried again on 2026-12-21). The row stays open with a `tool:` reason, so the top reads SIGNOFF OPEN, and its release run fails on this item.
- The lane views read up to +3.1 ps of hold (scan outputs, SS) and +2.3 ps of setup (north outputs, FF) above flat timing at the lane pins in the build of record, against a bar of +2 ps (flat-8, `views:lane_pins` in `signoff/pending`); at TT the same build's views read up to +2.2 ps of setup (north outputs, `bist_fail[3]`) and +2.1 ps of hold (north inputs, `seq_pop_total[30]`), 8 items over the bar by up to 0.2 ps (flat-9, [runs/flat_timing_tt.rst](runs/flat_timing_tt.rst); the rebuilt top in release 1.2's build reads the same, flat-10); release 1.1's first build read +9.6 ps (flat-7), and release 1.0 +50.8 ps. Two corrections took most of it ([runs/flat_timing_view_error.rst](runs/flat_timing_view_error.rst)): flat timing's port budgets now count from the registers that the view session chose, and the view's clock pin holds the tap buffer's effective load. What is left: at FF the lanes are clocked about 1.5 ps early behind the view, whose registers are timed from an ideal edge at the tap buffers' slew, not from the buffer's edge through the lane's clock wire; output pins with long wires drive the top's net from the pin at the arc's lumped load (probed on `rec_valid`, 21.6 fF, in view-trial-5); and the lockup latches' outputs (`scan_out`) read late behind the view.
- The top's hand-off view reads up to +2.4 ps of setup (east ports, and +2.3 ps at `tdo`) above flat timing of the block at its ports at SS, and up to +2.7 ps (east setup) and +2.3 ps (west hold) at FF (views-4, `views:top_ports`), against +5.4 ps at SS before the clock pin's change (views-3). Its reset inputs are bounded by `set_max_delay -ignore_clock_latency`, which a Liberty view can't hold, so the chip keeps those bounds from the block's SDC ([runs/handoff.rst](runs/handoff.rst)).
- Flat timing's own figures at the lane pins may carry about 1 ps of error: it reads the top's and each lane's SPEF, which OpenSTA joins at the lane pin, and a trial SPEF joined by script moved lane 0's clock by 0.7 to 1.2 ps (not settled; [runs/flat_timing_view_error.rst](runs/flat_timing_view_error.rst)).
- `duplicates` (run on the flow, the scripts, the benches and the model) still lists repeated runs of lines, left as they are in release 1.1, whose flow and checks they are: in the flow, the lane's and the top's GDS merge scripts (`flow/common/gds.py`, `flow/shiso_ckpt/gds.py`), their clock tree scripts, the stages' opening lines (clock tree, placement, route, finish) and two make rules of one shape in `flow/shiso_ckpt.mk`; in the scripts, the driver-load loop of `scripts/checks/handoff_readback.tcl` and `scripts/checks/handoff_views.tcl`, the argument handling of `bist_netlist.py` and `reset_xcheck.py`, the manifest rows of `handoff_manifest.py`, and the port lists and TAP tasks of the netlist benches in `scripts/sim`, which repeat the block bench's; in the benches, the lane's port declarations against its connection lists, the port lists that the lane and block benches share, and the AHB-Lite and TAP queues of the block's bench; in the model, repeated case shapes in `model/gen_cases.py` and `model/ckpt_model.py`. The changes of the build of record add one pair of the same shape, the Liberty-file edit of `flow/abstract/view_clock.tcl` against the trial script `scripts/trials/view_clock_load.tcl` that it replaces.
- The control mutant `replay_error` stuck at 0 in `pop_read` survives: a stopped bank then reads one record more, which it never writes back, and the specification gives neither how far a stopped bank reads ahead nor when `rec_busy` falls ([runs/testbench_mutants.rst](runs/testbench_mutants.rst)).
- The block holds about 70,000 cells against the 93,000 estimate, with the state banks at 128 words, the largest accepted size.

RTL freeze: the RTL is frozen at aaaf340. The top's runs called for no RTL change. A later RTL change needs a reason from a report, a review or a failing test.

## Tools

- `signoff`, the machine's sign-off command, which judges both levels
- Yosys with its built-in `read_slang`, OpenROAD (with its Python interpreter, `openroad -python`, for the ECO's routing), Verilator, Icarus Verilog, KLayout (Python module), Python 3; the ECO's gate list needs NumPy in the Python of `$PYTHON_EXE` (`/opt/eda/bin/python3` by default)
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
| `make top-cts top-global-route top-route top-eco top-gds` | the top's back-end stages, with the ECO stage that repairs the routed top on extracted parasitics and routes the changed nets again |
| `make checks` | scan shift, four-state reset, BIST on netlists and the physical figures |
| `make flat-timing` | timing across both levels from their netlists and parasitics at the corners of `FLAT_CORNERS` (SS, TT and FF by default), and the lane view's error at every lane pin against a bar of +2 ps |
| `make check-ir-top`, `make ir-trial` | the own static drop estimate of the top (fails over 1.8%), on the final database or on a grid trial of a placed one |
| `make handoff-readback` | the hand-off views read back: pins against the pin plan, the top's timing against its sign-off, and the top's Liberty view against flat timing of the block at its ports |
| `make -j2 signoff THREADS=12` | release 1.1's lane and top rebuilt to GDS, release 1.2's ECO on that top, the `signoff` runs of the lane, release 1.1's top and release 1.2's top, then flat timing and the project's own checks on both tops (4 h 9 min from an empty build folder on 15 cores in release 1.2's build of record; release 1.1's top GDS after 1 h 50 min, the changed top's after 3 h 7 min); `scripts/release_1_2.sh LOGS 12` runs it with the release runs, hand-off and read-back |
| `make eco-source` | release 1.2's source: `eco/ring_overwrite.patch` applied to a copy of the release 1.1 files that it touches, in `build/eco/source`, with release 1.2's programs written by the patched generator |
| `make eco-gds` | release 1.2's top: the changed RTL resynthesised for equivalence, the ECO stage on release 1.1's routed top, finish and GDS in `build/shiso_ckpt_eco` |
| `make checks-eco`, `make checks-eco-rtl` | scan shift, BIST through the TAP with IDCODE 0x25C4B001 and the four-state reset check on release 1.2's top, on its final netlist or on the patched RTL |
| `make patch_gates-selftest` | the ECO's gate list check against three gate lists with one wrong master each (`tests/cases/patch_gates`), on the ECO's start netlist |
| `make handoff-eco`, `make handoff-readback-eco`, `make handoff-eco-lef HANDOFF=DIR` | release 1.2's hand-off views into `build/handoff_eco`, their read-back against its sign-off run, and its LEF against release 1.1's in DIR |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into `build/handoff/` |
| `make checks-selftest`, `make model-selftest`, `make gate-selftest`, `make proofs-selftest`, `make flat-timing-selftest`, `make ir-selftest`, `make handoff-readback-selftest` | each own check run on a bad input, which it must fail |

### Releases

Both releases build from one checkout. Release 1.1 is the lane and the top
of the stage rules (`make lane-gds top-gds`), judged by
`signoff/ckpt_lane.toml` and `signoff/shiso_ckpt.toml`; its RTL, scripts,
programs and design file are unchanged since its build of record. Release
1.2 is release 1.1's lane with the top that `make eco-gds` writes, judged by
`signoff/ckpt_lane.toml` and `signoff/shiso_ckpt_eco.toml` (design file
`designs/shiso_ckpt_eco.json`, whose changed files lie in
`build/eco/source`). `make -j2 signoff THREADS=12` builds and signs off both.

CI (`bash .ci/run`) ran end to end in a fresh clone of 8361f6e in 14.2 min (852 s) with an empty HOME on an otherwise idle machine and passed (19.6 min at 92846cb beside the lane's route at 12 threads; at 75527dc it passed in 19.2 min, 1,150 s, beside release build 8's last steps and a routing trial); it runs release 1.2's bench, coverage and mutants after `make eco-source` too. In a fresh clone the lock check reports not applicable when the folder of locked limits is not beside the checkout (in that run it was, and lock passed). `make proofs` passes, and `make proofs-selftest` fails as it must. `make flat-timing` on the build of record's final netlists passes with the view-error bar open under `signoff/pending` (flat-8). On the build of record's hand-off, `make handoff-readback` passed with the view-error bar open under `signoff/pending` (handoff-6). `make flat-timing-selftest`'s cases, run by the commands of `flow/shiso_ckpt.mk` on release 1.1's first build (the netlists of cb502eb) with the scripts of ca83d0b, failed as they must: the late clock (WNS -557.9 ps), the net without parasitics (1 driven net without parasitics), the lane view clocked 20 ps late (east outputs' hold +23.9 ps over the bar) and flat sessions that chose their own reference registers (`FAIL flat view reference/func/SS`). On the build of record's hand-off, `make handoff-readback-selftest` failed its three bad inputs as it must (the late clock read +50.7 ps of west setup). Outputs go to `build/`, which each checkout makes for itself.

## Repository

| Path | Contents |
|---|---|
| `rtl/common`, `rtl/lane`, `rtl/top` | the RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers in `rtl/common` |
| `rtl/models` | behavioural models of the kit's SRAM macros with their LEF pins |
| `tb/` | the self-checking testbench of the block and the lane partition's own bench |
| `model/` | the reference model, the case generator and the Murphi models |
| `tests/cases/` | testbench programs and the bad inputs of the own checks |
| `tests/faults/` | the sign-off's fault patches of release 1.2's change, which edit its patch |
| `eco/` | release 1.2's RTL, model, generator and bench change as one patch, and the make rules that apply it to a copy |
| `designs/` | the design files of the lane and of release 1.2's top |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | the Yosys and OpenROAD stages, shared and per level, release 1.2's ECO stage and netlist patch (`flow/shiso_ckpt_eco`), and the scripts that write the hand-off views |
| `scripts/` | scan insertion, the own checks, the drop estimate, the hand-off manifest and the scan select proof |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models and integration notes |
| `runs/` | the table of runs, their records and the layout pictures |
