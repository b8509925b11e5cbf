Clean rebuild and release 1.0 (release-1)
==========================================

The whole design was rebuilt from an empty build folder by one command in a
fresh clone of f1f0ca2, on 15 cores with the thread count pinned at 12::

    git clone ... && cd ... && make -j2 signoff THREADS=12
    make handoff THREADS=12 HANDOFF_DEPS=
    make handoff-readback

``make -j2`` lets the lane's sign-off run beside the top's flow. The release
runs (``signoff run --release``) then ran on the same build folder at the
commits that added the bench's fault runs.

Rebuild (make signoff)
----------------------

``make signoff`` started at 21:40:24 UTC and ended with exit 0 at 00:46:56,
3 h 6 min in all. The stage times:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Stage
     - Time
     - Result
   * - Lane synthesis to GDS (lane-build-2)
     - 30 min
     - detailed route 1,557 s of it; the database and figures equal
       lane-build-1's
   * - Lane sign-off (lane-signoff-7)
     - 7 min, beside the top's flow
     - SIGNOFF PASS, 29 checks, lock included; every figure equal to
       lane-signoff-6
   * - Lane views
     - 2 min
     - SS, TT and FF, one session each, from the lane's ``final.odb``
   * - Top synthesis to GDS (top-build-6)
     - 117 min
     - floorplan 21 s, placement 138 s, clock tree 530 s, global route
       936 s, route 2,738 s, ECO 2,582 s, finish 70 s, GDS 19 s
   * - Top sign-off (top-signoff-4)
     - 19 min
     - SIGNOFF OPEN: 30 checks passed, lock included, and the lanes' n-wells
       open under their ``tool:`` row
   * - Own checks (flat-5, checks-4)
     - 15 min
     - flat timing 56 of 56, the scan select proof, scan shift of 8 lane and
       36 top chains, physical figures, four-state reset 34 of 34, BIST clean
       and with a stuck bit

Every stage of the top repeated top-build-5 to the picosecond although the
thread count differed (8 and 14 then, 12 now): global route -2.8 ps, the
ECO's repair +21.9 ps judged and +19.1 ps after routing, hold +16.7 ps at FF,
0 markers. The sign-off figures equal top-signoff-3's and
``runs/signoff.csv``, so ``record`` passed at both levels:

.. code-block:: text

   SIGNOFF PASS ckpt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  lvs          6 of 7 items passed, 650 s
           fail wells: 1884 n-wells reach no tap (fill every row): ... [open: tool: ...]
   figures: ... die_area_um2=74937 ... power_mw=278.12 ... setup_slack_ns=0.019124 hold_slack_ns=0.00964 ...
   SIGNOFF OPEN shiso_ckpt (not signed off): 30 passed; open: lvs; not applicable: frozen, antenna, faults

Two earlier starts stopped in make before any result. At 39e0be7 the lane
views' default source was the lane's newest database when make started, in
an empty folder its floorplan, and the views other than the LEF had no rule
(``No rule to make target 'build/abstract/ckpt_lane_SS.lib'`` under -j2). At
4b8d3cd the clock tree stage named the lane's register arrivals, which had
no rule either. Both are fixed in ``flow/shiso_ckpt.mk`` and the Makefile,
and ``make -n -j2 signoff`` in an empty clone now runs to its end. A stage
whose input file is missing now fails instead of hashing the error.

Release runs
------------

The bench's fault runs (:doc:`testbench_mutants`) came after the rebuild
started. They change the bench, the macro models and the design files, none
of which is an input of a flow stage, so the release runs used the rebuilt
databases as they were. Each ran in a clone of its commit whose build folder
is a link to the rebuild's:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Commit
     - Verdict
   * - lane-release-1
     - c12deab
     - ``signoff run signoff/ckpt_lane.toml --release -j 3``: SIGNOFF PASS,
       29 checks. Mutants by the block bench alone 29 of 30 and 18 of 20,
       gate simulation 22 of 22, every figure equal to the record
   * - top-release-1
     - 3e73e00
     - ``signoff run signoff/shiso_ckpt.toml --release -j 8``: SIGNOFF FAIL,
       30 passed, failed ``lvs`` on the lanes' 1,884 n-wells. Mutants 29 of
       30 and 17 of 20, gate simulation 22 of 22, every figure equal to the
       record

3e73e00 differs from c12deab in the Makefile's order of the two sign-off
runs alone. A ``--release`` run refuses ``--record`` (``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``), so the first lane start stopped at once and ran again without it.

The top is therefore not signed off. The one item that fails is the
lanes' 1,884 n-wells, which the top's run counts without the taps inside
the lanes (:doc:`top_build_5`, top-wells-3 to 5); at a release a pending row
does not hold an item open.

Hand-off (handoff-4)
--------------------

``make handoff THREADS=12 HANDOFF_DEPS=`` took 11 min after the rebuild
(00:46:56 to 00:57:56) and wrote 29 files with ``MANIFEST.txt``, which names
f1f0ca2 with a clean checkout and each database by sha256. The lane's
``final.odb`` has the same sha256 as lane-build-1's (``8fbc24ee...``). The
top's database and both GDS files differ from top-build-5's in their bytes,
with every figure above equal. ``make handoff-readback`` took 1 min and
passed 15 of 15, the top's timing from its own netlist, SPEF and the lane's
Liberty against top-signoff-4:

.. code-block:: text

   PASS handoff_readback timing func setup SS all: +19.12 ps against +19.12 ps in setup/func/SS, difference -0.00 ps
   PASS handoff_readback timing func hold FF all: +16.71 ps against +16.71 ps in hold/func/FF, difference -0.00 ps
   15 passed, 0 failed

Own checks at the release commit (checks-5)
-------------------------------------------

The own checks of release-1 ran with the macro models of f1f0ca2. The fault
code added later is idle without its plusargs, but the checks simulate those
models, so they ran again at 3e73e00 on release-1's final databases and
netlists (``CHECKS=build/checks_release``), 00:59 to 01:15 UTC. All passed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Scan shift, lane
     - 9 of 9: 8 chains of 323 and 324 flops
   * - Scan shift, top with the lanes' netlists
     - 37 of 37: 36 top chains of 325 to 327 flops and the lane chains
   * - Physical figures
     - lane 6 of 6, top 14 of 14 (SLVT 2.90%, hold buffers 2.40%, skew
       27.8 ps at SS)
   * - Four-state reset
     - 34 of 34 outputs known after reset
   * - BIST through the TAP
     - clean run 7 of 7; a stuck read bit in lane 2 bank 1's meta ring sets
       its flag alone, 8 of 8
