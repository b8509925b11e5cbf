Lane sign-off (lane-signoff-3)
==============================

The lane partition was rebuilt by ``make lane-gds`` at 50ac6ea and judged by
``signoff run signoff/ckpt_lane.toml -j 4 --out build/signoff/ckpt_lane`` at
1accd03, whose only change to the lane's inputs is the lane's own extra
bench. The verdict is SIGNOFF PASS. This is a pass of the lane alone: the
lane's extra bench counts for coverage and mutants here but not at a
release, where the block's bench alone catches 24 of 30 lane mutants.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 587 s
   PASS  gatesim      18 of 18 items passed, 800 s
   PASS  mutants      2 of 2 items passed, 859 s
   PASS  drc          3 of 3 items passed, 872 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... setup_slack_ns=0.044199 hold_slack_ns=0.004703 power_mw=66.116 ...
   SIGNOFF PASS ckpt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Two earlier runs decided the last changes. The first full run (lane-signoff-1,
on the first routed lane) failed ``ir`` at 0.816% on VDD against the lane's
0.6% and ``electrical`` on one pin at 338 ps against 320 ps; the M5 strap
pitch was halved to 2.7 um and repair after global route keeps a 10% slew
margin. The second (lane-signoff-2, ``--record``) failed ``gatesim`` in
every run from random starts, on the synthesised netlist as well as the final
one. Verilator's random start showed that every bench program released
``core_rst_n`` at time zero, before any rising edge, so the block ran from
its random state; RTL simulation with zero starts had hidden it. The
programs now hold the reset for four clocks (8cbecaa).

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-1
     - lane-signoff-3
   * - Static drop, VDD
     - 0.816%
     - 0.415%
   * - Worst slew
     - 338 ps (limit 320)
     - within limits
   * - Gate simulation
     - not judged
     - 18 of 18
   * - Setup at SS, hold at FF
     - not recorded
     - +44.2 ps, +4.7 ps

The hold slack of +4.7 ps leaves little for the 4 to 6 ps by which flat
timing across the hierarchy has read block hold worse elsewhere; the flat
timing run at the top decides whether the lane needs more margin.
