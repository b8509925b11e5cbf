Integration notes
=================

``shiso_ckpt`` is a hard macro of 196.56 x 381.24 um, placed once for each
emulation processor cluster. Its four lanes (``ckpt_lane``, 184.46 x 74.52 um
each) are stacked north to south under a strip of 54.77 um that holds the two
cycle-table macros and the top's logic. Writes enter on the west edge, old and
restored words leave on the east edge, and everything else enters on the
north edge. The south edge has no pins. The port and register behaviour is
specified in the interface document, and the clocking, budgets and floorplan
are derived in the specification.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 60

   * - Edge
     - Layer
     - Pins
     - Contents
   * - West
     - M4
     - 1,153
     - ``west_valid``, ``west_addr``, ``west_data`` and ``west_cycle_end``
   * - East
     - M4
     - 1,152
     - ``east_valid``, ``east_addr``, ``east_data``
   * - North
     - M5
     - 178
     - AHB-Lite, TAP, scan, ``scan_en``, ``test_mode``, the three clocks and
       the three resets

The west and east slots of lane ``k`` lie level with that lane, so that each
lane's 289 inputs and 288 outputs reach it without crossing another lane.
``west_cycle_end`` goes to all four lanes and may lie anywhere along the west
edge.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Slots
     - Lane
     - Pin band, west and east (um from the south edge)
   * - 0 to 3
     - ``u_lane0``
     - 251.95 to 326.47
   * - 4 to 7
     - ``u_lane1``
     - 169.58 to 244.10
   * - 8 to 11
     - ``u_lane2``
     - 87.22 to 161.74
   * - 12 to 15
     - ``u_lane3``
     - 4.90 to 79.42

Every port meets a buffer before any logic. The clock inputs and the inputs
that drive no logic (``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock`` and
``ahb_htrans[0]``) have none.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 24 20 42

   * - Clock
     - Period
     - In ``shift``
     - Ports timed against it
   * - ``core_clk``
     - 0.94118 ns (1.0625 GHz)
     - 10 ns
     - ``west_*`` in at 375 ps, ``east_*`` out at 470 ps
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - ``ahb_*`` and ``hresetn`` at 1.25 ns
   * - ``tck``
     - 20 ns (50 MHz)
     - 20 ns
     - ``tms``, ``tdi``, ``trst_n`` at 10 ns, ``tdo`` valid 10 ns after the
       falling edge

The three clocks are asynchronous to one another. Each budget is the time
that the chip may use outside the block. It counts from the mean clock
arrival at the block's registers, so the chip times these ports against that
arrival, which includes the block's own clock insertion. After the top's
clock tree (run top-cts, before routing) the mean register arrival from the
``core_clk`` pin is 524.3 ps in the lanes and 538.8 ps in the top at SS, and
288.4 ps and 273.7 ps at FF. These figures will move with routing and are
fixed only by the top's sign-off. In
``shift`` the scan ports have 4 ns each. Outside ``shift`` the scan inputs are
held to 375 ps and the scan outputs to 100 ps. Skew inside each domain is
held under 100 ps.

Resets
------

``core_rst_n`` may assert at any time and is released through a two-flop
synchronizer and one re-timing flop. ``core_clk`` must run for at least three
clocks while it is low. West inputs are ignored up to and including the
fourth rising edge of ``core_clk`` after the release, and the fifth samples
the first accepted write. AHB-Lite accesses to core registers end with ERROR
while the core is in reset. ``hresetn`` must be released on an ``hclk`` edge,
as AHB-Lite requires, and the first transfer after it is taken. ``trst_n``
resets the TAP asynchronously. Each reset may be asserted alone. What each
does is stated in the interface document.

After power-up the state banks hold unknown data. Software must run a clear
(``CONTROL`` bit 1) before it relies on old words sent east.

Scan and BIST access
--------------------

Scan is full, with 36 chains. Chains ``8*k`` to ``8*k + 7`` run through lane
``k`` and end in the top's own flops. Chains 32 to 35 hold top flops only.
Each chain is 325 to 327 flops long and inverts where it has an odd number
of flops, because every scan flop has only a QN output. To shift, hold
``test_mode`` and ``scan_en`` at 1 and run ``core_clk`` and ``hclk`` at
10 ns. ``tck`` keeps 20 ns and the TAP is on no chain. In ``test_mode`` the
``core_rst_n`` pin drives the core reset directly, so the tester holds it
inactive during shift and controls it in capture. The reset synchronizers,
the re-timing flop and the TAP (139 flops at the top) are left off the
chains. The flow writes the chains it stitched to
``build/shiso_ckpt/reports/scan_chains.rpt``.

March C- over all 50 macros is started either through the TAP (instruction
``BIST_CTRL``, 1000) or through ``CONTROL`` bit 2. A run ends within about
2,600 ``core_clk`` cycles. Its result is read through the TAP (``BIST_STATUS``,
1001, 53 bits) or from ``STATUS`` and ``BIST_FAIL0`` to ``BIST_FAIL2``. The
TAP's ``IDCODE`` is 0x15C4B001.

Power
-----

The block has one supply domain, VDD and VSS, with its mesh on M9 over M8 and
M7. The lanes route on M1 to M6 and are fed over their M6 pins from the
top's M7 straps. The top routes signals on M2 to M7 and uses M8 and M9 for
power only. The chip's supply bumps are 16 um pads on a 50 um pitch, 8 rows
by 4 columns, with VDD and VSS alternating like a chessboard. Their centres
lie at x = 22.5, 72.5, 122.5 and 172.5 um and y = 15.62 um plus multiples of
50 um. The row at y = 15.62 um starts with VDD at x = 22.5 um.
``signoff/shiso_ckpt.power.toml``, written by the grid stage, gives the feed
points on the M9 straps under each pad.

The static drop may reach 3% of the supply at 1.25 times the power of the
sustained-write workload, shared as 1.8% for the top and 0.6% for each lane at
the workload's own power. The SRAM power behind these shares is an estimate
(3.0, 2.0 and 1.2 mW per macro).

Each lane draws 66.1 mW at the workload (lane sign-off, with the SRAM power
above). Its static drop is 0.415% on VDD and 0.315% on VSS against its 0.6%,
fed over its 42 M6 pin shapes of each supply. The top's drop has not been
measured.

Hand-off views
--------------

``make handoff`` rebuilds both levels to GDS and copies their views into
``build/handoff/``. It has not been run yet, because the top has no routed
database.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - Source
     - Written to
   * - Lane GDS and netlist
     - ``make lane-gds``
     - ``build/handoff/ckpt_lane/`` (``final.gds``, ``final.v``)
   * - Lane LEF, Liberty and SPEF (SS, TT, FF)
     - ``make lane-abstract``
     - ``build/handoff/ckpt_lane/`` (``ckpt_lane.lef``, ``ckpt_lane_SS.lib``,
       ``ckpt_lane_SS.spef`` and the TT and FF views)
   * - Top GDS and netlist
     - ``make top-gds``
     - ``build/handoff/shiso_ckpt/`` (``final.gds``, ``final.v``)
   * - Top LEF, Liberty and SPEF (SS, TT, FF)
     - ``flow/handoff/write_top_views.tcl``
     - ``build/handoff/shiso_ckpt/`` (``shiso_ckpt.lef``,
       ``shiso_ckpt_SS.lib``, ``shiso_ckpt_SS.spef`` and the TT and FF
       views)
   * - SDC by mode
     - committed
     - ``constraints/ckpt_lane/`` and ``constraints/shiso_ckpt/``, one file
       for each of ``func``, ``shift``, ``capture`` and ``bist``, each
       level's copied into its own folder
   * - Supply feed points
     - written by the top's grid stage
     - ``signoff/shiso_ckpt.power.toml``, copied into
       ``build/handoff/shiso_ckpt/``

The top's SPEF holds only the top's own nets, and each lane's parasitics
come with the lane's views.

Sign-off status
---------------

The lane partition is signed off. ``signoff run signoff/ckpt_lane.toml``
passed at 1accd03 with setup +44.2 ps at SS, hold +4.7 ps at FF, no DRC
marker in the judged rules, LVS, gate simulation of 18 runs from random
starts, and scan shift through its eight chains on the final netlist. The
lane's mutant score counts its own bench, which a release run does not.

The top level is not signed off. It has a clock tree and a global route
(setup -14.1 ps and hold +10.0 ps on global-route parasitics) and no clean
detailed route, so it has no GDS, no ``signoff`` run and no flat timing run
across the levels. Timing through the SRAM macros rests on typical-only
views and is an estimate. RTL freeze has not been declared.
