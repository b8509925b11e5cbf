Lane placement and the scan output budget
=========================================

Runs lane-place-1 and lane-place-2, ``ckpt_lane``, flow of 6b8de95.

The first placement of the lane met setup at SS on every path except eight,
and those eight failed by up to 307.5 ps (TNS -2,214 ps). Each ran from the
lockup latch at the end of a scan chain to that chain's ``scan_out`` pin. The
lockup latch (DLLx1) is transparent while ``core_clk`` is low, so its data
leaves at the falling edge, 470.6 ps into the cycle. Outside shift the scan
outputs were held to the east stream's external budget of 570 ps, and
470.6 + 570 + 30 ps of uncertainty already exceed the 941.2 ps period before
any cell delay. No placement could have met it.

The scan outputs carry nothing outside shift, so their output budget in
``func``, ``capture`` and ``bist`` became 100 ps, in
``constraints/ckpt_lane/ckpt_lane.sdc`` and ``signoff/ckpt_lane.toml``. The
top's scan outputs got the same 100 ps. In ``shift`` the budgets stay at
4.1 ns in the lane and 4 ns at the top. The change is in 6b8de95::

    } else {
      # idle outside shift: inputs take the west budget, and outputs 100 ps
      # because the lockup latch ahead of each output opens on the falling edge
      set scan_input_budget 475
      set scan_output_budget 100
    }

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - lane-place-1
     - lane-place-2
   * - Scan output budget outside shift
     - 570 ps
     - 100 ps
   * - WNS at SS
     - -307.5 ps
     - +53.1 ps
   * - TNS at SS
     - -2,214 ps
     - 0
   * - Failing endpoints
     - 8 (``scan_out[0]`` to ``scan_out[7]``)
     - 0
   * - Worst path other than the scan outputs
     - +43 ps
     - +53.1 ps
   * - Cells, utilization
     - not kept, 52.8%
     - 12,071, 53.2%
   * - Chains
     - 8 of 323 or 324 flops
     - 8 of 323 or 324 flops

The reports of both runs were overwritten by later placements, and the
figures above were read from them when they ran. A later placement with the
same budget (side pins on M4 only, part of the lane back end) reports::

    stage place of ckpt_lane
    cells 12105 (flops 2589, SLVT 0.0%), cell area 1847 um2, macros 5337 um2, taps 74 um2
    core 184.46 x 73.98 um, utilization 53.2%
    setup at SS: WNS 60.1 ps, TNS 0.0 ps

Not checked here: hold (no clock tree), and whether the lockup latch to
``scan_out`` path meets 4.1 ns in ``shift``, which only the sign-off timing
of that mode judges.
