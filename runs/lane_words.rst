Words per state bank (synth-1)
==============================

The words per state bank (``WORDS``, accepted from 64 to 128) were set after
the first synthesis of the lane, to come nearest 93,000 placed cells for the
block. ``make lane-synth`` and ``make lane-count`` (the same script with
``WORDS`` at 64, for the count only) ran at 6b8de95 with the flow's mapping
(flops that have a scan twin, LVT and RVT); the top was synthesised by
``make top-synth`` at e92feba with the lanes as black boxes.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
   * - ``ckpt_lane``, ``WORDS`` 128
     - 11,013
     - 2,589
   * - ``ckpt_lane``, ``WORDS`` 64
     - 9,953
     - 2,332
   * - ``shiso_ckpt`` without its lanes
     - 8,694
     - 1,539

Placement added about 8% at the lane (12,071 cells at lane-place-2), so the
block came to about 4 x 12,100 + 12,800 = 61,200 placed cells at 128 words
and about 56,900 at 64 words. Both lie well under 93,000, so ``WORDS`` stays
at 128, the size nearest the estimate. No logic was added to reach a size.
After the clock tree, hold repair and routing the block holds about 69,000
cells (lane-route and top-global-route). The difference from the estimate is
mostly in the lane, whose 20,000-cell estimate assumed more logic per bank
than the pipeline needs.
