Top rebuild with the new grid and an incremental ECO (top-build-5)
=================================================================

The top was rebuilt from its floorplan with the supply grid of 53f9042
(:doc:`top_power_grid`), the shift constraints and chain order of 53f9042 and
67b3f0d (:doc:`top_shift_clocking`), the route stage of 002bf19 and the
incremental ECO of 3b3e8d5, on the lane views of lane-build-1. Floorplan to
global route ran at 8 threads, route and ECO at 14.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Stage
     - Time
     - Result
   * - Floorplan
     - 22 s
     - 1,280 bump feed points, the new straps; the M7 pairs' check found a
       strap of each net at the lanes' centre line
   * - Placement
     - 149 s
     - 36 chains, 1,398 top flops; chain 32 starts on ``hclk`` flops with
       one lockup latch, and every top chain ends on ``core_clk``
   * - Clock tree
     - 661 s
     - setup +2.0 ps at SS, hold +10.0 ps at FF; top registers 14.9 ps after
       the lanes' at SS, 14.4 ps before them at FF
   * - Global route
     - 998 s
     - no overflow; M7 15.4% used with the denser M7 pairs; setup -2.8 ps,
       hold +10.1 ps
   * - Route
     - 2,370 s
     - 4,210 markers after the first pass, 0 after the fifth
   * - ECO
     - 2,314 s
     - 127 cells without loads removed (all buffers); setup -16.7 ps before
       repair, +21.9 ps as judged, +19.1 ps after the ECO's own extraction;
       hold +8.0, +17.0 and +16.7 ps at FF; 297 cells new, resized or moved,
       600 nets routed again, 0 markers
   * - Finish and GDS
     - 70 s and 20 s
     - setup +19.1 ps at SS, hold +16.7 ps at FF

The ECO's repair and its result now agree within 3 ps. The stage extracts
the routed top in a session of its own, because extraction rewrites every
wire of the database that it runs on, and the detailed router then read the
kept wires as faults: that, and not the kept wires themselves, gave the
313,319 markers of the earlier try. The incremental global route opens
before the repair, and only the nets on new, resized or moved cells and the
nets whose pins changed lose their wires. The detailed router's first two
passes still visit the whole die, so the stage costs about as much as the
route stage (36 min of detailed routing at 14 threads). The cause of the
earlier GRT-0703 was not found; it did not recur in this order.

Two faults were found and fixed on the way, and each cost a restart:

* The route stage's ``-bottom_routing_layer`` and ``-top_routing_layer``
  flags are refused by this OpenROAD (DRT-0509); the layers come from
  ``set_routing_layers``, and a guide above M7 now stops the stage.
* A VDD M5 strap, which now reached lane 1's top edge, stood 0.19 um above
  the north pin ``rec_count[17]``, and one M5 spacing marker stayed through
  60 iterations. The route stage cuts such strap ends back
  (:doc:`top_power_grid`).

Sign-off (top-signoff-3, ccddd81)
---------------------------------

``signoff run signoff/shiso_ckpt.toml -j 12 --record`` on the layout of
top-build-5 gave 29 passed checks and one open item, the lanes' n-wells
under their ``tool:`` row. A first start of the run failed ``crossings`` on
the scan output entry from ``host_index``, which matched nothing once the top
chains ended on ``core_clk``; the entry was removed (ccddd81) and the run
started again::

    PASS  slack        96 of 96 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD pass 1.4729 % (at most 1.8), 10.3 mV at u_lane2 (88.508, 140.845)
          drop/VSS pass 1.4639 % (at most 1.8), 10.2 mV at u_lane2 (89.179, 140.956)
    PASS  drc          3 of 3 items passed
    OPEN  lvs          6 of 7 items passed
          fail wells: 1884 n-wells reach no tap [open: tool: ...]
    SIGNOFF OPEN shiso_ckpt (not signed off): 29 passed; open: lvs

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-signoff-2 (28ab2bf)
     - top-signoff-3 (ccddd81)
   * - Setup, worst over modes at SS
     - -1.0 ps (func), -3.196 ns (shift output)
     - +19.1 ps
   * - Hold and removal, worst over modes and corners
     - -22.7 ps (capture removal, FF)
     - +9.6 ps (capture, FF)
   * - Static drop, VDD and VSS (limit 1.8%)
     - 5.01%, 5.21%
     - 1.47%, 1.46%
   * - Power at the workload
     - 278.1 mW
     - 278.1 mW
   * - Cell area
     - 1,977 um2
     - 2,015 um2
   * - Signal wire length
     - 196,036 um
     - 200,040 um
   * - ``core_clk`` skew, SS
     - 26.8 ps
     - 28.0 ps
   * - Judged DRC markers (stock rules not judged)
     - 0
     - 0 (242,633 in stock rules)

The own drop estimate on the final database (``make check-ir-top`` with
top-signoff-2's instance power) read 1.42% and 1.44%, 0.05 points under the
command's figures. ``--only lvs`` on copies of the GDS without the lanes'
cells (top-wells-4, as top-wells-3 did for top-build-2) passed all seven
items, wells included, so the 1,884 n-wells are the lanes' own on this layout
too.

After signoff moved to version 1.6d, ``--only lvs`` ran again on the same
layout (top-wells-5, ``signoff run signoff/shiso_ckpt.toml --only lvs -j 2
--out build/signoff/top_wells_5``). The result is unchanged::

    OPEN  lvs          6 of 7 items passed, 361 s
            fail wells: 1884 n-wells reach no tap (fill every row): 98.28,160.656 um, ...
            note: traced to their pins, and not checked inside: ckpt_lane

Flat timing (flat-4)
--------------------

``make flat-timing`` on the netlists and parasitics of lane-signoff-6 and
top-signoff-3 passed all 56 items, every mode at SS and FF::

    mode     corner  setup WNS  setup TNS   hold WNS   hold TNS  (ps)
    func     SS           19.1        0.0       24.6        0.0
    shift    SS           23.8        0.0       24.0        0.0
    func     FF          257.3        0.0        4.7        0.0
    shift    FF          474.4        0.0        4.7        0.0
    core_clk skew 56.1 ps (SS) and 28.8 ps (FF) over 11,708 registers and latches

Capture and bist equal func. Only the nine AHB-Lite inputs that the register
port does not read are without parasitics, and they are listed, since the
ECO removed the 127 buffers without loads. The lane view still reads hold up
to 27 ps optimistic at the west pins, and the ECO's 17 ps of hold margin plus
the paths' own slack cover it here; the view change of
:doc:`flat_timing_view_error` is not yet in the flow.

Own checks on the final netlists (checks-3)
-------------------------------------------

.. code-block:: text

   scan_shift shiso_ckpt: 37 passed, 0 failed (36 chains of 325 to 327 flops)
   scan_shift ckpt_lane: 8 chains of 323 and 324 flops, passed
   reset_xcheck: 34 of 34 outputs known after reset, both final netlists
   bist_netlist: clean run and the stuck meta ring bit in lane 2 bank 1, passed
   physical shiso_ckpt: SLVT 448 of 15,431 cells (2.90%), hold buffers 48.19 of 2,008.70 um2 (2.40%),
     core_clk skew 27.8 ps (SS) and 24.0 ps (FF)
   physical ckpt_lane: SLVT 0%, hold buffers 4.44%, core_clk skew 28.0 ps (SS) and 21.6 ps (FF)
