Top placement and the reset port bounds
=======================================

Run top-place-3, ``shiso_ckpt``, the flow of e92feba with the top constraints
of 6b8de95.

``trst_n`` and ``hresetn`` enter on budgets of 10 ns against ``tck`` and
1.25 ns against ``hclk``. Besides their own domains they reach ``core_clk``,
but only at the first stage of the core's two-flop synchronizers, which see
the other side's reset. The constraints of 6b8de95 covered those paths with
the clock-to-clock bound of one core period (941.18 ps) that serves the
handshake data. That bound counts the whole port budget against a single
core period, so the placed top failed by 9.1 ns::

    Startpoint: trst_n (input port clocked by tck)
    Endpoint: u_registers.u_tap_handshake.u_source_reset_sync.stage1$_DFF_P_
                                   10065.44   data arrival time
                                   -9140.40   slack (VIOLATED)

    Startpoint: hresetn (input port clocked by hclk)
    Endpoint: u_registers.u_host_handshake.u_source_reset_sync.stage1$_DFF_P_
                                   1295.65   data arrival time
                                   -370.39   slack (VIOLATED)

    worst slack max -9140.40
    tns max -9510.79

e92feba gives each port a bound of its own budget plus one core period into
``core_clk``, measured without clock latency, because the synchronizer
allows the signal a full core period once it has left the port::

    set_max_delay -ignore_clock_latency -from [get_ports trst_n] -to [get_clocks core_clk] [expr {10000 + 941.18}]
    set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk] [expr {1250 + 941.18}]

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-place-3
     - top-place-6 (same bound as top-place-4)
   * - Bound from ``trst_n`` to ``core_clk``
     - 941.18 ps
     - 10,941.18 ps
   * - Bound from ``hresetn`` to ``core_clk``
     - 941.18 ps
     - 2,191.18 ps
   * - Worst reset-port path into ``core_clk``
     - -9,140.4 ps
     - at least +172 ps (not among the group's five worst)
   * - Worst path of the bounded group
     - -9,140.4 ps
     - +4.55 ps (handshake data)
   * - WNS, TNS at SS
     - -9,140.4 ps, -9,510.8 ps
     - +0.9 ps, 0

Top-place-2 had hidden these paths behind a private false path. The
committed bound keeps them timed. Top-place-3 was run outside make from a
copy of the place script and read lane views written from the placed lane.
Hold on these paths is not timed at placement.
