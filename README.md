# Shiso-CKPT

Shiso-CKPT is the reversible-state checkpoint block of the emulator chip. It keeps an undo log of the state writes of one emulation processor cluster and plays it back, newest first, on request. It is built in ASAP7 at a 1.0625 GHz core clock as the top level `shiso_ckpt` with four placements of one hardened partition, `ckpt_lane`, and 50 SRAM macros. The chip carries 32 of them.

![Placed top level: the cycle-table macros in the north strip above the four lanes](runs/shiso_ckpt_place.png)

The picture is the placed top level of run top-place-6 (df5726a) under its M9 supply mesh. **The design is not signed off.** No level has been routed through the committed flow yet, and every figure below comes from RTL simulation or from placement with ideal clocks.

## Targets and results

Runs are listed in [runs/index.rst](runs/index.rst). Timing through the SRAM macros rests on their typical-only views, and the top's timing rests on provisional lane views, so every slack here is an estimate.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0625 GHz, WNS at least 0 | lane +53.1 ps, top +0.9 ps, at placement | 6b8de95 lane-place-2, df5726a top-place-6 |
| Hold at SS and FF, 8 ps uncertainty | WNS at least 0 | not yet measured | |
| Port budgets | west 375 ps, east 470 ps, AHB-Lite 1.25 ns, TAP 10 ns, scan 4 ns | in the constraints and inside the placement WNS above, not yet judged by sign-off | df5726a top-place-6 |
| Skew within a domain | at most 100 ps | not yet measured | |
| Lane utilization | 53% | 53.2% | 6b8de95 lane-place-2 |
| Top channels | at most 12 um | 6.05 um beside the lanes, 7.80 to 7.85 um between them | df5726a top-place-6 |
| SLVT share | at most 25% of cells | lane 0% (not allowed by its flow), top 1.4% | lane-place-2, top-place-6 |
| Hold buffer area | under 8% of cell area | not yet measured | |
| Static IR drop | 3% at 1.25 times the workload power, 1.8% top and 0.6% lane at workload power | not yet measured | |
| Write throughput | 16 writes per clock | 16.00 (`FIGURE write_rate`) | ff5d896 bench-1, 8d015da mutants-2 |
| Restore throughput | 16 restores per clock | 16.00 (`FIGURE restore_rate`) | ff5d896 bench-1, 8d015da mutants-2 |
| Scan chain balance | longest within 2% of the mean | lane 323 to 324 (0.19%), top 325 to 327 (0.46%) | lane-place-2, top-place-6 |
| Size | about 93,000 cells and 50 SRAMs as placed | 61,093 cells (4 x 12,071 + 12,809) and 50 SRAMs, before clock tree and hold repair | lane-place-2, top-place-6 |
| March BIST | passes on the final netlists | passes through the TAP on RTL and on placed netlists, final netlists not yet | f7c12d6 checks-1 |
| Scan shift | passes on the final netlists | all 36 chains pass on placed netlists, final netlists not yet | f7c12d6 checks-1 |

## Closed and open

Signed off: no. Closed so far are the function checks on RTL (testbench, coverage, mutants at the top), the two protocol models, and placement of both levels with their gates and floorplan checks.

Open:

- `signoff/pending` lists `ckpt_lane:mutants:all`, 24 of 30 caught against a bar of 26. The six survivors change only what a failing macro or a corrupted ring record would show.
- The lane's clock tree, routing, GDS and sign-off run are in progress. The top's back end has not run.
- Not yet measured: hold, skew, hold buffer area, static IR drop, gate-level simulation, equivalence, crossings, DRC and LVS at either level, flat timing across the levels, and scan shift and BIST on the final netlists.
- The placed cell count is about two thirds of the 93,000 estimate, with the state banks already at the largest accepted size of 128 words.
- CI (`bash .ci/run`) has not yet been run end to end.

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
| `make model` | the two Murphi models of the replay protocol (not in CI) |
| `make lane-place top-place` | the lane and the top through placement |
| `make checks` | scan shift, four-state reset, BIST on netlists and the physical figures |
| `make checks-selftest`, `make model-selftest`, `make gate-selftest`, `make proofs-selftest` | each own check run on a bad input, which it must fail |

Outputs go to `build/`, which each checkout makes for itself.

## Repository

| Path | Contents |
|---|---|
| `rtl/common`, `rtl/lane`, `rtl/top` | the RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers in `rtl/common` |
| `rtl/models` | behavioural models of the kit's SRAM macros with their LEF pins |
| `tb/` | the self-checking testbench |
| `model/` | the reference model, the case generator and the Murphi models |
| `tests/cases/` | testbench programs and the bad inputs of the own checks |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | the Yosys and OpenROAD stages, shared and per level |
| `scripts/` | scan insertion, the own checks and the scan select proof |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models and integration notes |
| `runs/` | the table of runs, their records and the layout pictures |
