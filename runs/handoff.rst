Hand-off views and their read-back (handoff-1, handoff-2)
=========================================================

``make handoff HANDOFF_DEPS= HANDOFF=build/handoff_dev THREADS=2`` wrote the
views of both levels from the databases already built, without rebuilding
them: the lane's ``final.odb`` of lane-build-1 (SIGNOFF PASS in
lane-signoff-5) and the top's ``final.odb`` of top-build-2 (SIGNOFF FAIL on
static drop in top-signoff-2). The manifest records both databases by sha256
(``8fbc24ee...`` and ``cd11a988...``) with the verdict of the sign-off run
that judged each. The constraints read were those of 53f9042, whose ``shift``
mode times ``hclk`` and ``core_clk`` as one clock, so the top's
``shiso_ckpt_shift.sdc`` is not the constraint set that top-signoff-2 judged.
The other three modes are unchanged since that run. The hand-off scripts were
not yet committed. ``make handoff-readback`` then read the views back.

Supply pins and annotation (handoff-1)
--------------------------------------

The first run wrote the top's LEF straight from ``write_abstract_lef``, which
lists every supply wire as pin. The read-back failed on it:

.. code-block:: text

   FAIL handoff_readback pins shiso_ckpt: supply VDD on M1, M2, M6, M8, M9, planned on M9
   FAIL handoff_readback pins ckpt_lane: supply VDD on M1, M2, M6, planned on M6
   FAIL handoff_readback timing func setup SS annotation: 33 drivers without full parasitics: ahb_hburst[0], ...

The chip feeds the block from its bumps on the M9 straps alone, so
``flow/handoff/write_top_views.tcl`` now keeps only the M9 shapes in the
supply pins, and the other layers stay under the obstructions. The lane's LEF
is the one that the top was built and signed off with, and it lists its M1
and M2 rails too, so the read-back's plan takes M1, M2 and M6 for the lane
rather than altering that file. Of the 33 drivers without parasitics, 9 are
the unread AHB-Lite inputs and 24 are top buffers (``place3532`` and others)
whose output nets have no load, so they have no wire to extract. Flat timing
had reported the same 24 (flat-2). The read-back now fails only on a driver
that has a load.

Result (handoff-2)
------------------

The second run took 640 s in 13 OpenROAD sessions on 2 threads and listed 29
files in ``MANIFEST.txt``. The read-back passed 15 items:

.. code-block:: text

   PASS handoff_readback manifest: 29 files present with their sha256
   PASS handoff_readback signed shiso_ckpt/shiso_ckpt.gds: same as the build/shiso_ckpt/final.gds that build/signoff/shiso_ckpt/report.json judged
   PASS handoff_readback pins ckpt_lane: 736 ports on their planned side and layer (289 west, 288 east, 159 north, 0 south); VDD and VSS on M1, M2, M6; M1 to M6 obstructed; 184.464 x 74.52 um
   PASS handoff_readback pins shiso_ckpt: 2483 ports on their planned side and layer (1153 west, 1152 east, 178 north, 0 south); VDD and VSS on M9; M1 to M9 obstructed; 196.56 x 381.24 um
   PASS handoff_readback timing func setup SS annotation: 0 drivers with loads lack parasitics; 33 drive nothing (ahb_hburst[0], ahb_hburst[1], ahb_hburst[2] and others)

Both GDS files and the lane's LEF and three Liberty views are the files that
the sign-off runs read. The top was timed in ``sta`` from its own netlist,
SPEF and ``func`` SDC of the hand-off, with the lanes by the hand-off's lane
Liberty, one session a corner:

.. list-table::
   :header-rows: 1

   * - Check, corner
     - Paths
     - Read back
     - top-signoff-2
     - Difference
   * - Setup, SS
     - worst (``bist_mode`` into lane 3)
     - -1.03 ps
     - -1.03 ps
     - 0.00 ps
   * - Setup, SS
     - worst output (``east_data[13]``)
     - +118.89 ps
     - +119.51 ps
     - -0.62 ps
   * - Hold, FF
     - worst (``write_sum_low[2]`` to ``record_count[21]``)
     - +0.06 ps
     - +0.06 ps
     - 0.00 ps
   * - Hold, FF
     - worst output (``ahb_irq``)
     - +52.26 ps
     - +52.26 ps
     - 0.00 ps

Every path agrees within the 1 ps that the read-back allows. The output path
moves by 0.62 ps because the hand-off SDC refers the port budgets to one
register chosen for SS and FF together, where sign-off chooses one for each
corner. The read-back compares views with sign-off and does not judge the
design, so the -1.03 ps of setup passes here and stays open in
``signoff/pending``.

``make handoff-readback-selftest`` fed the read-back a copy of the views with
``west_data[5]`` of the lane's LEF mirrored onto the east edge
(``tests/cases/handoff/move_pin.py``), and a copy without the top's LEF. Both
failed as they must, and so did the manifest script on the missing LEF:

.. code-block:: text

   FAIL handoff_readback pins ckpt_lane: west_data[5] at (184.380, 61.440) on the east edge, planned on the west edge
   FAIL handoff_readback manifest shiso_ckpt/shiso_ckpt.lef: missing
   FAIL handoff_manifest shiso_ckpt/shiso_ckpt.lef is missing

A crash of the timing session (a Tcl error on a port among the unannotated
drivers, since fixed) also failed the read-back, as a session that can't
finish must.

Not checked
-----------

* Timing in ``shift``, ``capture`` and ``bist``, at TT, and hold at SS were
  not read back. The ``shift``, ``capture`` and ``bist`` SDC files were
  written but read by no session after that.
* The top's and the lane's own Liberty views were not compared with timing
  of their netlists, and the lane's SPEF and the netlists with supply pins
  were not read.
* Pins are checked for edge, layer and direction, not for their position
  along the edge, so the west and east pins were not checked to lie beside
  their own lane.
* The GDS files were compared by sha256 with those that sign-off judged, not
  read again.
* The 24 top buffers that drive nothing were a weakness of top-build-2's
  netlist; the ECO of top-build-5 removes such cells.

Views of top-build-5 (handoff-3, f875fe1)
-----------------------------------------

``make handoff HANDOFF_DEPS= THREADS=8`` wrote the 29 views of lane-build-1
and top-build-5 in about 9 minutes, and ``make handoff-readback`` passed all
15 items against lane-signoff-6 and top-signoff-3::

    PASS handoff_readback timing func setup SS all: +19.12 ps against +19.12 ps in setup/func/SS
    PASS handoff_readback timing func hold FF all: +16.71 ps against +16.71 ps in hold/func/FF
    PASS handoff_readback timing func hold FF annotation: 0 drivers with loads lack parasitics;
         9 drive nothing (ahb_hburst[0], ahb_hburst[1], ahb_hburst[2] and others)
    15 passed, 0 failed

What handoff-2 left unchecked above was not checked here either.

Top view against flat timing (views-1)
--------------------------------------

The read-back has a part ``views`` that compares the top's own Liberty view
(``shiso_ckpt_SS.lib`` and ``_FF.lib``, written by ``write_timing_model``)
with flat timing of the whole block at each of its 2,483 ports. One ``sta``
session times the view as a single cell in a wrapper with the block's ports
(``shiso_ckpt_context``), and another times the hand-off's top netlist with
every lane copy as the lane's netlist, with the SPEF of both levels and the
lanes' memory derate of ``flat_timing.tcl``. Both read the mode SDC of the
hand-off. Its port budgets refer to a register inside the block
(``-reference_pin``), which the view has no pin for, so the part writes the
SDC again without the reference and both sessions time the budgets from the
ideal edge at the clock port. The slacks below are therefore not sign-off
figures. The view session also leaves out the three statements that name
pins inside the block, and it keeps the mode's derates off the view cell.
Each port's slack is that of the worst path from an input or to an output
(``find_timing_paths``, one path a group), not the pin's slack property.

The error is the view's slack minus the flat slack at the same port. A
group fails when its largest error is above +2.0 ps (view optimistic) or
when the error at its port of worst flat slack is below -10.0 ps (view
pessimistic). ``scan_en`` and ``test_mode`` are constant in ``func`` and have
no path in either session, and the three clock ports are not timed as data.

``make handoff-readback READBACK_OUT=build/readback_h3/readback`` read back
``build/handoff``, written at 8bc7f35 from the lane database ``8fbc24ee...``
and the top database ``86afa9ed...`` (``MANIFEST.txt``). The earlier 15
items passed as before. The views part ran the ``func`` mode at SS and FF,
two sessions at a time on one thread each, in 830 s, of which each flat
session took about 13 minutes. It failed 22 items and passed 6:

.. code-block:: text

   FAIL handoff_readback views func SS east setup: largest error +63.5 ps at east_data[13], above +2.0 ps (view optimistic)
   FAIL handoff_readback views func SS west hold: largest error +57.5 ps at west_data[22], above +2.0 ps (view optimistic)
   FAIL handoff_readback views func SS TAP setup: largest error +441.0 ps at trst_n, above +2.0 ps (view optimistic)
   PASS handoff_readback views func SS annotation: 0 drivers with loads lack parasitics; 9 drive nothing

.. list-table:: Error of the top's view in ``func``, ps, at the port of worst flat slack and the largest over the group
   :header-rows: 1
   :widths: 16 8 14 14 14 14

   * - Group
     - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - West
     - 1,153
     - +21.9, +21.9
     - +50.1, +57.5
     - +19.4, +19.4
     - +25.1, +26.9
   * - East
     - 1,152
     - +63.5, +63.5
     - +25.5, +34.1
     - +29.8, +30.2
     - +19.5, +23.6
   * - AHB-Lite
     - 96
     - +13.2, +284.8
     - +26.4, +33.4
     - +261.3, +261.3
     - +10.7, +14.5
   * - TAP
     - 4
     - +441.0, +441.0
     - +18.2, +27.1
     - +262.4, +262.4
     - +8.5, +10.8
   * - Scan
     - 72
     - +62.8, +62.8
     - +38.0, +62.3
     - +32.1, +32.1
     - +16.4, +34.6
   * - ``core_rst_n``
     - 1
     - +435.3, +435.3
     - no path
     - +260.7, +260.7
     - no path

At the worst port of every group with a path the view is optimistic, and
every such group fails on its largest error. Two causes were seen in the
paths of ``build/readback_h3/dev``:

* The reset bounds (``core_rst_n``, ``trst_n`` and ``hresetn`` into their
  ``core_clk`` synchronizers) are ``set_max_delay -ignore_clock_latency``.
  The view folds the block's clock latency and the path's delay into one
  check against its clock pin, which the exception can't take apart. At SS
  the view applies +304.0 ps of setup to the 10,941.18 ps bound of
  ``trst_n``, where flat timing applies -20.5 ps at the synchronizer and
  116.5 ps more of path. A Liberty view can't carry such a bound, so an
  integrator must time these three ports from the netlist or keep the
  block's bound. Without ``hresetn`` and ``trst_n`` the largest setup error
  is +36.6 ps (``ahb_hrdata[14]``) in AHB-Lite and +40.8 ps (``tdo``) in the
  TAP group at SS. The same folding makes ``scan_in[32]``, whose top chain
  starts on an ``hclk`` register under a 2,500 ps bound from ``core_clk``,
  read 1,488.6 ps below flat timing at SS. It is not the scan group's worst
  port, so the bar does not judge it.
* The view carries none of the block's variation. ``east_data[13]`` leaves
  the view 739.7 ps after its clock pin at SS and the flat netlist 803.0 ps
  after the clock port. The lane view showed the same in flat-3, because
  ``write_timing_model`` sets the derates aside while it writes the arcs.
  The views that add the block's own derates and a second clocked-output arc
  per output are meant to remove this share. The rest of the error was not
  split further.

The part also ran ``capture`` and ``bist`` at SS and FF
(``handoff_readback.py --parts views --view-modes capture,bist --jobs 4``,
in ``build/readback_h3/modes``, 836 s). They fail the same 22 items a mode,
with the figures of ``func`` at every port but one. In ``capture``,
``core_rst_n`` is a core input with a 375 ps budget in place of the reset
bound, and its setup error falls from +435.3 to +20.4 ps at SS (+260.7 to
+13.0 ps at FF), which leaves the share of the missing variation.

``make handoff-readback-selftest READBACK_SELFTEST=build/readback_h3/selftest``
now also reads a copy of the hand-off whose SS view is timed as for a clock
50 ps late (``tests/cases/handoff/late_clock.py``: 1,224 clocked output
arcs 50 ps later, 1,215 setup checks 50 ps earlier and 1,246 hold checks
50 ps later). The part failed on it as it must, with the west setup error
moved by exactly the 50 ps:

.. code-block:: text

   handoff_readback fails its bad input as it should: FAIL handoff_readback views func SS west setup: largest error +71.9 ps at west_cycle_end, above +2.0 ps (view optimistic)
   FAIL handoff_readback views func SS AHB-Lite hold: error -23.6 ps at the worst port ahb_hwdata[29], below -10.0 ps (view pessimistic)

The self-test asks for at least 40 ps of west setup error. The views of this
hand-off show +21.9 ps, so the misses that they already have can't satisfy
it.

Not checked:

* ``shift`` was not compared. The view is written in ``func`` alone, with
  ``scan_en`` held at 0, so it has no shift paths to compare.
* TT was not run, and the TT view was not read.
* The flat session does not apply the lane's own SDC, as in flat timing, and
  the three statements that name pins inside the block were left out of the
  view session. The false path through the lanes' ``scan_in`` pins is one of
  them, and the 32 ``scan_in`` ports into the lanes have no setup path in the
  view either.
* The bar looks for pessimism only at each group's worst port, so a view
  that reads low elsewhere (``scan_in[32]`` above) passes it.
* The part was not run against views with the block's derates or the second
  output arc, which were not yet written.

Changed views (views-2)
-----------------------

Views-2 reads back the same hand-off with its Liberty views written by the
scripts of bb0272c: the lane's from release-1's lane database
(``flow/abstract/write_views.tcl``), and the top's from release-1's top
database over them (``flow/handoff/write_top_views.tcl``, 4,908 arcs redone
at each corner). The part now gives the clock ports the views' slew in both
sessions instead of the SDC's driving cell, and lists the three reset
inputs, which ``set_max_delay -ignore_clock_latency`` bounds, without
judging them. ``handoff_readback.py --parts views --view-modes func --jobs
4`` took 16 min:

.. list-table:: Error of the top's view in ``func``, ps, at the port of worst flat slack and the largest over the group
   :header-rows: 1
   :widths: 16 8 14 14 14 14

   * - Group
     - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - West
     - 1,153
     - +4.4, +4.6
     - -2.8, -2.7
     - +2.0, +2.0
     - -1.1, -0.9
   * - East
     - 1,152
     - -2.6, -1.8
     - +5.0, +5.4
     - -1.3, -0.4
     - +2.0, +2.4
   * - AHB-Lite
     - 95
     - +0.3, +1.1
     - +0.3, +0.7
     - +0.1, +0.7
     - +0.2, +0.3
   * - TAP
     - 3
     - +2.2, +2.2
     - +0.6, +1.7
     - +1.5, +1.5
     - +0.4, +1.1
   * - Scan
     - 72
     - +1.6, +2.1
     - -0.2, +1.0
     - +1.1, +1.3
     - -1.3, +0.3
   * - Reset (not judged)
     - 3
     - +425.5, +425.6
     - +0.5, +0.5
     - +257.1, +260.0
     - +0.4, +0.4

The errors fell from up to +63.5 ps of setup and +57.5 ps of hold to +4.6 ps
and +5.4 ps. What is left sits at the west and east ports, which meet the
lanes, and has the sign of the lane view's late clock (:doc:`flat_timing_view_error`),
so the bar stands open under ``views:top_ports`` in ``signoff/pending``. Views-2
set a derate of 1.0 on the view cells, as the first version of the changed
views asked; the views of release 1.1 are divided by the parent's 5%
instead, which gives the same arrivals. The
part reports its misses there as open, and the self-test runs without the
list. The reset inputs read hundreds of ps of setup high because the view
folds the clock latency into checks that the bounds leave out; the chip must
keep these ports' bounds from the block's SDC.

Release 1.1's build of record (handoff-6, views-4)
--------------------------------------------------

``make handoff`` wrote the 29 views of the build of record from the
databases of 212d144 (:doc:`release_1_1`), whose lane views hold the tap
buffer's effective load at the clock pin. ``make handoff-readback`` passed
26 items with 5 open under ``views:top_ports`` (21:05 to 21:17 UTC, beside
flat timing and the top's release run). A first read-back, started while the
top's sign-off run was still writing its report, failed the six items that
read that report and is not counted. The top's timing from its own netlist,
SPEF and the lanes' Liberty read +16.17 ps of setup at SS and +5.08 ps of
hold at FF against sign-off's +16.17 and +4.93 ps. The views part,
``func``, ps, at the port of worst flat slack and the largest over the
group:

.. list-table:: Error of the top's view of the build of record (views-4)
   :header-rows: 1
   :widths: 16 8 14 14 14 14

   * - Group
     - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - West
     - 1,153
     - +0.4, +0.7
     - +1.5, +1.7
     - -0.9, -0.8
     - +2.2, +2.3
   * - East
     - 1,152
     - +1.8, +2.4
     - +1.2, +1.5
     - +1.8, +2.7
     - -0.9, -0.4
   * - AHB-Lite
     - 95
     - +0.3, +1.1
     - +0.3, +0.7
     - +0.1, +0.7
     - +0.2, +0.3
   * - TAP
     - 3
     - +2.3, +2.3
     - +0.2, +1.7
     - +1.5, +1.5
     - +0.3, +1.1
   * - Scan
     - 72
     - +1.5, +2.0
     - -0.2, +1.1
     - +1.0, +1.2
     - -0.0, +2.0

Against views-3 the largest error fell from +5.4 to +2.4 ps at SS and rose
from +2.4 to +2.7 ps at FF; five group figures stay over the bar of +2 ps,
by up to 0.7 ps (east setup at FF). At FF the west hold and east setup
errors have the sign of lanes clocked early behind the view, as at the lane
pins (:doc:`flat_timing_view_error`). The TAP's +2.3 ps of setup at SS
(``tdo``) is the same as views-3's, on a path that does not meet the lanes.

Release 1.1 (handoff-5, views-3)
--------------------------------

``make handoff`` wrote release 1.1's 29 views from the databases of
8fe6682 (:doc:`release_1_1`), and ``make handoff-readback`` passed 25 items
with 6 open under ``views:top_ports``, 10 min with four sessions. The top's
timing from its own netlist, SPEF and the lanes' Liberty read +12.15 ps of
setup at SS and +3.21 ps of hold at FF against sign-off's +12.15 and
+3.08 ps. The views part, ``func``, ps, at the port of worst flat slack and
the largest over the group:

.. list-table:: Error of the top's view of release 1.1 (views-3)
   :header-rows: 1
   :widths: 16 8 14 14 14 14

   * - Group
     - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - West
     - 1,153
     - +4.3, +4.6
     - -2.9, -2.7
     - +2.0, +2.0
     - -1.1, -0.9
   * - East
     - 1,152
     - -2.6, -2.0
     - +5.1, +5.4
     - -1.4, -0.5
     - +2.0, +2.4
   * - AHB-Lite
     - 95
     - +0.3, +1.1
     - +0.3, +0.7
     - +0.1, +0.6
     - +0.2, +0.3
   * - TAP
     - 3
     - +2.3, +2.3
     - +0.2, +1.7
     - +1.5, +1.5
     - +0.3, +1.1
   * - Scan
     - 72
     - +1.6, +2.1
     - -0.2, +1.0
     - +1.1, +1.3
     - -0.0, +0.3

These are views-2's figures within 0.3 ps, on a top that was rebuilt against
the changed lane views. The budgets in this part count from the ideal clock
edge in both sessions, so the top's port-budget reference, which moves the
lane pins' figures in flat timing, does not enter here. View-trial-3 wrote
the top's SS and FF views again over lane views with the clock pin at its
effective load (``scripts/trials/view_clock_load.tcl``) and read them back
with ``--parts views --pending ''``: the west and east errors changed sign,
with the largest at +4.0 ps (east setup, SS) and +2.8 ps (east setup, FF),
and the other groups unchanged but for scan hold (+2.6 and +2.1 ps); 9
passed and 8 failed without the pending list (:doc:`flat_timing_view_error`).
