Own checks on placed netlists
=============================

Run checks-1, f7c12d6, on netlists written from placed databases. The lane
netlist came from the database of lane-gate. The top netlist came from a
placement made with the top flow before e92feba committed it, with chains of
326 and 327 flops.

The scan shift simulation (``make check-scan_shift-top``) flushed a pattern
through every chain of the top and both netlists in Icarus with the kit's
cell models, and each pattern returned after the chain's length, inverted
where the chain has an odd number of QN stages::

    PASS scan_shift shiso_ckpt chain count: 36 scan inputs, 36 scan outputs, 36 chains reported by the flow
    PASS scan_shift shiso_ckpt chain 0: 326 flops, the pattern returns after 326 clocks
    PASS scan_shift shiso_ckpt chain 1: 327 flops, the pattern returns after 327 clocks, inverted
    ...
    37 passed, 0 failed

The BIST check ran March C- through the TAP on the same netlists and found
every fail flag clear::

    PASS bist_netlist done through the TAP: after 3 status reads, busy 0
    PASS bist_netlist lane 0 flags: all clear
    ...
    7 passed, 0 failed

The four-state reset simulation held all 34 control outputs known in every
clock after reset, on RTL and on the placed netlists. Each check failed its
bad input in ``make checks-selftest``::

    FAIL scan_shift ckpt_lane chain 3: flow reports 324 flops, the pattern returns after 323 clocks, inverted
    FAIL reset_xcheck lane0.rec_error: unknown in 666 of 666 clocks, first at 163.437 ns, bits 1 (hex mask)
    FAIL bist_netlist lane 2 flags: set: lane 2 bank 1 meta ring; wrong: lane 2 bank 1 meta ring reads 1
    FAIL physical SLVT share: 4023 of 12070 cells, 33.33% against 25%

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - RTL
     - Placed netlists
   * - Scan shift, 36 chains
     -
     - pass
   * - Reset X, 34 control outputs
     - pass
     - pass
   * - March C- through the TAP, no fault
     - pass
     - pass
   * - March C- with one stuck read bit (lane 2, bank 1, meta ring)
     - only that flag set
     - not run

The physical check (SLVT share, hold buffer area, skew) needs a clock tree
for skew, so on the placed top it failed every tree and skew item, as it must
on a design without a tree. Its SLVT share there was 0 of 11,477 cells.

These are not the final netlists that the specification asks for. The checks
must run again on the routed and finished databases of both levels
(``make checks``), and the chains of top-place-6 differ from these.
