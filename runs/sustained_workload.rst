Power and drop at the sustained-write workload (lane-power-1, lane-power-2)
==========================================================================

The static drop limit applies at the power of the sustained-write workload,
but both levels took their power from ``test=workload``. That run is 2,764
clocks long and writes in only 800 of them, so the block accepted 12,944
writes, 4.68 a clock (0.29 per bank per clock), and the power was averaged
over all of it. The lane's 66.12 mW and its drop of 0.415% (VDD) and 0.315%
(VSS) were therefore figures of a diluted workload.

The bench now has ``test=sustained``: a reset and a clear, 8,000 clocks of
16 writes in the traffic mix of ``test=workload``, and four register reads.
It runs 8,371 clocks with 128,000 writes accepted, 15.29 a clock (0.956 per
bank per clock), and ``FIGURE write_rate`` reads 16.00. The lane bench has
the same traffic at its own four banks (8,176 clocks, 32,000 writes, 3.91 a
clock). Both configurations name ``test=sustained`` under ``[power]``. The
bench allows twelve runs, so the cases of the former ``test=clear`` follow a
core reset at the end of ``test=workload``.

Both runs used the lane database built at b04ab3b, whose lane RTL,
constraints and flow equal those of 100a95c, with the bench and
configuration of 38a0c61. Each ran ``--only power,ir -j 4``. The first took
``test=workload`` with ``to_ns = 2601`` in a copy of the configuration. That
window covers the former program's 2,764 clocks, the last five of them now
under the core reset that starts the clear cases, and it repeats the recorded
figures on this database. The second is the committed configuration. Power
was measured on lane 0 of the block bench (``workload_ns`` 7,885.5, the
block run's 8,371 clocks).

.. code-block:: text

   total | 82.36 mW on the run test=sustained, mode func, corner TT
   drop/VDD | 0.45214 % (at most 0.6), 3.16 mV at clkbuf_macro_1 (9.936, 31.86)
   drop/VSS | 0.45929 % (at most 0.6), 3.21 mV at g_bank[0].u_bank.u_state.g_words128.u_macro (4.18, 16.848)

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-power-1, ``test=workload``
     - lane-power-2, ``test=sustained``
   * - Power
     - 66.13 mW
     - 82.36 mW
   * - Macro power (Liberty and the stated figures)
     - 58.92 mW
     - 71.64 mW
   * - Switching power
     - 2.46 mW
     - 4.67 mW
   * - Static drop, VDD
     - 0.415% (2.91 mV)
     - 0.452% (3.16 mV)
   * - Static drop, VSS
     - 0.315% (2.21 mV)
     - 0.459% (3.21 mV)

The lane stays within its 0.6% at 24.6% more power. Both figures rest on the
macros' stated powers and typical-only views, so they are estimates.

No top database existed, so the top was not run. The top counts each lane
at its own run's power, 4 x 82.36 = 329.5 mW against 264.5 mW, and its own
cells drew 13.7 mW of the 278.2 mW at the former workload. Its drop is
carried mostly by the lanes' current, which the top's analysis draws from
the lanes' M6 pins, so it scales with their power. With the top's own power
held at 13.7 mW the block draws about 343 mW (1.234 times), and with it
raised in proportion to the lanes' about 347 mW (1.245 times). The drop
scaled from 1.47% (VDD) and 1.46% (VSS) is then 1.81% to 1.83% and 1.80% to
1.82%, against the top's 1.8%. Were all of the top's own power to rise with
the block's write rate (3.27 times), the block would draw 374 mW and the drop
reach 1.98%, but its leakage, clock tree and stated macro power make that a
bound rather than an estimate. These are estimates, not measurements. With
the lane's 0.46% the two levels add to about 2.29%, under the 2.4% that the
3% limit leaves at the workload's power.

Not run: the lane's other checks on this database, the top's power and
drop, and ``make check-ir-top``, which needs the top's database and sign-off
run.
