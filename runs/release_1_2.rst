Release 1.2 (release-1.2)
=========================

Release 1.2 adds ``STATUS`` bit 8, ``RING_OVERWRITE``, with its interrupt
enable in ``IRQ_ENABLE`` bit 8, the revision field of ``ID`` (0x5C4B0101)
and the version field of the TAP's ``IDCODE`` (0x25C4B001). The change is an
ECO on release 1.1's routed top: the RTL change is a patch
(``eco/ring_overwrite.patch``), and a scripted stage
(``flow/shiso_ckpt_eco/eco.tcl`` with the netlist patch
``flow/shiso_ckpt_eco/patch.tcl``) changes the top's routed database. The lane
partition and release 1.1's stage scripts are not touched. The specification
describes the change and the patch (section "Release 1.2: ring overwrite
status"), and the interface the bit's behaviour.

Release build 4 is release 1.2's build of record. It missed the change's
goals, and the ECO stage was reworked afterwards (next section); release
build 5, begun on the reworked stage, had not ended when this record was
written. The sections after build 4's figures record the earlier builds
that did not reach the end, and the runs by hand between them.

The reworked ECO
----------------

Release build 4 missed the change's goals on both counts: 491 cells against
150, because each bank's compare was built from register outputs in 27
cells, and 2,929 rerouted nets against 400, because every signal net of an
old cell on a changed net had to be routed again to keep the router off
DRT-1231. The stage was reworked at 91a60ad to 39a4b95, and the runs below
were made by hand on release build 4's start database
(``build/shiso_ckpt/eco.odb`` of 44cabac) before release build 5.

**Nets found by function (patch-gates-1).** A simulation of release build
4's start netlist showed that every bank's adder keeps its sum bits 1 to 5
as nets, and that the saturation logic keeps a net that is low when the sum
reaches 256 or a reverse updates the ring (``_07147_`` in bank 0). Sum bits
0 and 6 are each the AND of two kept nets, and bit 7 is one XOR and one AND
away. The host strobes (``status_write``, ``enable_write``, the read start,
indices 3 and 4), ``record_valid`` outside ``UPDATE`` and the ``EMPTY``
decode are kept nets as well. ``flow/shiso_ckpt_eco/patch_gates.py`` finds
them by simulation and writes the gate list. On that netlist it found 230
nets and wrote 122 cells, two of them flops: 95 in the 16 compares (5 to 7
a bank), 7 for the qualified OR, 6 for the two status bits, 5 for the
interrupt and the read, 2 for ``ID`` and 5 for ``IDCODE``. Its check of the
eight patched next states against the change passed. A first version drew
uniform random values, under which the host strobes never occurred, and it
matched ``status_write`` and the ID load to a net that is always low; it
now fails on a function that the simulation never toggles, and holds
registers and ports in scenarios that make the strobes occur. Without the
``hresetn`` low scenario it took the ID load as the AND of two nets; with
it, of three, as the cone reads.

**Self-test (patch-gates-selftest-1).** ``scripts/checks/patch_gates_selftest.py``
on the same netlist with the three swaps of
``tests/cases/patch_gates/swapped_masters.txt``: each gate list was refused
on the next state that it breaks (``status_sticky[8]``,
``ring_overwrite``, IDCODE bit 29).

**The stage up to routing (eco-trial-1).** ``eco.tcl`` on that start, up
to global routing: 123 cells (one hold buffer of the repair), 343 changed
nets, setup +16.2 ps and hold +6.2 ps before routing, as at the start.

**Held routing (eco-held-1 to eco-held-5).** Every other routed net held as
special wires in a scratch copy read from a DEF:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Result
   * - eco-held-1
     - Release build 4's own 3,111 nets, 16,402 nets held, 8 threads: 3,024
       markers after the first iteration, 10 after the eighth, every one an
       M2 short between a routed net and a held one; stopped after 18 min.
       DRT-1231 did not appear.
   * - eco-held-2
     - The 343 nets of eco-trial-1, 18,803 nets held: 636, 153, 115, 31, 19
       and then 11 markers, held against routed on M2, through the
       iterations that followed; stopped.
   * - eco-held-3
     - A held net at a marker released in the same session and routed with
       its guides from the database: the second ``detailed_route`` stopped
       on DRT-0218 (guides not connected to pins), both with the
       database's guides, which predate the top's repair, and with guides
       from the net's held wire and pins.
   * - eco-held-4
     - One session a round, capped at one iteration to test the rounds:
       59 held nets at the 153 markers of round 0 joined the list, and
       round 1 began with their guides from their wires and pins and no
       DRT-0218.
   * - eco-held-5
     - The stage's settings (16 iterations a round, 6 threads beside the
       release build): round 0, 27.0 min, 11 markers, 11 held nets added;
       round 1, 16.7 min, 1 marker, 1 held net added; round 2, 355 nets, 12.0
       min, no marker. The splice and its checks found the 18,803 nets
       compared with the input unchanged, and every listed net routed.

**Timing of the first gate list (eco-timing-1).** ``route.tcl`` on
eco-held-5's routed database: setup at SS -34.0 ps and hold at FF +5.1 ps.
The worst path ran from ``u_sequencer.state[1]`` through the decode of
``UPDATE`` and its buffer tree into bank 5's saturation net and on through
the compare to ``status_sticky[8]``: the saturation nets that the first
list tapped also hold the reverse update's decode, which reaches them at
1,164 ps. The second path, -10.6 ps, ran from ``core_reset_n`` to lane 3's
reset pin, an old path: two gates had tapped the reset register's output
itself and one the first buffer of its tree. At 39a4b95 the saturation is
built from the adder's own nets, and a tap on a buffered net takes the
nearest copy whose driver has at least 40 ps of setup slack. The gate list
grew from 122 to 132 cells, because the bit-7 carry term that the sum and
the saturation share is now built in every bank. The ECO stage of release
build 5 was stopped at 03:36, when it was routing the first list, and begun
again at 39a4b95 (below).

Release 1.2's ECO routed with real wires
----------------------------------------

These runs followed release build 5, on its clone's start (release 1.1's
top rebuilt at 91a60ad, ``build/shiso_ckpt/eco.odb``) unless they say
otherwise. None of them is a release build.

- The router's own DRC check (``drt::check_drc`` over the box from
  (60, 320) to (140, 390) um, the ECO's area, drc-probe-1). On eco-6's
  spliced database, every wire a net's wire: 226 markers (113 corner
  spacing, 11 shorts, 70 end-of-line keep-out, 11 end-of-line spacing, 13
  metal spacing, 8 minimum width). On the start database, which the
  sign-off's routing check passes: 97 (6 corner spacing, no short). On
  eco-6's database with every net but the 407 routed ones held as special
  shapes, as the held routing had them: 13, and 13 again with the held
  nets typed as supply. The router does not judge its wires against
  special shapes, so the held routing's clean report meant nothing.
- ``fix.tcl`` with the SLVT swap, on eco-7's routed database and parasitics
  (vt-swap-1): 16 new cells on the compare swapped in one round; the
  compare from -12.7 ps to +40.4 ps at SS; WNS +3.7 ps, on release 1.1's
  own path ``steps_requested[1]`` to ``history_exhausted``; hold WNS +5.3
  ps at FF; no tapped net near the slew limit.
- The gate list with the folded "low byte zero", the XOR for the IDCODE
  fields and the AO32 for ``STATUS`` bit 8 (patch-gates-3, on release build
  5's start netlist): 124 cells, 2 of them flops, 221 nets found by
  function, all 24 simulated next states equal (16 banks' compares, the
  ORed result and 7 registers' next states). The self-test case now names
  five swapped gates, all refused (patch-gates-selftest-3). Before each
  bank's compare was checked on its own, an OR5 of one bank's sum bits
  taken as an AND5 passed, because behind the AND of sixteen banks it shows
  only where no other bank overwrites.
- The stage up to its routing (eco-trial-2, at the commit's gate list, 2
  threads): 125 cells added (124 and a hold buffer of the repair) and 389
  changed nets to route, where eco-7 had 143 and 411. Reusing a tapped copy
  within 15 um saved 4 nets.
- The route stage's loop on the whole top (eco-trial-3, 7cc03bf, 12
  threads, 07:47 to 08:16): 394 nets without wires; the router's first pass
  took 20 min and left 1,140 markers, the second 18 min and 132, and the
  third stopped on ``u_cycle_table.g_ring[1].occupancy[8]``'s scan enable
  pin without an access point (DRT-1231). Release build 6 (below) carried
  the same stage and was stopped for that reason.
- The scratch copy with real wires near the listed nets (route-trial-1 and
  route-trial-2, eco-trial-2's placed database, 12 threads): about 8,300
  nets held as they are and 10,400 dropped. In route-trial-1 the first
  round stopped on the same scan enable pin after two passes (8.5 min); the
  pin's net was not yet read from the router's message. In route-trial-2
  that net (``net5157``) was on the list from the start. Rounds of two
  passes each: 133 markers and 57 held nets released, then 47 and 7, 49
  and 3, 39 and 1, then 34 markers between listed nets alone; a sixth
  round with all of the router's passes (10.4 min) left no marker and moved
  9 held nets. 57 min in all; 458 listed nets and the 9 moved ones spliced,
  the other 18,693 nets' wires equal to the input's. At 1e5d2bd the second
  and later rounds run all passes, and a DRT-1231 stop's pin is read from
  the router's messages and its net put on the list; neither change was
  run through whole rounds here.
- The rest of the stage on route-trial-2 by hand, in the same trial folder
  (``route.tcl``, ``fix.tcl``, the top's ``finish.tcl`` and ``gds.py``,
  10:28 to 10:31): extraction read setup -12.9 ps at SS and hold +5.1 ps at
  FF; the last round swapped 8 new cells to SLVT (bank 3's compare, the
  AND4 tree, ``eco_quiet`` and ``eco_status_d``) and read +14.3 ps, and
  found no tapped net near the slew limit (eco-8).
- The changed top's sign-off on eco-8 (``signoff run
  signoff/shiso_ckpt_eco.toml -j 12``, 10:34 to 10:54, eco-signoff-4):
  SIGNOFF FAIL with 30 passed. Passed: ``equiv`` 6 of 6, ``rtl`` 6 of 6,
  ``frozen`` 7 of 7 (125 cells added, none moved, removed or resized),
  ``routing`` 6 of 6 (no open, short or rule violation), ``drc`` (0 judged
  markers on 156 of 780 windows), slack 96 of 96 (setup +14.29 ps at SS,
  hold +5.26 ps at FF, every mode at SS, TT and FF), gate simulation 24 of
  24, bench 17 of 17, ``faults`` 4 of 4, IR drop 1.47%, power 278.21 mW.
  Open: ``lvs`` on the wells ``tool:`` row alone, and ``goals`` on
  ``nets_rerouted``, 466 against 400 (its pending row now gives these
  figures). Failed: ``record``, 16 of 17, on cell area (2,081.3 um2 against
  2,124.6 um2 in ``runs/signoff.csv``, whose changed-top row is release
  build 4's, with 491 cells added; those rows were taken out of the file
  for the next release build, whose ``make signoff`` then records the
  changed top's first rows with ``--record``). Setup
  now meets the change's target of +14.2 ps by 0.09 ps, and hold its target
  of +2.9 ps.
- ``make checks-eco`` on eco-8 (scan shift of the top's chains, four-state
  reset and BIST through the TAP on its final netlist, 11:52:32 to
  12:03:58, checks-eco-2): status 0; scan shift of all 36 chains (325 to
  327 flops), four-state reset known on every output, BIST through the TAP
  with IDCODE 0x25C4B001 read back, and with a stuck read bit only lane 2
  bank 1's flag set. The picture ``runs/shiso_ckpt_eco_trial.png``
  (``flow/shiso_ckpt_eco/image.tcl`` on eco-8's final database, the ECO's
  cells highlighted) shows them in the north strip around the cycle-table
  macros.

Release build 6 (``scripts/release_1_2.sh`` in a fresh clone of 7cc03bf
with an empty build folder, from 08:15:23) was stopped at 08:59:24 when
eco-trial-3, which ran the same routing, had stopped on DRT-1231. By then
the lane's stages had run (route 1,309 s at 12 threads), its ``final.odb``
equalled release 1.1's to the byte (sha256 8fbc24ee...), and its sign-off
read SIGNOFF PASS with 29 checks passed (lane-signoff-16); the lane's
``--release`` run and release 1.1's top (in global routing) were stopped
with it.

What stands between this ECO and release 1.2's closure: ``nets_rerouted``
(466 against 400), and one ``make signoff`` from an empty build folder at
one commit with the release runs, hand-off and read-back after it. The
changed nets alone are 389, so the old nets that the router must release
or move to route them clean are what is over; fewer taps per bank or new
cells placed where their wires find room are the ways left, and neither
was tried.

Two routing trials followed on the same start, by hand at 7a9dfea in a
trial folder with 8 threads, beside release build 7; neither is a
release build and neither changed the stage:

- Every round with all of the router's passes (route-trial-3,
  ``ECO_ROUTE_ITERATIONS=16`` from the first round, the stage's 389 nets).
  The first round stopped on DRT-1231 at the same scan enable pin after two
  passes (1,085 and 179 markers over the scratch copy); ``route_held.py``
  read the pin from the router's messages, put ``net5157`` on the list and
  ended with status 3, as written at 1e5d2bd. The second round left 1,087,
  191, 133, 8 and no marker after its first five passes (13.2 min), but the
  router had moved 95 held nets: 485 nets spliced, against route-trial-2's
  467, and the other 18,675 nets' wires equal to the input's. Letting the
  router move held wires from the start costs more nets than releasing the
  held nets at the first rounds' markers.
- The listed nets' global routing guides each widened by one gcell on its
  own layer (guide-trial-1, code in the trial folder only, the first round
  alone): 123 markers and 49 held nets at them after two passes, against
  133 and 57 in route-trial-2's first round at 12 threads. That saves a
  handful of released nets, far from the 66 that the goal needs.
- Each M2 guide of a listed net given copies on M3 and M4 (guide-trial-2,
  the same way, 4 threads, first round alone): 111 markers and 50 held
  nets at them. In both guide trials about three markers in four lay on M2
  (92 of 123, 77 of 111), where the cells' pins are reached; 45 of
  guide-trial-1's markers were between a held and a tapped net, 31 between
  a held and a new net.
- Nets for fewer taps (patch-gates-probe-1, ``patch_gates.py``'s search by
  simulation on the start's netlist, each bank): no net carries the bit-7
  generate or its inverse, the carry out of bit 7, sum bit 0 or 7, sum bit
  8, the saturation without the reverse decode, or "low byte not zero";
  sum bit 6 is a net in banks 3, 4 and 13 alone, where the list already
  uses it. The list's 13 to 15 taps a bank are what these nets allow.

The changed nets are 389 of the goal's 400, so the goal needs an old net
released or moved for no more than 11 of them. On the start's netlist the
16 compares take 13 to 15 tapped nets (236 in all) and 6 new cells each
(96); the
tapped nets are mostly the adder's own two-pin nets (median 2 pins and 3.5
um of wire), while the released ones had a median of 4 pins and 8.2 um.


CI at eb30aa6 (``bash .ci/run`` in a fresh clone with an empty HOME)
passed in 846 s.

Release build 5, not ended
--------------------------

``scripts/release_1_2.sh`` in a fresh clone of 91a60ad with an empty build
folder, on 15 cores, thread count 12, with the clone beside the folder of
locked limits from the start. ``make -j2 signoff THREADS=12`` began at
01:09:54 on 23 December. The clone was moved, before its ECO stage began,
to eb4fe37 (02:28:45) and 0c9e0fc (03:14:30); those commits change only the
ECO stage's scripts and the documents, which no earlier stage reads. Its
results so far:

- The lane: ``final.odb`` equal to release 1.1's byte for byte (sha256
  8fbc24ee...). SIGNOFF PASS with 29 checks passed, ``lock`` 2 of 2 and
  ``record`` 16 of 16 (lane-signoff-14). The ``--release`` run, 01:48:54 to
  02:09:28, read SIGNOFF PASS with mutants 29 of 30 and 18 of 20
  (lane-release-7).
- Release 1.1's top rebuilt: SIGNOFF OPEN with 30 passed, open on ``lvs``
  alone (the wells ``tool:`` row, tried again with signoff 1.6d), ``record``
  17 of 17 against release 1.1's rows, setup +16.2 ps and hold +4.9 ps
  (top-signoff-11).
- The ECO stage on the first gate list was stopped at 03:36 in its routing
  (eco-timing-1 showed the list's setup miss), and ``make`` ended with
  status 2 at 03:45:13 once release 1.1's sign-off had ended. The clone was
  moved to 39a4b95, and ``make eco-top THREADS=12`` ran from 03:41:46 to
  04:33:17 with status 0 (eco-6, 3,090 s). The gate list found 224 nets by
  function and had 132 cells, its eight simulated next states equal to the
  change; the repair added 1 hold buffer, so 133 cells in all, and 386 nets
  changed. Held routing took two rounds: 38.6 min and 30 markers, 21 of
  them naming held nets, which joined the list; then 8.8 min and no marker
  for 407 nets. The splice left the 18,761 other nets' wires equal to the
  start's. The last round found no tapped net near the slew limit. The new
  flops joined top chain 33 as before. The stage's own extraction read
  setup +4.2 ps at SS and hold +5.4 ps at FF. The worst path is again
  ``steps_requested[1]`` to ``history_exhausted``, none of whose nets was
  routed; the compare's worst path reads +28.1 ps (``record_count[0]`` to
  ``status_sticky[8]``).
- ``make -j2 signoff THREADS=12`` was begun again at 39a4b95 at 04:40 and
  stopped at 04:41, because it runs every sign-off again and had begun with
  the lane's. Its lane run had emptied ``build/signoff/ckpt_lane``, so
  lane-signoff-14's report survives only in ``make``'s log. The lane's
  sign-off was run again by hand (``signoff run signoff/ckpt_lane.toml -j 8
  --out build/signoff/ckpt_lane``), and ``make eco-gds eco-source
  THREADS=12`` and then the changed top's ``signoff run
  signoff/shiso_ckpt_eco.toml -j 12 --out build/signoff_eco/shiso_ckpt``
  were started, as ``make``'s recipe runs them.
- The command of ``make patch_gates-selftest``, run by hand on this build's
  start netlist, refused all three wrong gate lists (patch-gates-selftest-2).

- The lane's sign-off again (lane-signoff-15, 04:42:18 to 04:52:34):
  SIGNOFF PASS, 29 passed, ``lock`` 2 of 2 and ``record`` 16 of 16.
- ``make eco-gds eco-source THREADS=12``: finish 04:42, GDS 04:43, status 0.
- The changed top's sign-off (eco-signoff-2, from 04:58:49): ``frozen`` 7
  of 7 (the two new flops as the clock tree's listed exceptions),
  placement, slack 96 of 96, gate simulation 24 of 24, bench 17 of 17,
  electrical, IR drop, power, crossings, clocks and ``lock`` passed.
  Failed:

  - ``equiv`` and ``rtl``, 5 of 6 each: ``u_registers.status_sticky[8]``
    differs. The gate list took an overwrite as saturation and a non-zero
    low byte of the sum, which misses sums of 512 and more: ``occupancy[8]``
    set together with a carry out of the low byte, a state that the ring
    never reaches but that both checks compare. The gate list's own
    simulated check had used the same formula and so passed it. At 3b11ea8
    the check takes the RTL's 10-bit compare with 256, under which the
    released list differs (patch-gates-2), and the compare is the majority
    of not ``occupancy[8]``, not carry 7 and a zero low byte: 142 cells.
  - ``routing`` 4 of 9 and ``lvs`` shorts: 106 corner-spacing violations on
    M2 to M4 and 10 shorts on M2 and V2, every one between a routed net and
    a held one but one. The router had reported no marker in the scratch
    copy, so it does not judge corner spacing, and some overlaps, against
    special shapes as sign-off judges them against wires. Held routing
    therefore needs a check of the spliced result against the held wires,
    or another way to hold them; neither was done.
  - ``lvs`` wells: the ``tool:`` row, 1,884 n-wells in the lanes, as in
    release 1.1's top.
  - ``drc``: the same corner spacings as rules M2.S.6 (43) and M3.S.6 (61).
  - ``goals``, 6 of 8: ``nets_rerouted`` 407 against 400, since the count
    takes every routed net, new ones too; ``cells_added`` 133 met the goal
    of 150, and the run asked for its pending row to be removed, which was
    done; cells moved and removed 0.

  The run ended at 05:26:38 with SIGNOFF FAIL, 27 passed (``faults`` 4 of
  4, ``record`` 17 of 17 against eco-signoff-1's rows), failed ``equiv``,
  ``rtl``, ``routing``, ``drc``, ``lvs`` and ``goals``. Its figures: setup
  +4.25 ps at SS, hold +5.37 ps at FF, cell area 2,082.6 um2, wire length
  209,020 um, power 278.21 mW. ``make checks-eco`` on this top passed
  (04:59:32 to 05:15:03, status 0).

The corrected gate list (3b11ea8) was run through the stage in the same
clone, in a folder of its own (``make eco-top eco-gds
ECO_BUILD=build/shiso_ckpt_eco2 THREADS=12``, 05:12:34 to 06:23:54, status
0; its stage logs went to ``build/shiso_ckpt_eco/logs`` over eco-6's, whose
figures above were read first): 142 cells from the list and 1 hold buffer,
411 changed nets, held routing in two rounds (49.5 min and 44 markers, 26
held nets released; then no marker for 437 nets), 69.2 min in all
(eco-7). The stage's extraction read setup -12.7 ps at SS, on the compare
from ``record_count[0]`` to ``status_sticky[8]``, which the majority form
made a level deeper, and hold +5.3 ps at FF. Its folder then replaced
eco-6's as ``build/shiso_ckpt_eco``, and ``signoff run
signoff/shiso_ckpt_eco.toml --only equiv,frozen,goals --out
build/signoff_eco/eco7_only`` (eco-signoff-3) passed ``equiv`` 6 of 6 and
``frozen`` 7 of 7, with 143 cells added, none moved, removed or resized,
and 438 nets rerouted against 400. Its ``goals`` check also reported the
figures that only a full run measures, as errors of the ``--only`` run. The
other checks were not run on eco-7.

The rest of release build 5 (flat timing, the release run and the
hand-off of the changed top) was not run. CI (``bash .ci/run`` in a fresh
clone with an empty HOME, beside the build) passed at 8ba88b6 in 1,013 s
and at f0c50f3 in 1,117 s, at 178e742 in 1,095 s and at 0149ed6 in 1,015 s.

Release build 4, the build of record
------------------------------------

Release 1.2's build of record is one run of ``scripts/release_1_2.sh`` in
a fresh clone of 44cabac with an empty build folder, on 15 cores and 47 GB,
with the thread count pinned at 12 and the clone beside the folder of locked
limits (a link made on the build machine at 18:57, for the tops'
runs; the lane's sign-off and its release run began before it and read
``lock`` not applicable, and ``signoff run signoff/ckpt_lane.toml --only
lock`` passed 2 of 2 once it was made). The script ran, with each command's times and exit status in its log
of times::

    make -j2 signoff THREADS=12          # 17:57:01 on 22 December, to 22:05:48, status 0
    signoff run signoff/ckpt_lane.toml --release -j 3 --out build/signoff/ckpt_lane_release
                                         # 18:28:01 to 18:50:09, status 0
    signoff run signoff/shiso_ckpt_eco.toml --release -j 6 --out build/signoff_eco/shiso_ckpt_release
                                         # 22:05:48 to 22:42:36, status 1 (SIGNOFF FAIL)
    make eco-image THREADS=12            # 22:05:48 to 22:05:54, status 0
    make handoff THREADS=12              # 22:05:54 to 22:14:39, status 0
    make handoff-eco THREADS=12          # 22:14:39 to 22:23:29, status 0
    make handoff-eco-lef                 # 22:23:29 to 22:23:30, status 0
    make handoff-readback-eco            # 22:23:30 to 22:35:06, status 0

The last four and the picture ran beside the changed top's release run.
By hand afterwards, in the same folder: ``signoff run
signoff/ckpt_lane.toml --only lock --out build/signoff/ckpt_lane_lock``
(18:57, 2 of 2 passed), the physical figures of the changed top
(physical-eco-1, below) and two OpenSTA sessions on the worst path
(below).

CI at 8361f6e, the commit that records this build (``bash .ci/run`` in a
fresh clone, empty HOME, on the idle machine after the build), passed in
14.2 min (852 s).

Stage times, in seconds at 12 threads:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Level
     - Stages (s)
   * - Lane
     - synthesis 16, floorplan 15, placement 89, clock tree 66, route
       1,154, finish 76, GDS 6, views 70, 61 and 57 (SS, TT, FF);
       ``final.odb`` release 1.1's to the byte (``8fbc24ee308e6366...``)
   * - Release 1.1's top
     - synthesis 17, floorplan 21, placement 121, clock tree 496, global
       route 1,246, route 1,700, ECO 1,353, finish 55, GDS 15; its GDS was
       written at 19:47:24, 1 h 50 min after the make began
   * - Release 1.2's top
     - resynthesis of the changed RTL 12; ECO 4,512 (75.2 min, 19:47:39 to
       21:02:47: the patch, placement and repair in under a minute, detailed
       routing of 3,111 nets 42.5 min, extraction and timing, then the last
       round with its routing about 30 min), finish 72, GDS 17: 4,601 s
       from release 1.1's routed top to release 1.2's GDS, against 5,024 s
       for release 1.1's whole top from synthesis to GDS (0.92 of it). The
       detailed router walks the whole die in each iteration, however few
       nets it routes, so the ECO's two routing sessions (3,111 nets, then
       2) cost about as much as the top's own routing (1,700 s).

Sign-off, flat timing and own checks:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Run
     - Ended
     - Result
   * - lane-signoff-13
     - 18:27:49
     - SIGNOFF PASS, 28 passed, ``record`` 16 of 16 against release 1.1's
       rows; setup +44.2 ps (SS), hold +4.7 ps (FF), 66.1 mW
   * - lane-release-6 (``--release``)
     - 18:50:09
     - SIGNOFF PASS, 28 passed, mutants 29 of 30 and 18 of 20, counted by
       the block's testbench alone
   * - top-signoff-10 (release 1.1's rebuilt top)
     - 20:09:35
     - SIGNOFF OPEN: 30 passed, ``lock`` 2 of 2, ``record`` 17 of 17;
       ``lvs`` open on the lanes' 1,884 n-wells alone (the ``tool:`` row,
       tried again with signoff 1.6d, which counts the same 1,884); setup
       +16.2 ps at SS, hold +4.9 ps at FF, 278.20 mW, drop 1.473% (VDD)
       and 1.464% (VSS): the build of record's figures
   * - flat-11 (release 1.1's rebuilt top)
     - 
     - 96 passed, 37 open under ``views:lane_pins``, 0 failed; setup
       +16.2 ps (SS), hold +2.5 ps (FF) and +9.9 ps (TT), skew 56.5 ps
       (SS): flat-10's figures
   * - checks-9 (release 1.1's rebuilt top)
     - 
     - scan shift 9 of 9 and 37 of 37, physical figures 6 of 6 and 14 of
       14, four-state reset 34 of 34, BIST through the TAP 8 of 8 with
       IDCODE 0x15C4B001 read back, and 9 of 9 with a stuck read bit
   * - eco-signoff-1 (release 1.2's top)
     - 21:24:28
     - SIGNOFF OPEN: 30 passed, among them ``frozen`` 7 of 7, ``equiv`` 6
       of 6, ``faults`` 4 of 4, ``gatesim`` 24 of 24, ``bench`` 17 of 17,
       ``slack`` 96 of 96, ``electrical`` 25 of 25, ``drc`` 3 of 3 and
       ``lock`` 1 of 1; open: ``lvs`` on the lanes' 1,884 n-wells (the
       ``tool:`` row) and ``goals`` on cells added (491 against 150) and
       nets rerouted (2,929 against 400), both pending rows; ``record``
       wrote the changed top's first rows to ``runs/signoff.csv``
   * - flat-12 (release 1.2's top)
     - 
     - 96 passed, 37 open under ``views:lane_pins``, 0 failed, at SS, TT
       and FF: setup +11.3 ps (SS), hold +2.9 ps (FF) and +10.1 ps (TT),
       skew 56.5 ps (SS) and 36.9 ps (FF) over 11,710 registers and
       latches; view errors at the lane pins up to +3.1 ps of hold and
       +2.3 ps of setup, as in flat-11 within 0.1 ps
   * - checks-eco-1 (release 1.2's top)
     - 22:05:48
     - on its final netlist: scan shift of all 36 chains through the top's
       ports, 37 of 37 items,
       four-state reset 34 of 34, BIST through the TAP 8 of 8 with IDCODE
       0x25C4B001 read back, and 9 of 9 with a stuck read bit in lane 2,
       which sets that bank's flag alone
   * - eco-release-1 (``--release``)
     - 22:42:36
     - SIGNOFF FAIL: 31 passed, ``record`` 17 of 17 against eco-signoff-1's
       rows, mutants 29 of 30 and 19 of 20 counted by the block's
       testbench alone; failed ``lvs`` wells and ``goals`` (cells added and
       nets rerouted), since no pending row applies at a release
   * - handoff-7 (release 1.1's top)
     - 22:14:39
     - ``make handoff``: 29 views of both levels with a manifest, 8 min 45 s;
       not read back in this build
   * - handoff-eco-1 (release 1.2's top)
     - 22:35:06
     - ``make handoff-eco``: 29 views with a manifest, 8 min 50 s; the top's
       LEF equals handoff-7's byte for byte (``make handoff-eco-lef``); the
       read-back passed 26 items with 5 open under ``views:top_ports`` (east
       setup up to +2.7 ps, ``tdo`` +2.3 ps, west hold +2.3 ps against the
       +2 ps bar) and none failed, the items that release 1.1's read-back
       left open (handoff-6)
   * - physical-eco-1 (by hand)
     - 
     - the command of ``make check-physical-top`` on the changed top's
       ``final.odb``, out folder ``build/checks/physical/top_eco_final``:
       14 of 14 passed, SLVT 436 of 16,607 cells (2.63%), hold buffers 95.21
       of 2,118.61 um2 (4.49%), ``core_clk`` skew 25.7 ps (SS) and 20.3 ps
       (FF), ``hclk`` 5.1 and 3.8 ps, ``tck`` 5.6 and 4.1 ps

ECO figures
-----------

Measured in release build 4 (44cabac) by the stage's own reports and by
the changed top's sign-off (eco-5, eco-signoff-1). Earlier figures of the
same patch are in brackets.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Target
     - Measured
   * - Cells added, fill aside
     - at most 150
     - 491: 489 by the patch (27 in each bank's compare, 57 elsewhere),
       1 hold buffer of the repair and 1 buffer of the last round on a
       tapped net (``frozen``'s and ``goals``' figure in eco-signoff-1;
       489 in trial-eco-2, 490 in trial-signoff-eco-1)
   * - Cells removed, resized, moved
     - 0
     - 0, 0, 0 (eco-signoff-1; the stage also fails if an old cell moved
       or changed)
   * - Nets rerouted
     - at most 400
     - 3,111 routed by the stage, of which 819 are nets of new cells or
       nets whose pins changed and the rest every signal net of the 1,486
       old cells on those (eco-5); 2,929 counted as rerouted by the
       sign-off (eco-signoff-1), against 2,928 on the database routed by
       hand (trial-signoff-eco-1)
   * - Equivalence with the resynthesised RTL
     - pass
     - 6 of 6 items (eco-signoff-1; trial-eco-2 on the placed trial)
   * - Frozen ports, pins, pin order, outline, placement, clock tree
     - pass
     - 7 of 7 items, with the two new flops as the clock tree's listed
       exceptions (eco-signoff-1)
   * - ECO stage time
     - 
     - 75.2 min at 12 threads (eco-5): detailed routing 42.5 min, the last
       round about 31 min; 4,601 s with finish and GDS against 5,024 s for
       release 1.1's whole top from synthesis to GDS in the same build
       (release 1.1's own ECO stage 1,353 s). In release build 1 the stage
       stopped after 86, 38 and 36 min (eco-1 to eco-3).

The new flops joined top chain 33 between two ``core_clk`` flops, 72.5 um
of wire more, so that chain grows from 325 to 327 flops against a mean of
about 326; the chain report that the stage writes carries it, and the scan
shift check passed every top chain on the final netlist (checks-eco-1).


Timing, power and drop
----------------------

Release build 4 (eco-signoff-1 and flat-12 against top-signoff-10 and
flat-11, all at 44cabac):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1's top
     - Release 1.2's top
     - Target of the change
   * - Setup at SS, func, capture and bist (sign-off)
     - +16.2 ps
     - +11.3 ps
     - at least +14.2 ps: missed by 2.9 ps
   * - Setup at SS, shift (sign-off)
     - +64.3 ps
     - +57.1 ps
     - met
   * - Setup at TT and FF (sign-off)
     - +206.6 ps, +272.6 ps
     - +205.3 ps, +273.0 ps
     - met
   * - Hold at FF (sign-off)
     - +4.9 ps
     - +5.2 ps
     - at least +2.9 ps: met
   * - Hold at SS and TT (sign-off)
     - +22.6 ps, +11.8 ps
     - +23.1 ps, +12.2 ps
     - met
   * - Flat setup at SS, hold at FF and TT
     - +16.2 ps, +2.5 ps, +9.9 ps
     - +11.3 ps, +2.9 ps, +10.1 ps
     - 
   * - Cell area, wire length
     - 2,065.9 um2, 207,573 um
     - 2,124.6 um2, 211,828 um
     - 
   * - Power (workload, TT)
     - 278.20 mW
     - 278.22 mW
     - 
   * - Static drop, VDD and VSS
     - 1.473%, 1.464%
     - 1.473%, 1.464%
     - at most 1.8%

The change's paths themselves are not the worst. The overwrite compare, ring
2's ``occupancy[2]`` through the LVT compare to ``status_sticky[8]``, reads
+106.8 ps at SS after routing, and the path to ``host_rdata[8]`` +198.5 ps
(``eco_after_setup.rpt``). The worst path at SS is an old one that holds
no new cell and no rerouted net: ``u_sequencer.steps_requested[1]`` to
``history_exhausted``, the compare of the steps asked for against the
rings' occupancy. The same path reads +21.6 ps in release 1.1's top and
+11.3 ps in release 1.2's (an OpenSTA session on each top's ``final.odb``
and ``final.spef`` at SS, func), and its data arrive 10.2 ps later, the
clock edges within 0.1 ps. Its nets kept their wires, but their extracted
capacitance grew where the ECO's new and rerouted wires now run beside
them: the output of ``_15055_`` from 7.37 to 8.36 fF (29 to 31 coupling
capacitors), of ``_12970_`` from 6.61 to 6.89 fF and of ``_15058_`` from
4.32 to 4.55 fF, which slows six gates of the path by 0.2 to 3.4 ps each.
The stage repairs only new cells and changed nets and may not resize or
move an old cell, so it has nothing to mend this path with; the next
round would have to keep the new wires off these nets (a routing blockage
or a spacing rule on them while the ECO routes) or allow the path's old
gates to be resized, which the change's targets forbid. In eco-lvt-1 the
same figure, +11.3 ps, was written down as the compare path's; its report
was lost with its machine, and release build 4 shows the compare path at
+106.8 ps, so that attribution was most likely wrong.

Hold at FF improved by 0.3 ps on the new wires' load. Power rose by
0.02 mW and the drop by less than its last printed digit; the ECO's cells
lie in the north strip beside the cycle-table macros, away from the drop's
worst point in lane 2.

Checks
------

On release 1.2's patched RTL, ``make checks-eco-rtl`` passed: the four-state
reset check 34 of 34, BIST through the TAP 8 of 8 with IDCODE 0x25C4B001
read back, and 9 of 9 with a stuck read bit. Its bench passed 12 of 12 runs
with coverage 97.9% of lines and mutants 29 of 30 and 19 of 20, and the
four faults of the change were caught (``signoff run
signoff/shiso_ckpt_eco.toml --only lock,design,bench,faults`` and
``...,coverage,mutants``).

On the changed top's layout, in release build 4: its sign-off's gate
simulation passed 24 of 24 items and its bench 17 of 17 (eco-signoff-1),
and ``make checks-eco`` passed on its final netlist: scan shift of the
36 chains through the top's ports, 37 of 37 items, the four-state reset check 34 of 34, BIST through the
TAP 8 of 8 with IDCODE 0x25C4B001 read back, and 9 of 9 with a stuck read
bit in lane 2, which sets that bank's flag alone (checks-eco-1). Flat timing
of the changed top across both levels passed 96 items with 37 open under
the view-error bar and none failed (flat-12).


Not done or open
----------------

* The changed top reads SIGNOFF OPEN, not PASS: ``lvs`` on the lanes'
  1,884 n-wells, a ``tool:`` row shared with release 1.1's top, and
  ``goals`` on cells added (491 against 150) and nets rerouted (2,929
  against 400), both pending rows. The patch itself needs 489 cells, since
  synthesis keeps no adder net to tap, and the router needs every signal
  net of the old cells on changed nets routed again or it stops on their
  pins (DRT-1231).
* Setup at SS misses the change's own target of +14.2 ps by 2.9 ps
  (+11.3 ps), on an old path that holds no new cell and no rerouted net and
  slowed by the coupling of the ECO's new wires beside it (above). Every
  limit of the specification is met; the target is the change's own.
* ``make checks-eco`` does not run the physical figures. They were run by
  hand on the changed top's final database with the command of ``make
  check-physical-top`` and an output folder of their own (physical-eco-1):
  14 of 14 passed, SLVT 436 of 16,607 cells (2.63%), hold buffers 95.21 of
  2,118.61 um2 (4.49%), ``core_clk`` skew 25.7 ps (SS) and 20.3 ps (FF).
* The lane's sign-off and release run read ``lock`` not applicable: the link
  that put the clone beside the folder of locked limits was made after
  both had begun. ``lock`` alone on the lane passed 2 of 2 afterwards, and
  the runs of both tops passed it.
* The rows of release 1.1's designs in ``runs/signoff.csv`` still hold its
  first build (cb502eb), against which release build 4 passed ``record``;
  they were left as they are, since every rebuild since has met them within
  the check's tolerances, and renewing them from a later build would move
  the reference that release 1.1's rebuilds are judged by. The changed
  top's rows are those of eco-signoff-1.
* The TT views were judged against flat timing on release 1.1's build of
  record (flat-9, :doc:`flat_timing_tt`), on release 1.1's rebuilt top
  (flat-10, flat-11) and on the changed top (flat-12), where they miss the
  +2 ps bar by at most 0.3 ps.


Release build 1
---------------

Release 1.2 was first built in a fresh clone on 15 cores, with the thread count
pinned at 12 as in release 1.1's build of record. Its build folder began
empty. The build went in three commands in that one folder, not in one
``make signoff``, and the commits between them change no stage of release
1.1::

    make -j2 signoff THREADS=12     # at e0ad991, 22:13:50 UTC; stopped at 01:03
                                    # once the top's GDS was written (00:52:45)
    make -j2 signoff THREADS=12     # at 74f3a83, 01:03:22; release 1.1's stages
                                    # up to date, lane and top sign-off, then
                                    # the ECO stage failed at 02:30 (a)
    make eco-gds THREADS=12         # at 3acf24e, 02:34:21, the ECO again (b)
    signoff run signoff/ckpt_lane.toml --release -j 3 --out build/signoff/ckpt_lane_release
                                    # 01:22:57 to 02:08:29, beside the make

(a) The detailed router stopped in its third iteration, 86 minutes into
the stage, on a pin of a net that the patch had not touched::

    [ERROR DRT-1231] Pin record_count\[90\]$_SDFF_PN0_/D does not have access point

The router had left 2,146 markers after its first iteration and 1,766
after its second, over 819 rerouted nets. A new cell that abuts an old one
changes the old cell's pin access, and this flop's D pin had lost its
access points beside a new gate. Since 3acf24e the new cells and the
repair's buffers keep one site clear on each side (placement padding); in
a trial legalization 2 of the 489 new cells still abutted an old cell. The
make went on with the jobs that it had started (release 1.1's flat timing
and own checks) and ended with exit status 2.

(b) The second ECO, with the new cells padded, stopped at the same pin in the
same iteration (02:34:21 to 03:12:16, exit 2), after 2,285 markers in the
first iteration and 231 in the second. The padding did not change the
cause: the flop's output net is one of those that the compare taps, so the
flop's pins are accessed again, and its D pin's old wire ends on an access
point that the router no longer offers. Since 95de87a the stage also
removes the wires of the data and scan inputs of every old cell on a
rerouted net (clock and scan enable nets keep theirs), which is the cure
that the tool notes give for this error. That third ECO began at 03:18:16
(``make eco-gds THREADS=14``, the thread count raised for this trial)
with 2,228 nets to route. Its router passed that pin, left 3,945 markers
after its first iteration and 253 after its second, and stopped at 03:54
in its third iteration on another pin of a tapped flop, this time the scan
enable input, whose net keeps its wires::

    [ERROR DRT-1231] Pin u_cycle_table.g_ring\[1\].occupancy\[8\]$_SDFFE_PP0P_/SE does not have access point

So every input of a cell on a rerouted net is at risk, the scan enable and
clock pins too, and the next run must route those nets again as well (the
scan enable net whole, and the clock leaf nets of the tapped flops), or keep
the tapped flops' pin access some other way. No run was left for that
before this record was written.

The first make rebuilt release 1.1's databases from the empty folder:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Stages (s)
   * - Lane
     - synthesis 18, floorplan 13, placement 110, clock tree 71, route
       1,467, finish 51, GDS 5, views 79, 76 and 72; ``final.odb`` equal to
       release 1.1's to the byte (``8fbc24ee...``)
   * - Top
     - synthesis 19, floorplan 31, placement 176, clock tree 633, global
       route 1,126, route 3,088, ECO 2,437, finish 57, GDS 14: 7,601 s
       (2 h 7 min); the top's GDS 2 h 39 min after the make began

The rebuilt top is the ECO's start. Its floorplan, placement and clock
tree databases equal the build of record's byte for byte; from global
route on the databases differ in their bytes, but the final netlist
(``final.v``, 16,259 cells) and the final DEF equal the build of
record's to the byte (``scripts/compare_netlists.py``: 16,259 cells of the
same names and types in both). Its ECO stage judged and left the build of
record's figures (-80.8 ps before repair, +16.5 ps and +6.2 ps repaired,
+16.2 ps and +6.2 ps routed).

Sign-off of release 1.1's lane and rebuilt top, in the second make:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Run
     - Time
     - Result
   * - lane-signoff-11
     - 13 min
     - SIGNOFF PASS, 29 checks, ``record`` 16 of 16
   * - lane-release-4 (``--release``)
     - 46 min
     - SIGNOFF PASS, 29 checks, mutants 29 of 30 and 18 of 20
   * - top-signoff-8 (rebuilt release 1.1 top)
     - 38 min
     - SIGNOFF OPEN: 30 passed, ``record`` 17 of 17 against release
       1.1's rows of ``runs/signoff.csv``, ``lvs`` open on the lanes'
       1,884 n-wells alone; setup +16.2 ps at SS (shift +64.3 ps), hold
       +4.9 ps at FF, cell area 2,065.9 um2, wire 207,573 um, power
       278.20 mW, drop 1.473%, the build of record's figures
   * - flat-10 (rebuilt release 1.1 top)
     - 19 min
     - 96 passed, 37 open under ``views:lane_pins``, 0 failed, at SS, TT
       and FF: setup +16.2 ps (SS), hold +2.5 ps (FF) and +9.9 ps (TT),
       skew 56.5 ps (SS); the build of record's figures at SS and FF
       (flat-8) and at TT (flat-9)
   * - checks-8 (rebuilt release 1.1 top)
     - 34 min
     - scan shift 9 of 9 and 37 of 37, physical figures 6 of 6 and 14 of
       14, four-state reset 34 of 34, BIST through the TAP 8 of 8 with
       IDCODE 0x15C4B001 read back, and 9 of 9 with a stuck read bit in lane 2, which sets flag 29 alone



After the third ECO
-------------------

The runs below were made by hand on copies of the databases that eco-3
left in release 1.2's first build folder, to find what the stage needs before the
release's make runs it again. Their logs and databases were on the build
machine, which was replaced before this record was written; the figures
are those written down when each run ended.

eco-4
  Detailed routing alone, from eco-3's placed database, with every signal
  net of the 1,486 old cells on a changed net losing its wires, scan
  enable and clock leaf nets included (883 nets more, 3,111 in all): the
  net selection and the routing session of 2ea3e6e, run by hand before
  that commit. The router left 4,801, 395, 232, 9 and 0 markers after its
  five iterations and no net unrouted, in 84.8 min at 7 threads on a
  machine shared with another run.

trial-signoff-eco-1
  ``signoff run signoff/shiso_ckpt_eco.toml`` on eco-4's database after
  the finish stage and GDS (the patch's gates then RVT): 28 checks passed,
  ``frozen`` 7 of 7 and ``equiv`` 6 of 6 among them, with DRC, IR drop,
  power, gate simulation, bench, mutants and faults. It failed ``slack``
  (setup -112.4 ps at SS, from ring 2's ``occupancy[2]`` to
  ``status_sticky[8]/D`` through 13 new gates) and ``electrical`` (max slew
  0.3476 ns against 0.32 ns at the 7 pins of one net, ``_00672_``, the QN
  output of ``record_count[19]``, which read 0.175 ns before the change),
  and ``record`` (no row for ``shiso_ckpt_eco`` yet); ``lvs`` read open on
  the lanes' n-wells and ``goals`` on ``cells_added`` 490 and
  ``nets_rerouted`` 2,928.

eco-lvt-1
  The same routed wires with the patch's gates swapped to their LVT
  masters and timed on the extracted parasitics: setup +11.3 ps at SS and
  hold +4.8 ps at FF. Setup misses the change's bar of +14.2 ps by 2.9 ps
  on what was written down as the same compare path (release build 4 shows
  the compare at +106.8 ps and +11.3 ps on an old path, below); hold meets
  +2.9 ps. The patch's gates are LVT
  since 7b7a52f.

eco-fix-1
  The last round (``flow/shiso_ckpt_eco/fix.tcl`` of d66a560) on eco-lvt-1's
  database: it found one net within 5% of the slew limit (``_00672_``,
  348.7 ps), put in the buffer beside its driver, legalized it with every
  other cell locked, and the global router routed the two nets. The
  detailed router left 28 markers after its first iteration, which took
  more than 40 minutes at 6 threads beside another run, since each
  iteration walks the whole die; it was in its second iteration when the
  session's runs ended, so the round has not been seen to end.


Release builds 2 and 3
----------------------

Release build 2 began in a fresh clone with an empty build folder,
``make -j2 signoff THREADS=12`` at 3eb3c1e, at 04:25:38 on 22 December.
At 06:58:54, while the make was in release 1.1's top ECO stage, the
checkout moved to d66a560 (the LVT gates and the last round of the ECO
stage, which release 1.1's stages do not read), so that build was not of
one commit. Release 1.1's stages took: top placement 226 s, clock tree
753 s, global route 1,205 s, route 3,210 s and ECO 3,085 s at 12 threads,
and the rebuilt top's sign-off (top-signoff-9) read SIGNOFF OPEN with 30
checks passed and ``lvs`` open on the lanes' n-wells. Release 1.2's ECO
stage began at about 08:35. The build machine was shut down before that
stage ended, and none of the build's files were kept.

Since 3ef353f the ECO stage and the changed top's sign-off start once the
top's flow is built, beside release 1.1's top sign-off instead of after
it, and ``scripts/release_1_2.sh`` runs the release's commands in order
(the make, the lane's ``--release`` run once the lane's sign-off has
ended, then the changed top's ``--release`` run, the hand-off of both tops,
the LEF compare, the read-back and the picture) with each command's times
and exit status.

Release build 3 began on the replacement machine (15 cores, 47 GB) in a
fresh clone of 3ef353f with an empty build folder, ``make -j2 signoff
THREADS=12`` at 14:13:20 on 22 December. From release build 2's times,
the make needs about six hours to reach the end of the changed top's
sign-off and flat timing, which is more than was left of the working
session, so this build was run for the lane's figures only. The lane's
stages took: synthesis 14 s, floorplan 16 s, placement 89 s, clock tree
67 s, route 1,704 s, finish 72 s, GDS 6 s, and its ``final.odb`` equals
release 1.1's to the byte (sha256 ``8fbc24ee308e6366...``). Its sign-off
(lane-signoff-12) read SIGNOFF PASS with 28 checks passed, ``record`` 16 of
16 against release 1.1's rows, and ``lock`` not applicable because the
clone did not lie beside the folder of locked limits. Release 1.1's top
stages took, beside it: floorplan 24 s, placement 201 s, clock tree 639 s,
global route 1,125 s and route 2,496 s; its ECO stage was running when this
record was written (16:45), and the build ends with the working session.
The lane's ``--release`` run beside it (``signoff run signoff/ckpt_lane.toml --release -j 6 --out build/signoff/ckpt_lane_release``, 16:44:20 to 16:57:27, lane-release-5) read SIGNOFF PASS with 28 checks, mutants 29 of 30 and 18 of 20, counted by the block's testbench alone.

CI at 92846cb (``bash .ci/run`` in a fresh clone, empty HOME, beside the
lane's route) passed in 19.6 min (1,176 s).

