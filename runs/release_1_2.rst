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

Build
-----

Release 1.2 was built in a fresh clone on 15 cores, with the thread count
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


ECO figures
-----------

The patch is the same in all three ECO runs, and so are the figures up to
routing. The trial rows come from the patch of 246a099, placed and legalized
on release 1.1's build of record without routing and filled, and judged by
``signoff run signoff/shiso_ckpt_eco.toml --only equiv,frozen`` and
``--only frozen,goals`` (trial-eco-2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Measured
   * - Cells added, fill aside
     - at most 150
     - 489 by the patch (27 in each bank's compare, 57 elsewhere), and
       one hold buffer of the repair: 490 (trial-eco-2: ``cells_added``
       489)
   * - Cells removed, resized, moved
     - 0
     - 0, 0, 0 (trial-eco-2; the stage fails if an old cell moved or
       changed)
   * - Nets rerouted
     - at most 400
     - 819 nets of new cells and nets whose pins changed (runs 1 and 2);
       2,228 with the inputs of the cells they reach (run 3); the routed
       figure was not measured
   * - Equivalence with the resynthesised RTL
     - pass
     - 6 of 6 items, 1,541 registers (trial-eco-2)
   * - Frozen ports, pins, pin order, outline, placement, clock tree
     - pass
     - 7 of 7 items, with the two new flops as the clock tree's listed
       exceptions (trial-eco-2)
   * - ECO stage time
     - 
     - run 1 stopped after 86 min (13 min to routing, then the router),
       run 2 after 38 min, run 3 after 36 min at 14 threads; release 1.1's
       whole top took 2 h 7 min to GDS in the same folder, its own ECO
       41 min

The new flops joined top chain 33 between two ``core_clk`` flops, 72.5 um
of wire more, so that chain grows from 325 to 327 flops against a mean of
about 326; the chain report that the stage writes carries it.


Timing, power and drop
----------------------

Before routing, on release 1.1's extracted parasitics with the new nets
unrouted, the stage read setup +16.2 ps at SS and hold +6.2 ps at FF after
its repair (the patch alone left hold at +1.1 ps, mended by one buffer);
release 1.1's top reads +16.2 ps and +4.9 ps in its sign-off. No routed
figure of release 1.2 exists: neither timing at SS, TT and FF in every mode,
nor power and static drop, nor flat timing of the changed top were run,
because no ECO reached the end of routing.

Release 1.1's rebuilt top, the start, reads setup +16.2 ps (SS), hold
+4.9 ps (FF), power 278.20 mW and drop 1.473% (VDD) and 1.464% (VSS) in
top-signoff-8, and flat timing +16.2 ps and +2.5 ps (flat-10).


Checks
------

On release 1.2's patched RTL, ``make checks-eco-rtl`` passed: the four-state
reset check 34 of 34, BIST through the TAP 8 of 8 with IDCODE 0x25C4B001
read back, and 9 of 9 with a stuck read bit. Its bench passed 12 of 12 runs
with coverage 97.9% of lines and mutants 29 of 30 and 19 of 20, and the
four faults of the change were caught (``signoff run
signoff/shiso_ckpt_eco.toml --only lock,design,bench,faults`` and
``...,coverage,mutants``). CI at 3acf24e (``bash .ci/run``, fresh clone,
empty HOME) passed in 26 min, with the changed top's bench, coverage and
mutants among its steps, beside the ECO.

The checks of the changed top's layout (scan shift of every chain, BIST
through the TAP and the reset check on its final netlist, flat timing) and
its full sign-off, release run, hand-off and read-back did not run.


Not done or open
----------------

* No ECO run reached the end of routing (above), so release 1.2 has no
  routed database, no GDS and no sign-off of its top, and none of its
  layout checks, release runs, hand-off or read-back ran. The next run
  must reroute the scan enable and clock pins' nets of the tapped cells
  too, or keep their pin access.
* ``runs/signoff.csv`` has no row for ``shiso_ckpt_eco``; the make records
  one in the changed top's first sign-off run. The rows of release 1.1's
  designs still hold its first build (cb502eb), against which the build of
  record (top-signoff-7) and the rebuilt top (top-signoff-8) passed
  ``record``; they were not renewed.
* The change's goals of 150 cells and 400 nets are missed by the patch
  itself (``signoff/pending``).
* The TT views were judged against flat timing on release 1.1's build of
  record (flat-9, :doc:`flat_timing_tt`) and on the rebuilt top (flat-10),
  where they miss the +2 ps bar by at most 0.2 ps.

