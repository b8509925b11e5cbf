# Shiso-CKPT

Shiso-CKPT is the reversible-state checkpoint block of the emulator chip. It keeps an undo log of the state writes of one emulation processor cluster and plays it back, newest first, on request. It is built in ASAP7 at a 1.0625 GHz core clock as the top level `shiso_ckpt` with four placements of one hardened partition, `ckpt_lane`, and 50 SRAM macros. The chip carries 32 of them.

![Placed top level: the cycle-table macros in the north strip above the four lanes](runs/shiso_ckpt_place.png)

The picture is the placed top level of run top-place-6 (df5726a) under its M9 supply mesh.

**The lane partition `ckpt_lane` is signed off (SIGNOFF PASS at 1accd03). The top level `shiso_ckpt` is not signed off.** The top is routed with no router marker and extracted (top-final: setup +1.2 ps at SS, hold -10.2 ps at FF on one scan input path, 22 pins over the slew limit), but it has no `signoff` run and no flat timing run yet.

## Targets and results

Runs are listed in [runs/index.rst](runs/index.rst). Timing through the SRAM macros rests on their typical-only views, and power and IR drop on the specification's SRAM power figures, so these figures are estimates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0625 GHz, WNS at least 0 | lane +44.2 ps (extracted, every mode and corner passes); top +1.2 ps extracted in `func` at SS, other modes not yet timed | 1accd03 lane-signoff-3; 6ae6802 top-final |
| Hold at SS and FF, 8 ps uncertainty | WNS at least 0 | lane +4.7 ps at FF; top -10.2 ps at FF extracted (one scan input path), open | 1accd03 lane-signoff-3; 6ae6802 top-final |
| Port budgets | west 375 ps, east 470 ps, AHB-Lite 1.25 ns, TAP 10 ns, scan 4 ns | lane met; top meets setup in `func` at SS once routed (+1.2 ps), with one hold miss on `scan_in[34]`; not yet judged by `signoff` | lane-signoff-3; top-final |
| Skew within a domain | at most 100 ps | lane `core_clk` 28.0 ps at SS, 21.6 ps at FF over 2,597 registers; top lane pins within 3.8 ps at SS and 16.3 ps at FF, top registers +14.5 ps (SS) and -14.6 ps (FF) from the lanes' | lane-route; top-cts |
| Lane utilization | 53% | 53.2% at placement | 6b8de95 lane-place-2 |
| Top channels | at most 12 um | 6.05 um beside the lanes, 7.80 to 7.85 um between them | df5726a top-place-6 |
| SLVT share | at most 25% of cells | lane 0 of 13,474 cells (not allowed by its flow), top 1.4% at placement | lane-route; top-place-6 |
| Hold buffer area | under 8% of cell area | lane 1,199 cells, 87.41 of 1,966.46 um2 (4.44%); top 202 cells, 0.8%, after the clock tree | lane-route; top-cts |
| Static IR drop | 3% at 1.25 times the workload power, 1.8% top and 0.6% lane at workload power | lane VDD 0.415%, VSS 0.315% at 66.1 mW; top not yet measured | lane-signoff-3 |
| Write throughput | 16 writes per clock | 16.00 (`FIGURE write_rate`) | ff5d896 bench-1, 1accd03 lane-signoff-3 |
| Restore throughput | 16 restores per clock | 16.00 (`FIGURE restore_rate`) | ff5d896 bench-1, 1accd03 lane-signoff-3 |
| Scan chain balance | longest within 2% of the mean | lane 323 to 324 (0.19%) on its final netlist, top 325 to 327 (0.46%) at placement | lane-route; top-place-6 |
| Size | about 93,000 cells and 50 SRAMs as placed | about 69,000 cells (4 x 13,475 routed lanes and 15,147 top cells after global route) and 50 SRAMs | lane-route; top-global-route |
| March BIST | passes on the final netlists | passes through the TAP on RTL, on placed netlists and with the lane's final netlist in gate simulation; the top's final netlist does not exist yet | f7c12d6 checks-1, lane-signoff-3 |
| Scan shift | passes on the final netlists | the lane's 8 chains pass on its final netlist; the top's final netlist does not exist yet | lane-route |
| DRC and LVS | no class of error beyond a stock block's | lane 0 markers in the judged rules over 36 of the die's 152 windows (16,997 in 13 rules that stock blocks also break), LVS pass by tracing metal to cell pins (the kit has no LVS deck); top not routed | lane-signoff-3 |

The lane's skew, SLVT, hold buffer and scan figures are those of the project's own checks on the lane's `final.odb`. The skew check reads that database with placement parasitics. `runs/signoff.csv` holds the lane's sign-off figures.

## Status

Signed off: the lane. The lane's run (`signoff run signoff/ckpt_lane.toml -j 4`) passed 28 checks, among them gate simulation in 18 of 18 runs from random starts, coverage, mutants (29 of 30 and 19 of 20 caught), DRC and LVS. The top level is not signed off.

Open:

- The top's ECO stage: one hold miss of -10.2 ps at FF (`scan_in[34]` into a top SI pin) and 22 pins up to 34 ps over the 320 ps slew limit on the routed top ([runs/top_back_end.rst](runs/top_back_end.rst)). The routed top was finished by hand from the route of 6ae6802, because the next `make` rebuilds every stage after a9dd68a's constraint change.
- At the top: the `signoff` run, the flat timing script, and scan shift, four-state reset and BIST simulation on the final netlists.
- Top setup after the first global route: -14.1 ps on the north scan inputs into lanes 2 and 3 outside `shift`, where `scan_en` is held low and those SI pins are never selected. Since a9dd68a setup through the lanes' scan inputs is not timed outside `shift` (the proof of `make proofs`); no routed top has been built with it yet.
- The lane's mutant score counts its own extra bench (`tb/ckpt_lane_tb.sv`), which a release does not. The block's bench alone catches 24 of 30 lane mutants against a bar of 85%, so a `--release` run would fail the lane's `mutants:all`. `signoff/pending` does not list it.
- The lane's hold slack of +4.7 ps at FF is small. The flat timing run across both levels decides whether it needs more margin.
- `make signoff` has not been run as a whole, and `make handoff` has not been run.
- RTL freeze is not declared, because the top's runs may still call for RTL changes.
- The block holds about 69,000 cells against the 93,000 estimate, with the state banks at 128 words, the largest accepted size.

## Tools

- `signoff`, the machine's sign-off command, which judges both levels
- Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout (Python module), Python 3
- Rumur (Debian package `rumur`) and a C compiler for `make model`
- the ASAP7 kit of the installed flow (`$FLOW_HOME/platforms/asap7`)

## Build and test

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: runs `make ci` (function checks at both levels, both levels through placement with their gates and floorplan check, and the `--early` sign-off runs) |
| `make sim` | the nine testbench programs on RTL with Verilator |
| `make sim-lane` | the lane's own bench (`forward`, `pop`, `bist`, `clear`) on the lane partition |
| `make model` | the two Murphi models of the replay protocol (not in CI) |
| `make proofs` | the induction proof behind the top's false path from the lane chain ends |
| `make lane-place top-place` | the lane and the top through placement |
| `make lane-gds` | the lane through clock tree, routing, fill and GDS |
| `make top-cts top-global-route top-route top-gds` | the top's back-end stages |
| `make checks` | scan shift, four-state reset, BIST on netlists and the physical figures |
| `make flat-timing` | timing across both levels from their netlists and parasitics |
| `make signoff` | both levels rebuilt to GDS, the `signoff` runs of both, then the project's own checks on the final netlists and databases |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into `build/handoff/` |
| `make checks-selftest`, `make model-selftest`, `make gate-selftest`, `make proofs-selftest`, `make flat-timing-selftest` | each own check run on a bad input, which it must fail |

CI ran end to end in a fresh clone in 9 min 30 s and passed, before the lane's own bench joined the lane's function checks, which adds about a minute. In a fresh clone the lock check reports not applicable, because the folder of locked limits is not beside the checkout. It compares the limits in CI. `make proofs` passes, and `make proofs-selftest` fails as it must. The flat timing script and its self-test need the top's final netlist and have not run. Outputs go to `build/`, which each checkout makes for itself.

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
| `scripts/` | scan insertion, the own checks and the scan select proof |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models and integration notes |
| `runs/` | the table of runs, their records and the layout pictures |
