Top placement and wire length
=============================

Runs top-place-1 and top-place-2, ``shiso_ckpt``, the top flow as committed
later in e92feba.

The top's movable logic is small (1,400 um2 of standard cells) beside four
fixed lanes and two table macros, and most of it talks to the lanes' north
pins. In the first placement the global placer ran to its stock stopping
point of 10% overflow. Below about 30% its density spreading pushed the
lane-facing logic out along the strip, and the wire
length doubled from about 148,000 to 314,000 um. Setup at SS failed by 75 to
190 ps across the attempts. The log of that run was not kept. A later
experiment with the same stopping point shows the growth in the placer's own
lines::

    Iteration | Overflow |     HPWL (um) |
          300 |   0.3381 |  1.432188e+05 |
          330 |   0.2902 |  2.713851e+05 |
          354 |   0.0998 |  3.446780e+05 |

Four changes followed, all in ``flow/shiso_ckpt/settings.tcl`` and
``flow/shiso_ckpt/place.tcl``:

* global placement stops at 30% overflow and the legalizer takes the rest,
  moving cells by up to about 40 um;
* the channels between and beside the lanes are blocked during global
  placement, so the top's logic stays in the strip and the channels keep to
  port buffers and repeaters;
* ``repair_design`` repeats every net at 60 um at most, because the wires
  over the lanes are long and resistive;
* ``repair_tie_fanout`` gives each load its own tie cell, since one shared
  tie cell drove every set and reset pin tied to it.

With these the top met setup at SS by 1.1 ps. Top-place-6 at df5726a keeps
the same settings and shows their effect::

          297 |   0.2983 |  1.398151e+05 |
    [INFO GPL-1001] Global placement finished at iteration 297
    max displacement           35.6 u
    original HPWL          147093.1 u
    legalized HPWL         148952.2 u
    [INFO RSZ-0042] Inserted 137 tie TIEHIx1_ASAP7_75t_L instances.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-place-1
     - top-place-2
   * - Global placement stops at
     - 10% overflow
     - 30% overflow
   * - Wire length (HPWL)
     - about 314,000 um
     - about 148,000 um
   * - WNS at SS
     - -75 to -190 ps
     - +1.1 ps
   * - TNS at SS
     - not kept
     - 0
   * - Standard cells, utilization
     - not kept
     - 12,795, 78.1%

Top-place-2 was timed with a private copy of ``func.sdc`` that held a false
path from ``trst_n`` and ``hresetn`` into ``core_clk``, and read lane views
written from the placed lane. Its slack is therefore not that of the
committed constraints. Top-place-3 and the runs after it use the committed
ones. The figures of both runs were read from their reports when they ran,
and those reports were overwritten.
