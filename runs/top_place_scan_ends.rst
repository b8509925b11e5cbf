Top placement and the lane chain ends
=====================================

Runs top-place-4 (e92feba), top-place-5 (e92feba with the scan change of
df5726a) and top-place-6 (df5726a), ``shiso_ckpt``.

The top's flops that do not fill whole chains are appended to the 32 lane
chains after each lane's lockup latch. The lockup latch launches on the
falling edge of ``core_clk``, so outside shift the path from a lane's
``scan_out`` to the first appended flop has half a cycle. With the committed
reset bounds in place (top-place-4) the worst path at SS was such a path,
-80.2 ps: the appended flops had been taken in order from the north strip,
so lane 3's latch drove about 300 um of wire to them.

``flow/shiso_ckpt/scan.tcl`` now takes, for each lane chain, the free top
flops nearest its end, each next one nearest the last. The worst path kept
its shape but shrank to four wire buffers (top-place-5)::

    Startpoint: u_lane3 (falling edge-triggered flip-flop clocked by core_clk)
    Endpoint: lane_busy[0]$_SDFF_PN0_
                      0.00  470.59  470.59   clock core_clk (fall edge)
         1   15.62   96.02  245.89  716.48 v u_lane3/scan_out[4] (ckpt_lane)
         1    1.96   16.36   56.53  773.01 v wire4968/Y (BUFx4f_ASAP7_75t_SL)
         ...
                    77.84   23.95  900.91 v lane_busy[0]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
                                   878.08   data required time
                                   -22.84   slack (VIOLATED)

The endpoint is an ``SI`` pin, and ``scan_en`` is held at 0 in ``func``,
``capture`` and ``bist``, so the scan input never reaches the flop's state in
those modes. df5726a therefore declares setup through ``u_lane*/scan_out[*]``
false outside ``shift``, keeps hold timed there, and leaves both checks to
``shift`` at 10 ns. ``make proofs`` shows the premise from the kit's cell
function: two SDFHx1 flops that differ only in ``SI``, with ``SE`` tied low,
stay equal (``yosys sat -tempinduct``). ``make proofs-selftest`` ties ``SE``
high and the proof must fail::

    Induction step proven: SUCCESS!
    SAT temporal induction proof finished - model found for base case: FAIL!

Top-place-6 then met setup at SS. Its worst path is the 32-bit cycle counter
(``cycle[2]`` to ``cycle[25]``, 881.07 ps against 881.99 ps required)::

    Design area 58265 um^2 78% utilization.
    place: setup at SS, WNS 0.9 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - top-place-4
     - top-place-5
     - top-place-6
   * - Appended top flops taken
     - in order, north strip
     - nearest each chain end
     - nearest each chain end
   * - Setup through lane ``scan_out`` outside shift
     - timed
     - timed
     - false path, proved
   * - WNS at SS
     - -80.2 ps
     - -22.8 ps
     - +0.9 ps
   * - TNS at SS
     - not kept
     - -22.8 ps
     - 0
   * - Worst path
     - lane 3 chain end
     - ``u_lane3/scan_out[4]`` to ``lane_busy[0]``
     - ``cycle[2]`` to ``cycle[25]``
   * - Standard cells, cell area
     - not kept
     - 12,810, not read
     - 12,809, 1,681 um2
   * - SLVT cells
     - not read
     - not read
     - 175 (1.4%)
   * - Chains, longest against mean
     - 36
     - 36
     - 36, 325 to 327, 0.46%

For top-place-6 ``scripts/check_floorplan.py`` passes on a floorplan report
of its database: channels of 6.05 um west and east and 7.80 to 7.85 um
between lanes, a strip of 54.77 um and chains within 0.46% of the mean.

These slacks are estimates. Top-place-4 to -6 read lane views written from
the routed lane of the lane back end, which is not committed yet, and those
views carry the lane's propagated clock while the top's flops are still timed
with ideal clocks. The cycle-table macros have typical-only views. The
margin of 0.9 ps leaves nothing for the clock tree and routing, so the cycle
counter's carry path is the first to watch in the top back end. Hold, skew
and the shift mode were not timed in these runs. The figures of top-place-4
were read from its report when it ran, and the report was overwritten by
top-place-5.
