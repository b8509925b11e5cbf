Flat timing against the lane view (flat-3, view-trial-1, flat-6)
================================================================

Flat-3 is ``make flat-timing FLAT_OUT=build/flat_dev/flat3`` with the check as
changed here, on the netlists and extracted parasitics of top-signoff-2 and
lane-signoff-5 (the inputs of flat-2) and the constraints of 53f9042. Beside
each flat session the check now times the top alone against the lane's
timing view (``build/abstract/ckpt_lane_SS.lib`` and ``_FF.lib``) and compares
the worst setup and hold slack through every lane pin. Functional, capture
and BIST results are those of flat-2. The sessions ran one thread each, four
at a time.

Unannotated drivers
-------------------

Flat-2 failed the annotation check on 33 drivers in every session. Nine are
AHB-Lite inputs that the register port does not read (``ahb_hburst``,
``ahb_hprot``, ``ahb_hmastlock``, ``ahb_htrans[0]``), so they have no net to
extract. The check now looks up the loads of every driver in the report. An
input port without loads is listed and passes, a cell output without loads
fails as a dead cell, and every other driver fails as a net without
parasitics:

.. code-block:: text

   9 input ports drive nothing and have no parasitics: ahb_hburst[0] ahb_hburst[1] ...
   FAIL flat annotation/func/SS: 24 cell outputs drive no load: place3532/Y place3534/Y ...

The 24 buffers are not a naming fault. Their output nets have no load in the
netlist, the DEF or the database, so extraction writes no net for them. They
are already in top-build-1's ``place.odb``. Each sits on a ``scan_out`` net of
lanes 1 to 3, eight per lane. Timing-driven global placement keeps the buffers
of its ``repair_design`` (``GPL-0101 ... keep resizer changes at: 1``), which
buffered the lane chain ends before the chains were stitched. Stitching then
connected the chains' loads directly and left those buffers without loads, and
later repairs repeated the dead nets for length. Counted transitively, 125
cells of top-build-1's ``final.odb`` reach no load, all buffers. A placement
from the current flow (the ``place.odb`` of the rebuild under way as this was
written) has 80. ``flow/shiso_ckpt/place.tcl`` must remove, after
``scan_stitch`` and before ``detailed_placement``, every cell whose outputs
reach no load, with its output net, and repeat until none is left. In a
session on that ``place.odb`` such a loop removed the 80 and left none. The
change is not made here.

The self-test now feeds the check the top's SS parasitics without their first
net (``tests/cases/flat_timing/missing_net.awk``), besides the late clock:

.. code-block:: text

   flat-timing-selftest: FAIL flat setup/func/SS: WNS -579.0 ps
   flat-timing-selftest: FAIL flat annotation/func/SS: 1 driven net without parasitics: core_reset_n$_DFF_P_/QN

Error of the lane view
----------------------

The error is the slack of the top alone against the view minus the flat
slack, through the same lane pin. A positive error is slack that the view
shows and the chip does not have. The table gives it at the pin of the
group's worst flat slack, in the functional mode. Capture and BIST give the
same figures, and shift's hold figures are within 0.6 ps of them.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Pin group
     - Setup SS
     - Error
     - Hold SS
     - Error
     - Hold FF
     - Error
   * - West inputs
     - +26.9
     - +2.6
     - +9.3
     - +28.6
     - -1.8
     - +13.3
   * - North inputs
     - -9.0
     - +7.9
     - +109.0
     - +10.4
     - +42.7
     - +3.8
   * - Scan inputs
     - not timed
     -
     - +39.3
     - +18.4
     - +15.9
     - +8.5
   * - East outputs
     - +105.7
     - +13.1
     - +105.4
     - +2.3
     - +52.4
     - +3.1
   * - North outputs
     - +85.0
     - +2.9
     - +52.3
     - +8.6
     - +10.7
     - +5.3
   * - Scan outputs
     - not timed
     -
     - +539.8
     - +5.9
     - +482.5
     - +4.0

Slack and error are in ps. Setup at FF has no lane pin below 255 ps, and
``scan_en`` and ``test_mode`` are constant in every mode. The worst two pins
fail flat timing:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Share of the error
     - ``bist_mode`` into lane 3, setup SS
     - ``west_data[143]`` into lane 0, hold FF
   * - Slack, view and flat
     - -1.0, -9.0
     - +11.5, -1.8
   * - OCV of the lane's clock path
     - +8.6
     - +8.3 with the clock slew
   * - OCV of the lane's data path
     - +4.2
     - in the rest
   * - No slew on the lane's clock
     - -7.0
     - (above)
   * - Reference of the port budget
     - none, a register path
     - +3.9
   * - Rest (clock pin load, input drive)
     - +2.1
     - +1.1

The causes:

* ``write_timing_model`` sets the derates aside while it writes the arcs, so
  the lane's own clock and data paths carry no OCV in the view. A flat
  session with the derates taken off the lanes' cells and nets moved
  ``bist_mode`` from -9.0 to -0.4 ps (clock paths) and +3.8 ps (all paths).
* The view session gives the clock port no slew, so the lane's tree is timed
  from an ideal edge. The top's tap buffers give 29 to 31 ps at SS and 16 to
  18 ps at FF, and with those the mean register arrival of the view rises by
  6.9 ps at SS and 2.3 ps at FF.
* Port budgets refer to the mean register arrival. Flat, that is the mean of
  all 11,709 registers, and for the top alone that of its own 1,321. The flat
  check read 475.8 ps for the lanes' registers and 487.5 ps for the top's at
  SS (278.3 and 283.7 ps at FF), so flat budgets start 10.5 ps earlier at SS
  and 4.8 ps at FF. Inputs from ports lose that much hold in flat, and outputs
  to ports lose it in setup. The lane pins' arrival in the top alone plus the
  view's mean arrival falls 2.8 ps (SS) and 0.5 ps (FF) short of the lanes'
  flat mean, so the offset is that of the top's tree, not of the view.
* The view lumps the lane's 12.1 fF clock input onto the tap buffer, while
  flat timing puts part of it behind the lane's wire (``clkbuf_lane_3`` 28.9
  against 25.5 ps at SS).
* Each clocked output has one arc, the latest arrival, through which the top
  also times hold. This gives the largest errors, up to 47.7 ps (SS) and
  27.9 ps (FF) on ``rec_count``, at pins with more than 200 ps of slack.

Proposed view change
--------------------

In ``flow/abstract/write_views.tcl`` the clock port gets the tap buffers'
slew (30, 22 and 17 ps at SS, TT and FF), and after the view is written the
mean shift that the derates give the lane's register clock arrival is added
to the setup checks (early) and the hold checks (late), 9.4 and 9.8 ps at SS,
5.9 and 6.1 ps at FF. The clock-to-output arcs stay as written, since a later
value would hide more hold. View-trial-1 wrote these views from lane-build-1's
database (``build/flat_dev/views/fix``) and timed the top against them in the
check's view sessions (``build/flat_dev/view_fix``). Two limits of
``write_timing_model`` were found on the way: a timing query earlier in the
session moved its setup and hold arcs by about 45 ps, and clock source latency
does not reach its arcs. The change therefore runs its queries after the view
is written and edits the written values.

The largest error over lane pins whose slack against the view is below 50 ps,
which the top's repair can reach, with the figure below 100 ps in brackets:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Current views (flat-3)
     - Changed views (view-trial-1)
   * - Setup at SS
     - 7.9 (17.5)
     - 5.6 (15.1)
   * - Hold at SS
     - 30.8 (35.8)
     - 15.4 (19.6)
   * - Hold at FF
     - 16.6 (16.6)
     - 9.5 (9.7)

Flat timing passes at the lane pins if the top's repair keeps at least that
margin against the view: with the current views 8 ps of setup at SS, 17 ps of
hold at FF and 31 ps at SS, and with the changed views 6, 10 and 16 ps. The
ECO of that build kept 15 ps of setup and 10 ps of hold at both corners.
Setup is covered with either view and hold at FF only with the changed one,
against which ``west_data[143]`` reads +3.3 ps and would be repaired. The
ECO now keeps 17 ps of hold (d95cc5e) with the current views, and the view
change waits for a build of its own, since new views rebuild the top from
its floorplan. Hold at SS is covered
by neither and is met at present by its slack (+9.3 ps flat at
``west_data[143]``). What remains with the changed views is the port-budget
offset, the OCV of the lanes' data paths and the single output arc.

Not checked
-----------

* The changed views went through no top build. Their mean arrival is 6.9 ps
  (SS), 3.8 ps (TT) and 2.3 ps (FF) later, so the top's tree will balance to
  it. The TT view was written and not timed (release 1.1's TT views were
  timed later in flat-9, :doc:`flat_timing_tt`).
* Shift fails hold at ``scan_out[35]`` by 219.7 ps at SS and 149.6 ps at FF,
  launched by the ``hclk`` register ``host_index[4]``. The constraints of
  53f9042 time shift as one tester clock, and the top chains of this layout
  do not yet end on ``core_clk``. Capture keeps the removal misses of flat-2 (-28.6
  and -26.9 ps), whose delay cell is not in this layout.
* The diagnostic sessions (lane derates removed, ``build/flat_dev/ocv``;
  views with the clock slew alone, ``build/flat_dev/view_slew``) ran the
  functional mode only.

Views with the lane's own variation (flat-6)
--------------------------------------------

``flow/abstract/write_views.tcl`` and ``flow/handoff/write_top_views.tcl``
now redo every arc that ``write_timing_model`` writes, from the same session
(``flow/abstract/view_arcs.tcl``):

* The view session gives no input a driving cell, and the clock port the
  tap buffers' slew (30, 22 and 17 ps at SS, TT and FF).
* Each setup and hold check becomes a table over the slew at its input
  (5 to 320 ps). Its values are the written check plus the change in the
  setup or hold slack through the input between that session as written and
  the same session with the lane's derates and the table's slew.
* Each clocked output moves by what the derates change in its latest
  arrival, and gets a copy, under the Liberty mode ``bound`` value
  ``early``, moved to its earliest derated arrival. The original keeps the
  value ``late``. OpenSTA with no mode selected uses both arcs, so setup
  takes the late arc and hold the early one.
* The top derates the view's delay arcs by 5% as any cell's and its checks
  not at all, so the clocked outputs are written divided by 1.05 (late) and
  0.95 (early). A first version set a derate of 1.0 on the lane views in the
  top's constraints instead, which the sign-off command refuses (``fail
  derate/func: ckpt_lane -early, ckpt_lane -late: under 5%``, in CI). The
  two give the same arrivals, and the errors below moved by at most 0.4 ps
  between them (func and shift, SS and FF).

The first two steps replace the mean OCV shift and the driving cell that
view-trial-1 kept. With the lane's driving cell the written checks carried
the BUFx2's delay and slew into every input: ``seq_pop_total[2]``, which the
top drives with a 207 ps slew through a lane hold buffer, read 50.8 ps of
setup above flat. The early arc removes the one-value error of the clocked
outputs.

The measurement changed too. Pin slack properties read up to 43 ps of hold
above the worst path through the same pin, flat on the leaf pins behind a
lane pin and behind a view on the top's pins (``u_lane2/rec_count[22]``:
property 393.3 ps, ``report_checks -through`` 358.3 ps). The check now reads
each lane pin on its worst path (``find_timing_paths -through``), except a
view's input, which is the end of its check and matched the path to the
digit on lane 3's 388 inputs. The figures of flat-3 to flat-5 above rest on
the properties, so the views of release-1 were timed again with the new
measurement for the table below.

Flat-6 is ``scripts/checks/flat_timing.py`` at 298cfdb on release-1's
netlists and sign-off parasitics, with the changed views written from
release-1's lane database (the same files that release 1.1 later wrote);
its "before" column times release-1's views with the constraints of
65592e1 against the same flat sessions. The sessions ran four at a time with
a bound of 7,200 s. Each entry is the largest error in the group over all
four modes, in ps, before and after:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Pin group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - West inputs
     - +13.2, +3.8
     - +27.5, -1.4
     - +14.0, +5.4
     - +10.1, -3.7
   * - North inputs
     - +50.8, +4.2
     - +20.7, -2.6
     - +20.4, +1.9
     - +10.2, -1.0
   * - Scan inputs
     - +32.8, +3.8
     - +19.9, -1.5
     - +23.5, +5.3
     - +6.7, -3.8
   * - East outputs
     - +4.9, -1.7
     - +13.2, +4.0
     - -2.3, -4.4
     - +10.7, +4.9
   * - North outputs
     - +4.1, -1.6
     - +14.2, +5.5
     - +1.5, -0.2
     - +8.2, +2.1
   * - Scan outputs
     - +4.5, -2.5
     - +7.3, +7.3
     - +2.4, -0.4
     - +5.2, +2.9

At each group's worst flat-slack pin the changed views read between -5.2 ps
(``u_lane3/east_data[13]``, setup at FF) and +4.6 ps of flat, so none is
more than 10 ps pessimistic. They miss the +2 ps bar in eleven of the 24
entries. The sign of what is left points at the clock: inputs gain setup
and lose hold, outputs lose setup and gain hold, by 3 to 5 ps, as if the
lanes' registers were clocked late behind the view. They are. The lane
pins' arrival in the top alone plus the view's mean register arrival
exceeds the lanes' flat mean by 4.1 ps at SS and 1.8 ps at FF (func). The
view's clock pin is one capacitance of 12.1 fF, which the top's tap buffer
drives as a lumped load (``clkbuf_lane_2`` 33.4 ps at SS), while flat the
lane's clock wire shields part of it behind its resistance (30.1 ps). A
Liberty pin holds one capacitance, and a driving cell in the view session
would put the tap buffer's delay into every arc. Scan outputs keep +7.3 ps
of hold at SS on pins with more than 500 ps of slack.

Three view changes have now been measured against the bar: view-trial-1,
view-trial-2 (the derates per arc and the early outputs, still with the
lane's driving cell and scalar checks, which read +42.4 ps of setup at
``seq_pop_total[2]``), and flat-6. None meets it,
so the bar stands open in ``signoff/pending`` under ``views:lane_pins``.
Flat timing reports each miss under that row as open, and fails it without
the row. ``make flat-timing-selftest`` runs without the list, and a copy of
the SS view with every arc moved as for a clock 20 ps late must fail the
east outputs' hold bar by 20 ps or more.

The ECO's hold margin follows from the largest hold error of the changed
views, +5.5 ps: it keeps 6 ps where it kept 17. Setup keeps 15 ps.

Not checked here: the changed views in a top build, which release 1.1 is
(:doc:`release_1_1`), and the TT view, which was written and not timed. A
smoke run of the top's clock tree stage on the changed views (four threads)
inserted 736 hold buffers at FF against release-1's 195, with the hold WNS
before repair at -15.4 ps against -5.2 ps, as the early arcs and derated
checks expect.

Release 1.1 (flat-7) and the effective clock load (view-trial-3)
-----------------------------------------------------------------

Flat-7 is flat timing in release 1.1 (:doc:`release_1_1`), on the netlists
and sign-off parasitics that the views of 8fe6682 built, so the top's clock
tree was balanced against those views. The lane views' error at the lane
pins, in ``func``, ps, at the group's worst flat-slack pin and the largest
over the group. ``capture`` and ``bist`` read the same; ``shift`` reads
within 0.6 ps of it and also times the scan inputs' setup (+8.9 ps at SS,
+9.2 ps at FF):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - West inputs
     - +9.4, +9.6
     - -7.1, -6.9
     - +9.3, +9.5
     - -7.1, -6.9
   * - North inputs
     - +4.2, +4.2
     - -3.6, -2.6
     - +1.9, +1.9
     - -1.5, -1.1
   * - Scan inputs
     - not timed
     - -7.1, -7.0
     - not timed
     - -7.0, -7.0
   * - East outputs
     - -8.8, -8.3
     - +8.5, +8.8
     - -9.3, -8.6
     - +7.6, +8.0
   * - North outputs
     - -4.1, -1.5
     - +3.7, +5.3
     - -1.8, -0.3
     - +1.6, +2.1
   * - Scan outputs
     - not timed
     - +4.6, +7.0
     - not timed
     - +1.9, +2.7

The errors are larger than flat-6's on release 1.0's netlists, with the
same signs: inputs gain setup and lose hold, outputs the reverse, as if the
lanes were clocked late behind the view. Two parts were measured apart.

* The north pins meet the top's sequencer registers, with no port budget on
  the path. Their errors give the clock part alone: about 3.9 ps late at SS
  and 1.7 ps at FF, from the lumped clock pin (above).
* The west inputs come from the block's ports and the east outputs go to
  them, under port budgets that refer to the register nearest the mean
  clock arrival (``at_mean_arrival`` in the top's constraints). Flat timing
  sees all 11,708 registers, the top alone with the lane views only its
  own 1,320, and in release 1.1 these means lie apart (477.5 ps for the
  top's registers and 482.0 ps for the lanes' at SS, 276.8 and 283.9 ps at
  FF). A probe on the worst west input at FF
  (``report_checks -through u_lane3/west_addr[25]``, both sessions of
  view-trial-3) read the budget's reference clock at 301.16 ps flat
  (a lane 1 register) and 293.69 ps in the top alone (a sequencer
  register): 7.5 ps of the 6.5 ps error. The east output at FF
  (``east_data[189]``) read 265.05 and 259.25 ps for hold: 5.8 of its
  5.1 ps. This part is not the lane view's; it comes with the top's
  constraints, which time the ports against the registers they can see.
  The top's sign-off carries it too.

View-trial-3 took the clock part from the lane's own timing.
``scripts/trials/view_clock_load.tcl`` times the routed lane with an ideal
edge at the clock pin (the tap buffers' slew, as the views are written) and
with the top's tap buffer (``BUFx8_ASAP7_75t_L``) driving the pin through
the lane's parasitics. The buffer adds 4.71 ps to the mean register arrival
at SS, 2.96 ps at TT and 2.21 ps at FF, and its own delay table adds as much
at a load of 5.81, 5.40 and 5.62 fF, against the lumped 12.09, 12.18 and
12.32 fF. The trial wrote copies of release 1.1's lane views with those
loads and timed them on release 1.1's netlists (flat timing of cb502eb,
``func`` at SS and FF) and, through top views written over them, at the
block's ports (the read-back's ``views`` part):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Largest error, ``func``
     - Lumped pin (flat-7, views-3)
     - Effective load (view-trial-3)
     - Group
   * - Lane pins, SS
     - +9.6 setup
     - +4.5 setup
     - west inputs
   * - Lane pins, FF
     - +9.5 setup
     - +6.5 setup
     - west inputs
   * - Lane pins without port budgets, SS
     - +5.3 hold, +4.2 setup
     - +4.4 setup, +3.3 hold
     - north outputs, north inputs
   * - Top ports, SS
     - +5.4 hold, +4.6 setup
     - +4.0 setup, +3.2 hold
     - east, west
   * - Top ports, FF
     - +2.4 hold, +2.0 setup
     - +2.8 setup, +2.4 hold
     - east, west

At the tap buffer the effective load matches flat timing: at FF the probe
read its output at 1094.70 ps flat and 1094.72 ps against the trial view.
Behind the pin the view still times the lane from an ideal edge, and the
trial moved the lanes' clock about 5.6 ps earlier at SS, where about 3.9 ps
were needed, so the north pins changed sign (early by about 1.7 ps at SS
and 1.5 ps at FF). The calibration folds the slew of the real edge into the
load, which the top's timer then applies through the buffer's table only
in part. None of the trial's figures meets the bar, and the top's ports got
no better at FF, so the flow keeps the lumped pin. What is left for a build
of its own: the top's port budgets referred to the mean of the whole block's
registers (the lane views' ``.arrival`` figures give the lanes' share), and
a clock pin load that leaves the slew out of the calibration.

The budgets' reference and the clock pin's effective load (view-trial-4, view-trial-5)
--------------------------------------------------------------------------------------

Both trials ran on release 1.1's sign-off netlists and parasitics (the
build of cb502eb), ``func`` at SS and FF, four sessions at a time.

**The budgets' reference (view-trial-4).** The west inputs and east outputs
carried a part of their error that was not the view's: flat, the top's
``at_mean_arrival`` chose its reference register from all 11,708 registers,
against the view session's 1,320, so the two sessions timed different port
budgets (above). From e40bc41 the flat session counts the budgets from the
registers that its view session chose (``FLAT_REFERENCES`` in
``scripts/checks/flat_timing.tcl``), both sessions print them, and the
comparison fails where they differ. View-trial-4 is flat timing of e40bc41
with release 1.1's lane views; ``u_cycle_table.g_ring[0].occupancy[0]`` at SS
and ``u_sequencer.checked_total[1][56]`` at FF served both sessions. What is
left has the one sign pattern of a late lane clock, at every group:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Largest error
     - flat-7 SS
     - view-trial-4 SS
     - flat-7 FF
     - view-trial-4 FF
   * - West inputs
     - +9.6 setup
     - +4.3 setup
     - +9.5 setup
     - +2.0 setup
   * - East outputs
     - +8.8 hold
     - +4.9 hold
     - +8.0 hold
     - +2.2 hold
   * - North inputs
     - +4.2 setup
     - +4.2 setup
     - +1.9 setup
     - +1.9 setup
   * - North outputs
     - +5.3 hold
     - +5.3 hold
     - +2.1 hold
     - +2.1 hold
   * - Scan outputs
     - +7.0 hold
     - +7.0 hold
     - +2.7 hold
     - +2.7 hold

**The lane clock behind the view.** A probe in both sessions (func, SS)
read lane 0's clock. The top's tap buffer ``clkbuf_lane_0``
(``BUFx8_ASAP7_75t_L``) switched at 318.88 ps flat and at 322.29 ps against
the view: against the view it drives the pin's lumped 12.09 fF (12.76 fF with
the top's wire), flat the lane's clock wire, whose 2.3 kOhm shield most of
it (OpenSTA's Pi model C1 = 9.87 fF, Rpi = 1.67 kOhm, C2 = 2.89 fF, an
effective load of 7.07 fF). The late mean arrival at lane 0's registers was
526.56 ps flat and 530.38 ps against the view (the pin at 325.41 ps and the
view's 204.97 ps behind it), 3.8 ps late, of which the tap buffer gives 3.4.
View-trial-3 had calibrated the load on the registers' mean arrival behind
an ideal edge, which folds the lane's own wire into the load, and found
5.81 fF: too small, hence its over-correction.

**The effective load (view-trial-5).** From 212d144 the view script builds a
harness of the tap buffer and the lane's netlist and parasitics, reads the
effective capacitance of the buffer's rising arc from OpenSTA's
``report_dcalc``, and writes it as the clock pin's capacitance
(``flow/abstract/view_clock.tcl``): 7.43 fF at SS and 5.82 fF at FF on
release 1.1's lane. It moves little with the buffer's input slew (7.36 to
7.50 fF at SS and 5.82 to 6.06 fF at FF, from 17 to 38 ps). View-trial-5 is
flat timing of e40bc41 with views that differ from release 1.1's in that
capacitance alone:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - West inputs
     - +0.2, +0.4
     - +1.2, +1.4
     - -1.0, -0.9
     - +2.0, +2.2
   * - North inputs
     - +0.3, +0.3
     - +0.8, +1.7
     - -0.9, -0.9
     - +1.8, +2.2
   * - Scan inputs
     - not timed
     - +1.3, +1.3
     - not timed
     - +2.0, +2.0
   * - East outputs
     - +0.9, +1.4
     - +0.7, +1.0
     - +1.3, +2.1
     - -1.1, -0.6
   * - North outputs
     - +0.2, +2.9
     - -0.3, +1.3
     - +1.4, +2.9
     - -1.4, -0.8
   * - Scan outputs
     - not timed
     - +1.0, +3.4
     - not timed
     - -0.9, 0.0

(ps, at the group's worst flat-slack pin and the largest over the group.)
The largest error fell from +7.0 to +3.4 ps at SS and rose from +2.7 to
+2.9 ps at FF (both against view-trial-4; the message of 212d144 gives +4.9
ps for SS, the largest outside the scan outputs); the bar of +2 ps is missed at seven group figures, by up to
1.4 ps. Three kinds are left: at FF the lanes are now clocked about 1.5 ps
early behind the view (inputs gain hold, outputs setup), since the view's
registers are still timed from an ideal edge at 17 ps, not from the
buffer's real edge through the lane's wire; ``u_lane0/rec_valid`` reads
+2.9 ps of setup at both corners; and ``u_lane1/scan_out[2]`` +3.4 ps of
hold at SS. A probe of both (``report_checks -through``, func, SS, both
sessions) read them. ``rec_valid`` drives 21.6 fF of wire: the view's output
arc reached the pin 1.0 ps before the lane's output buffer flat, and the
top's next buffer (``wire8046``) took 80.36 ps against the view and
82.27 ps flat, since the view drives the top's net from the pin at the
arc's lumped load while flat the lane's own wire lies between its buffer
and the pin. ``scan_out[2]`` comes from a lockup latch (``DLLx1``,
clocked on the falling edge): against the view the pin switched at
1,096.78 ps and flat the lane's output buffer at 1,091.69 ps, 5.1 ps
apart, of which the top's wire gave back 1.7 ps. Neither is the clock pin's.
No view is more than 1.4 ps pessimistic at a group's worst pin.

Release 1.1's build of record (flat-8)
--------------------------------------

Flat-8 is flat timing in the build of record at 212d144
(:doc:`release_1_1`), whose lane views hold the tap buffer's effective load
at the clock pin and whose top was built against them; the flat sessions
count the port budgets from the view sessions' reference registers. 64
items passed, 29 are open under ``views:lane_pins`` and none failed. Setup
+16.2 ps at SS, hold +2.5 ps at FF (``west_data[142]`` into lane 0; +4.7 ps
inside a lane in flat-7), skew 56.5 ps (SS) and 35.1 ps (FF). The lane
views' error in ``func`` (``capture`` and ``bist`` read the same, and
``shift`` the same but for the scan pins' setup, which it alone times: at
most +0.3 ps on the inputs and +2.0 ps on the outputs at FF):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - West inputs
     - +0.2, +0.4
     - +1.2, +1.4
     - -1.0, -0.9
     - +2.1, +2.2
   * - North inputs
     - +0.3, +0.3
     - +0.8, +1.8
     - -0.9, -0.9
     - +1.8, +2.2
   * - Scan inputs
     - not timed
     - +1.2, +1.3
     - not timed
     - +2.0, +2.1
   * - East outputs
     - +0.9, +1.4
     - +0.7, +1.0
     - +1.3, +2.1
     - -1.1, -0.6
   * - North outputs
     - +0.2, +2.0
     - 0.0, +0.7
     - +1.4, +2.3
     - -1.1, -0.8
   * - Scan outputs
     - not timed
     - +1.0, +3.1
     - not timed
     - -0.9, 0.0

(ps, at the group's worst flat-slack pin and the largest over the group.)
The largest error is +3.1 ps of hold at SS (``u_lane3/scan_out[3]``, a
lockup latch's output) and +2.3 ps of setup at FF (``u_lane0/bist_fail[3]``),
against +9.6 and +9.5 ps in flat-7; the bar of +2 ps is missed by up to
1.1 ps, at 29 items: two group figures in each mode at SS, five at FF (six
in ``shift``). The figures are view-trial-5's within 0.9 ps (the north outputs'
setup, whose largest moved from ``rec_valid`` to ``bist_fail[3]``), so the
top's tree, rebuilt against the changed views, did not move the error. No view is
more than 1.1 ps pessimistic at a group's worst pin. What limits the views
is as in view-trial-5: the registers behind the pin are timed from an ideal
edge at the tap buffers' slew, which leaves the lanes about 1.5 ps early
at FF; long output wires that the view drives from the pin at a lumped
load; and the lockup latches' outputs.

An open question about flat timing at the lane edge. Flat timing reads the
top's SPEF and each lane's SPEF (``read_spef -path``), so a net that crosses
a lane's edge gets two parasitic networks that join at the lane pin.
``report_net`` on lane 0's clock net in a flat session (release 1.1's first
build, func, SS) counted both parts' wire (11.60 fF, the lane's 10.93 fF and
the top's 0.67 fF), so OpenSTA does read both. A trial SPEF that joined
every such net into one network by script, not committed, moved lane 0's
clock root by 0.7 ps (335.14 to 334.43 ps) and its registers' mean late
arrival by 1.2 ps earlier (526.56 to 525.41 ps). Which of the two is
closer was not settled, so flat timing's figures at the lane pins may carry
an error of about 1 ps of their own.
