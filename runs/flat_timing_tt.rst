Flat timing at TT (flat-9)
==========================

Flat timing had run at SS and FF only, so the lane's TT view
(``build/abstract/ckpt_lane_TT.lib``) had been written and never compared
with flat timing. The check now takes TT as a corner, and ``make
flat-timing`` runs the corners of ``FLAT_CORNERS``, by default SS, TT and FF.
Nothing else in the check depends on the corner. The TT cell libraries of
the kit are read by the same rule as the other corners, the view and the
parasitics are found by the corner's name, the constraints are the same in
every corner, and the bar stays at +2 ps.

Flat-9 is the check of this change on release 1.1's build of record at
212d144 (:doc:`release_1_1`), at TT alone, with its sign-off netlists and
parasitics and the lane views that its top was built against:

.. code-block:: text

   python3 scripts/checks/flat_timing.py \
     --top-netlist BUILD/signoff/shiso_ckpt/layout/final.v \
     --lane-netlist BUILD/signoff/ckpt_lane/layout/final.v \
     --top-spef BUILD/signoff/shiso_ckpt/parasitics/CORNER.spef \
     --lane-spef BUILD/signoff/ckpt_lane/parasitics/CORNER.spef \
     --lane-view BUILD/abstract/ckpt_lane_CORNER.lib \
     --corners TT --jobs 3 --out OUT

``BUILD`` is the build folder of that checkout. Both sign-off runs wrote a
``TT.spef``, which holds the same bytes as their ``SS.spef`` and ``FF.spef``,
since the command extracts once and writes the result under each corner's
name. The TT view's clock pin holds 6.40 fF, the
tap buffer's effective load at TT, in place of the lumped 12.18 fF. The
eight sessions ran three at a time in 49 min 22 s, each on one thread and
up to 1.04 GB. The check ended with:

.. code-block:: text

   OPEN flat view error/func/TT: north inputs hold +2.1 ps at u_lane0/seq_pop_total[30], limit +2 [pending views:lane_pins]
   OPEN flat view error/func/TT: north outputs setup +2.2 ps at u_lane0/bist_fail[3], limit +2 [pending views:lane_pins]
     largest view error, hold at TT: +2.1 ps at u_lane0/seq_pop_total[30] in func
     largest view error, setup at TT: +2.2 ps at u_lane0/bist_fail[3] in func
   32 passed, 8 open, 0 failed

Flat timing at TT
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - Setup WNS
     - Hold WNS
     - View session (setup, hold)
   * - ``func``
     - +206.6 ps
     - +9.9 ps
     - +206.6 ps, +11.6 ps
   * - ``capture``
     - +206.6 ps
     - +9.9 ps
     - +206.6 ps, +11.6 ps
   * - ``shift``
     - +330.3 ps
     - +9.9 ps
     - +330.3 ps, +11.6 ps
   * - ``bist``
     - +206.6 ps
     - +9.9 ps
     - +206.6 ps, +11.6 ps

TNS is 0 in every session. The worst hold path runs from the block's port
``west_data[142]`` into lane 0 (``g_bank[2].u_bank.s0_data[14]``), the port
of flat-8's worst hold at FF. The ``core_clk`` skew across both levels is
37.6 ps over 11,708 registers and latches, against 56.5 ps at SS and
35.1 ps at FF. The annotation passed, with the 9 unread AHB-Lite inputs
listed as in flat-8. The port budgets of both sessions count from
``record_count[32]`` (``core_clk``), ``u_ahb_slave.state[2]`` (``hclk``) and
``u_tap.data_next[46]`` (``tck``).

Error of the TT view
--------------------

The error is the slack against the view minus the flat slack through the
same lane pin. ``func``, ``capture`` and ``bist`` read the same figures, and
``shift`` reads them too but also times the setup of the scan pins, which
the others hold constant:

.. list-table::
   :header-rows: 1
   :widths: 16 8 38 38

   * - Group
     - Pins
     - Setup, at the worst pin and largest
     - Hold, at the worst pin and largest
   * - West inputs
     - 1,156
     - -0.6, -0.4 (``u_lane3/west_addr[22]``)
     - +1.7, +1.9 (``u_lane0/west_addr[22]``)
   * - North inputs
     - 352
     - -0.5, -0.5 (``u_lane3/seq_pop_total[22]``)
     - +1.4, **+2.1** (``u_lane0/seq_pop_total[30]``)
   * - Scan inputs
     - 32
     - -0.5, -0.5 (``shift`` only)
     - +1.7, +1.8 (``u_lane0/scan_in[2]``)
   * - East outputs
     - 1,152
     - +1.5, +1.8 (``u_lane0/east_data[252]``)
     - -0.7, -0.1 (``u_lane3/east_data[189]``)
   * - North outputs
     - 208
     - +1.0, **+2.2** (``u_lane0/bist_fail[3]``)
     - -0.7, -0.3 (``u_lane3/rec_count[23]``)
   * - Scan outputs
     - 32
     - +1.0, +1.3 (``shift`` only)
     - -0.2, +1.5 (``u_lane3/scan_out[4]``)

(ps. ``scan_en`` and ``test_mode`` are constant in every mode.) Two group
figures in each mode miss the +2 ps bar, by up to 0.2 ps, which makes the 8
open items. No group's worst pin is more than 0.7 ps pessimistic. Against
the other corners of the same build:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Largest setup error
     - Largest hold error
   * - SS (flat-8)
     - +2.0 ps, ``u_lane0/bist_fail[3]``
     - +3.1 ps, ``u_lane3/scan_out[3]``
   * - TT (flat-9)
     - +2.2 ps, ``u_lane0/bist_fail[3]``
     - +2.1 ps, ``u_lane0/seq_pop_total[30]``
   * - FF (flat-8)
     - +2.3 ps, ``u_lane0/bist_fail[3]``
     - +2.2 ps, ``u_lane0/seq_pop_total[30]``

TT reads as FF does, a little smaller: inputs gain hold and outputs gain
setup behind the view, the sign of lanes clocked early, and the two misses
lie at FF's two largest pins. This fits the causes given for FF in
:doc:`flat_timing_view_error`, the registers behind the view's clock pin
timed from an ideal edge and the long output wire of ``bist_fail[3]``, but
no probe was run at TT. The TT figures were added to the ``views:lane_pins``
row of ``signoff/pending``.

With the same arguments and a top SPEF pattern under which only ``SS.spef``
and ``FF.spef`` exist, the check failed as it must (``func`` alone):

.. code-block:: text

   FAIL flat func TT: its view session failed, which chooses the port budgets' reference registers
   FAIL flat view/func/TT: session failed (status 1): FLAT ERROR missing input .../TT.spef
   0 passed, 3 failed

Not run
-------

* SS and FF were not run again. Their figures are flat-8's, with the same
  check but for the corner list.
* ``make flat-timing`` itself was not run. The script was given the paths
  above, which the target also reads when the sign-off runs lie in the
  checkout's own build folder.
* ``make flat-timing-selftest`` was not run. Its cases stay at SS.
* The specification sets no TT timing target. The check fails a negative
  setup or hold WNS at TT as at the other corners.
