Top supply grid
===============

Run top-signoff-2 (28ab2bf) failed static drop at 5.0% on VDD and 5.2% on
VSS against the top's 1.8%. The grid had M8 and M9 straps of 1.6 um at 10 um
for each net and M7 pairs at 10.8 um. It was sized for about half of the
workload's power density (278 mW on 0.075 mm2).

Own estimate
------------

``scripts/checks/ir_estimate.tcl`` runs OpenROAD's static analysis on one
net, with the instance power of a sign-off run (``scripts/checks/ir_power.py``
reads it from the run's ``ir/VDD.tcl``), the bump feed points that the grid
stage writes, and the kit's sheet and via resistances as the sign-off
analysis reads them. ``make check-ir-top`` runs it for both nets and fails
over 1.8%. On the layout of top-signoff-2 it gave the sign-off figures to
the digit::

    VDD: top     35.05 mV (5.007%) at clkbuf_0_core_clk (97.3620, 327.5100)
    VSS: u_lane2 36.46 mV (5.208%) at u_lane2 (89.1790, 140.9560)

    signoff:  drop/VDD  5.0069 %, 35 mV at clkbuf_0_core_clk (97.362, 327.51)
              drop/VSS  5.208 %, 36.5 mV at u_lane2 (89.179, 140.956)

Setting the layers above a level to zero resistance in turn gives each
level's part of the drop. ``IR_IDEAL`` names those layers.

Where the drop was
------------------

.. list-table:: top-signoff-2 layout, VSS at lane 2
   :header-rows: 1
   :widths: 50 25 25

   * - Level
     - Drop
     - Part
   * - M8, M9 and V8 (spreading from the bumps)
     - 23.4 mV
     - 64%
   * - M7 and V7
     - 2.0 mV
     - 5%
   * - V6 and the lanes' M6 pins
     - 11.1 mV
     - 31%
   * - Total
     - 36.5 mV
     -

Two causes stood out in the current file (``-em_outfile``):

* The analysis takes a lane's current out of each M6 pin at the pin's centre
  (the lanes' centre line, x 98.28 um) and at its two ends. The nearest M7
  strap stood 1.6 um off the centre line, so 3 mA per pin ran through
  1.6 um of 0.288 um M6 and a V6 array of 6 cuts.
* With M5 and everything above at zero resistance, a cell in the first row
  above lane 0 still dropped 8.1 mV. The lanes' grid halo cut the strip's M5
  straps 1 um above each lane, so the rails of the rows right above and below
  a lane were fed only at the block's sides. The VDD worst of top-signoff-2
  (``clkbuf_0_core_clk``) and the VSS worst in the channels sat on such rows.

Grid trials
-----------

Each trial replaced the grid of the placed top of build-2 with
``scripts/checks/ir_grid_trial.tcl`` (``make ir-trial``) and was judged with
the own estimate, with top-signoff-2's instance power.

.. list-table::
   :header-rows: 1
   :widths: 8 38 18 18 18

   * - Trial
     - Change from the one before
     - VDD
     - VSS
     - Limit
   * - 0
     - grid of top-signoff-2 (routed layout)
     - 35.05 mV, 5.01%
     - 36.46 mV, 5.21%
     - 1.8%
   * - 1
     - M8 and M9 1.76 um at 5.6 um; M7 pairs at 5.4 um with a VSS strap on
       the lanes' centre line; V6 at 0.08 um cut pitch (21 cuts); feed
       points every 2 um along each strap under a pad
     - 13.36 mV, 1.91% (first row above lane 0)
     - 9.62 mV, 1.38%
     - 1.8%
   * - 2
     - M8 and M9 0.96 um at 2.92 um (0.5 um spacing packs more metal than
       1 um spacing allows for wider straps)
     - 12.15 mV, 1.74% (same row)
     - 9.69 mV, 1.38%
     - 1.8%
   * - 3
     - M7 pairs astride the centre line; M5 up to the lanes' top and bottom
       edges
     - 9.95 mV, 1.42%
     - 10.05 mV, 1.44%
     - 1.8%
   * - 4
     - as 3, with M8 and M9 0.48 um at 1.2 um
     - 9.23 mV, 1.32%
     - 9.24 mV, 1.32%
     - 1.8%

Trial 3 went into the flow (53f9042). On its first route one VDD strap,
which now reached lane 1's top edge, started 0.19 um above the north pin
``rec_count[17]``, and the pin's wire kept an M5 spacing marker through 60
router iterations. The route stage now cuts back the ends of the straps that
stand within 0.3 um of a lane pin on M5 to 1 um from the lane edge, as the
old halo did (9 straps and 9 vias, 002bf19). Trial 4 gains 0.8 mV for four times
the straps and vias on M8 and M9, which was not worth the larger database and
the longer DRC. In trial 3 the levels part as follows (lane 2):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Level
     - VDD
     - VSS
   * - M8, M9 and V8
     - 7.64 mV
     - 7.79 mV
   * - M7 and V7
     - 0.66 mV
     - 0.61 mV
   * - V6 and the lanes' M6 pins
     - 1.65 mV
     - 1.65 mV
   * - Total
     - 9.95 mV
     - 10.05 mV

``make ir-selftest`` puts the old M8 and M9 straps (1.6 um at 10 um,
``tests/cases/ir/narrow_grid.tcl``) into trial 3 and must fail; it read
2.41% on VDD and 3.30% on VSS.

Not covered here: the routed top with the new grid, which is in the top's
sign-off record, and current density, which the kit does not limit.

Strap ends cut where the grid is built
--------------------------------------

The cut at the lane pins moved from the route stage into
``flow/shiso_ckpt/pdn.tcl``, right after ``pdngen``, so that the floorplan
stage writes the finished grid and the route stage no longer edits supply
wires. The rule is the same: an M5 strap end within 0.3 um of a lane pin on
M5 stops 1 um from the lane edge, and the strap's vias to M5 on the part cut
away are removed. A floorplan stage run with the new script printed::

    pdn: 9 M5 strap ends cut back at lane pins, 9 vias to them removed

The nine ends are VDD straps at lane 1's top edge (y 244.104 um). Each now
starts at y 245.104 um instead of 244.293 um and has lost its M5-M6 via. No
other via lay on the parts cut away.

The comparison used copies of top-build-5's databases. For the shapes, every
special wire, via and pin of VDD and VSS was listed and the sorted lists were
compared. For the drop, the grid was stripped and built again, once with the
scripts of 002bf19 (grid script, then the route stage's cut) and once with
the new grid script, on the same placed and routed cells. The sign-off
command does not judge a placed database, since its power check needs
extracted parasitics::

    ERROR ir           0 of 1 items passed, 71 s
            error run: extraction found no routed net

Its drop was therefore taken on the final database of top-build-5, whose grid
came from the floorplan stage and the route stage's cut, against a copy with
the grid built again by the new script. Both estimates used the instance
power of top-signoff-3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (002bf19)
     - After
   * - Special shapes of VDD and VSS
     - 96,194
     - 96,194, the same list
   * - M5 straps, VDD and VSS
     - 177, 177
     - 177, 177
   * - M5-M6 vias, VDD and VSS
     - 693, 667
     - 693, 667
   * - Own estimate, placed top, VDD
     - 9.96 mV (1.422%)
     - 9.96 mV (1.422%)
   * - Own estimate, placed top, VSS
     - 10.05 mV (1.435%)
     - 10.05 mV (1.435%)
   * - ``signoff --only ir``, final top, VDD
     - 10.3 mV (1.4729%)
     - 10.3 mV (1.4729%)
   * - ``signoff --only ir``, final top, VSS
     - 10.2 mV (1.4639%)
     - 10.2 mV (1.4639%)

The voltage files of both nets were equal byte for byte between before and
after, for the estimate and for the command. The lists of shapes also agreed
with the routed database of top-build-5, with the grid built again on its
final database, and with the floorplan stage run from the new script. The
whole floorplan DEF of that run equals top-build-5's floorplan with the old
cut applied.

On the final database the own estimate read 9.96 mV on VDD and 10.05 mV on
VSS, 0.35 mV and 0.2 mV below the command's figures. The estimate matched
the command to the digit on top-signoff-2, and the cause of this gap was not
looked into.

The route stage ran on a copy of top-build-5's global route database with
the detailed router replaced by a stub, so it was read and set up but routed
nothing. A rebuild from the floorplan was not run. The stages after the
floorplan now see the shorter straps, where before only the detailed router
did, so their results and the router's markers near the nine ends are not
checked.
