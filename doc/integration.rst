Integration notes
=================

``shiso_ckpt`` is a hard macro of 196.56 x 381.24 um. The emulator chip
places 32 copies, one for each emulation processor cluster. Each copy holds
four placements of the lane partition ``ckpt_lane`` stacked north to south
and a strip along the north edge with the two cycle-table macros and the
top's own logic. Writes enter on the west edge, old and restored words leave
on the east edge, and the register port, test access, clocks and resets come
in on the north edge. The block has one supply, VDD and VSS, fed from the
chip's bumps on its M9 straps.

This document gives what the chip needs to place the copies and close the
chip around them. The behaviour at the ports and registers is specified in
the interface document, and the sizes and budgets are derived in the
specification. Each measured figure names the run that produced it (see
``runs/index.rst``). The figures are those of release 1.0's clean rebuild
(release-1, which repeated top-build-5 and its runs exactly) where they name
a run of it; release 1.1 (release-1.1, top-build-7) changed the top's
timing figures, its cell count and its clock tree, and those are given
here with its runs, and in ``runs/release_1_1.rst`` against release 1.0's.
The lane's database is the same in both. The lane is
signed off. The top passes every check of its sign-off run but one, the
lanes' own n-wells, which the run counts without their taps (SIGNOFF OPEN,
and a failed release run), and the open items are listed at the end.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Block outline
     - 196.56 x 381.24 um, origin at the south-west corner
   * - Lanes ``u_lane0`` to ``u_lane3``
     - 184.464 x 74.52 um each, at x = 6.048 um and y = 251.952, 169.584,
       87.216 and 4.896 um, orientation R0
   * - Channels
     - 6.048 um beside the lanes on each side, 7.848 um between lanes
   * - North strip
     - 54.768 um tall, with the cycle-table macros (16.72 x 42.0 um) at
       x = 69.606 um (FN) and x = 110.322 um (N), y = 331.584 um
   * - Cells and macros
     - 15,849 top cells (top-build-7) and four lanes of 13,475 cells
       (lane-build-3), 50 SRAM macros

The block was analysed at R0. The supply bumps of a copy lie on a
checkerboard (see Supply) whose pattern repeats every 100 um in x and in y,
so copies placed at pitches that are multiples of 100 um share one chip bump
map. A copy mirrored about one axis swaps VDD and VSS at every bump site,
because the block has an even number of bump columns and rows. A copy
rotated by 180 degrees keeps them.

The 50 SRAMs are the kit's macros (``fakeregfile_128x64``,
``fakeram_256x64``, ``fakeram7_256x32``), which have a LEF and a
typical-only Liberty view but no layout. They are empty cells in the GDS,
so chip-level DRC, LVS and fill must treat them as black boxes, and timing
through them is an estimate.

Pins
----

Every signal pin is a 0.024 um wide shape, 0.084 um deep, at the edge.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - Edge
     - Layer
     - Pins
     - Ports
   * - West
     - M4
     - 1,153
     - ``west_valid[15:0]``, ``west_addr[111:0]``, ``west_data[1023:0]``,
       ``west_cycle_end``
   * - East
     - M4
     - 1,152
     - ``east_valid[15:0]``, ``east_addr[111:0]``, ``east_data[1023:0]``
   * - North
     - M5
     - 178
     - AHB-Lite (95), ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,
       ``scan_in[35:0]``, ``scan_out[35:0]``, ``scan_en``, ``test_mode``,
       ``core_clk``, ``hclk``, ``core_rst_n``, ``hresetn``
   * - South
     -
     - 0
     -

The west and east slots of lane ``k`` (slots ``4*k`` to ``4*k + 3``) lie
level with that lane, so that no signal crosses another lane. The spans below
are the pin centres in the LEF of run handoff-2.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Slots
     - Lane
     - West and east pins (um from the south edge)
   * - 0 to 3
     - ``u_lane0``
     - 296.3 to 324.4
   * - 4 to 7
     - ``u_lane1``
     - 213.9 to 242.1
   * - 8 to 11
     - ``u_lane2``
     - 131.6 to 159.7
   * - 12 to 15
     - ``u_lane3``
     - 49.2 to 77.4

``west_cycle_end`` goes to all four lanes and lies at y = 302.7 um. On the
north edge the TAP, ``hclk``, ``core_rst_n`` and ``hresetn`` pins lie
together at x = 105.7 to 106.8 um, the AHB-Lite pins at x = 97.6 to
193.5 um, ``core_clk``, ``scan_en`` and ``test_mode`` at x = 187.2 to
189.6 um, and the scan pins are spread over x = 16.2 to 192.6 um. Every port
meets a buffer before any logic, except the clock inputs and the four inputs
that drive nothing (``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock`` and
``ahb_htrans[0]``).

Blockages and routing layers
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Layers
     - Use inside the block
     - Left to the chip over the block
   * - M1 to M6
     - Lanes (signals and supply), top signals
     - None
   * - M7
     - Top signals, supply straps over the lanes
     - None
   * - M8, M9
     - Supply mesh
     - None; the chip connects to the M9 straps through its bumps
   * - Pad
     - Nothing
     - The chip's supply bumps at the sites below

The LEF obstructs M1 to M9 over the whole outline except a strip of
0.517 um along the south edge. Chip signals must therefore run in
channels between the copies and reach the pins at the edges. The lanes route
on M1 to M6, the top's signals on M2 to M7, and M8 and M9 carry power only.

Supply
------

The chip's supply bumps are 16 um pads on a 50 um pitch, 4 columns by 8 rows
over each copy, with VDD and VSS alternating like a checkerboard. In the
block's coordinates their centres lie at x = 23.28 + 50 i and
y = 15.62 + 50 j um (i = 0 to 3, j = 0 to 7), and a site carries VDD where
i + j is even, so the south-west bump is VDD. That is 16 bumps for each net.
``shiso_ckpt.power.toml`` in the hand-off folder lists the feed points on the
M9 straps under every pad, and the drop analysis assumes exactly those
feeds.

The block may drop at most 3% of the supply at 1.25 times the power of the
sustained-write workload. Since drop scales with current, that is 2.4% at
the workload's own power, shared as 1.8% for the top's grid and 0.6% for each
lane's. The chip's own drop to the bumps comes on top of these.

.. list-table:: Supply grid (top-build-10, top-signoff-14, lane-signoff-20)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - M9 straps (vertical)
     - 0.48 um wide, VDD and VSS alternating, each net every 1.2 um
   * - M8 straps (horizontal)
     - 0.48 um wide, VDD and VSS alternating, each net every 1.2 um
   * - M7 straps (vertical, over the lanes and the strip)
     - 0.544 um wide, VDD and VSS pairs 0.1 um apart every 5.4 um, astride
       the lanes' centre line, landing on the lanes' M6 pins
   * - Power at the workload
     - 344.1 mW (``test=sustained`` at TT, 0.7 V)
   * - Supply current at the workload and at 1.25 times it
     - 492 mA and 614 mA
   * - Current per bump, even share over 16
     - 30.7 mA and 38.4 mA
   * - Static drop in the top's grid (limit 1.8%)
     - 1.691% on VDD (11.8 mV), 1.698% on VSS (11.9 mV)
   * - Static drop in a lane (limit 0.6%)
     - 0.451% on VDD, 0.458% on VSS

M8 and M9 carry only the supply, and the chip must not route over the block
on them.

The current per bump is the total divided evenly. The split between bumps
was not measured. The lanes draw 96% of the power, and the specification
estimates 43 mA at the workload (54 mA at 1.25 times it) for a bump over a
lane.

Clocks
------

The three clocks are asynchronous to one another, and each enters on the
north edge. The chip provides each from its own source.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 54

   * - Clock
     - Period
     - In ``shift``
     - Mean register arrival from the port, SS / TT / FF (top-signoff-3)
   * - ``core_clk``
     - 0.94118 ns (1.0625 GHz)
     - 10 ns
     - 484.0 / 354.3 / 281.0 ps
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 125.6 / 85.7 / 63.9 ps
   * - ``tck``
     - 20 ns (50 MHz)
     - 20 ns
     - 175.2 / 120.1 / 90.1 ps

``core_clk`` is buffered at its port and runs down a spine to the four lane
clock pins, which arrived within 3.8 ps of one another at SS and 16.3 ps at
FF after the top's clock tree (top-build-5; not measured again in top-build-8).
Behind its pin each lane adds 191.6 ps (SS), 146.3 ps (TT) and 119.9 ps
(FF) to its registers' mean arrival (the lane views of release 1.1, timed
with the tap buffers' slew at the pin and the lane's own derates). The
lane views' clock pin holds 7.43 fF (SS), 6.40 fF (TT) and 5.82 fF (FF),
the effective load that the tap buffer sees on the lane's clock net
(``flow/abstract/view_clock.tcl``). The top's own ``core_clk`` registers are balanced to the lanes' registers. The
skew of ``core_clk`` over all 11,708 registers and latches of both levels
is 56.5 ps at SS and 35.1 ps at FF (flat-8), against a limit of 100 ps. The registers on port paths lie
within 10.3 ps of the mean (top-signoff-3).

Port budgets
------------

Each budget is the time that the chip may use outside the block. It counts
from the clock's mean arrival at the block's registers of that clock, not
from the clock port. In the hand-off SDC the
reference point appears as ``-reference_pin`` on one register clock pin near
that mean. To use a budget, the chip balances its launching and capturing
registers on the interface to the block's registers, which means it delivers
the clock to the block's port earlier by the arrival in the table above. A
chip that times the block by its Liberty view needs none of this, because
the view's arcs run from the clock pin and include the insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 42

   * - Interface
     - Ports
     - Clock
     - Budget outside the block (max, min)
   * - West
     - ``west_*`` in
     - ``core_clk``
     - 375 ps, 0
   * - East
     - ``east_*`` out
     - ``core_clk``
     - 470 ps, 0
   * - AHB-Lite
     - ``ahb_*`` in and out, ``hresetn`` in
     - ``hclk``
     - 1.25 ns, 0
   * - TAP
     - ``tms``, ``tdi``, ``trst_n`` in
     - ``tck``
     - 10 ns, 0
   * - TAP
     - ``tdo`` out
     - ``tck``, falling edge
     - 10 ns, 0
   * - Scan, in ``shift``
     - ``scan_in`` in, ``scan_out`` out
     - ``core_clk``
     - 4 ns, 0
   * - Scan, other modes
     - ``scan_in`` in, ``scan_out`` out
     - ``core_clk``
     - 375 ps in and 100 ps out, 0; the chains carry nothing there
   * - Core reset
     - ``core_rst_n`` in
     - ``core_clk``
     - any time in ``func`` and ``bist`` (asserted asynchronously, with a
       bound of 941.18 ps from the pin); 375 ps, 0 in ``capture``
   * - Test controls
     - ``scan_en``, ``test_mode``
     - none
     - static in each mode

A minimum of 0 lets the chip change an input right at the reference edge,
and the block holds each output at least until that edge. The west and east figures are tight because the lanes use most of the
cycle. The lane's own budgets and the derivation of the top's are in the
specification.

Resets
------

Each clock domain has its own reset, and each may be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Effect when asserted alone
     - Release
   * - ``core_rst_n``
     - Resets the lanes, sequencer, cycle counter, occupancies, history flags,
       drop counters, core registers (``STEPS`` returns to 1) and the BIST
       controller, and abandons a running operation. State banks, rings and
       the table keep their contents. AHB-Lite accesses to core registers
       end with ERROR until the core's readiness reaches the slave, and a
       waiting access ends with ERROR and no effect unless the core
       performed it before the reset acted. A waiting TAP BIST request ends
       with its fail bit set unless its run had already ended. The
       interface document gives the exact clocks.
     - Asserted asynchronously, released through a synchronizer. ``core_clk``
       must run for at least three clocks while it is low. West inputs are
       ignored up to the fourth rising edge after the release, and the fifth
       samples the first accepted write. Core registers are served from
       about 30 ``core_clk`` clocks after the release.
   * - ``hresetn``
     - Resets the AHB-Lite slave and its half of the register handshake. A
       core access in progress completes in the core, and its response is
       lost.
     - Synchronous to ``hclk``, released on an ``hclk`` edge. The first
       transfer after it is accepted.
   * - ``trst_n``
     - Resets the TAP to Test-Logic-Reset with ``IDCODE`` selected. A BIST
       run already started completes, and its result stays readable in
       ``STATUS`` and ``BIST_FAIL0`` to ``BIST_FAIL2``.
     - Asynchronous.

The three resets may be released in any order, because each domain sees the
others' resets through synchronizers and clears its own half of every
handshake. ``ID`` can be read as soon as ``hresetn`` is released, and core
registers once the core reset has been released. After power-up the state
banks hold unknown data, so software runs a clear (``CONTROL`` bit 1) before
it relies on old words sent east. In ``test_mode`` the ``core_rst_n`` pin
drives the core reset directly, bypassing the synchronizer.

Test
----

Scan
~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Chains
     - 36, ``scan_in[35:0]`` to ``scan_out[35:0]``
   * - Chains 0 to 31
     - Chain ``c`` runs through lane ``c / 8``: the lane's chain of 323 or
       324 flops, its lockup latch, then 3 top flops, 326 or 327 in all
   * - Chains 32 to 35
     - Top flops only, 325, 325, 326 and 326 long. Chain 35 holds one lockup
       latch where it changes between ``core_clk`` and ``hclk`` flops.
   * - Lockup latches
     - One (DLLx1) at the end of every lane chain, ahead of the lane's
       ``scan_out``, and one in chain 35
   * - Polarity
     - Every scan flop has only a QN output, so a chain with an odd number of
       flops inverts
   * - Off the chains
     - Reset synchronizers, the core reset's re-timing flop and the TAP with
       its registers (139 flops in the top)
   * - Shift
     - ``test_mode`` = 1 and ``scan_en`` = 1, ``core_clk`` and ``hclk`` at
       10 ns (100 MHz), ``tck`` at 20 ns, ``core_rst_n`` held inactive
   * - At-speed capture
     - ``test_mode`` = 1 and ``scan_en`` = 0, ``core_clk`` at 0.94118 ns,
       ``hclk`` and ``tck`` at their functional periods, ``core_rst_n``
       under tester control with the west budget

The longest chain is 0.46% above the mean, within the 2% target. Shift
through all 36 chains passes on the final netlists (checks-2), and the flow
writes the chains it stitched to ``build/shiso_ckpt/reports/scan_chains.rpt``.

BIST through the TAP
~~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, whose capture
value is 0101. Test-Logic-Reset selects ``IDCODE``, and ``tdo`` changes on the
falling edge of ``tck``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 62

   * - Instruction
     - Code
     - Length
     - Data register
   * - ``IDCODE``
     - 0001
     - 32
     - 0x15C4B001 in release 1.1 and 0x25C4B001 in release 1.2
   * - ``BIST_CTRL``
     - 1000
     - 1
     - Update-DR with 1 requests a run, which waits until the core is idle
   * - ``BIST_STATUS``
     - 1001
     - 53
     - Bit 0 busy, bit 1 done, bit 2 fail, bits 52:3 the 50 fail flags
   * - ``BYPASS``
     - 1111 and every other code
     - 1
     - Captures 0

A run applies March C- with solid backgrounds to all 50 macros at once at the
core clock, one operation per clock:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Element
     - Address order
     - Operations at each address
   * - M0
     - ascending
     - write 0
   * - M1
     - ascending
     - read 0, write 1
   * - M2
     - ascending
     - read 1, write 0
   * - M3
     - descending
     - read 0, write 1
   * - M4
     - descending
     - read 1, write 0
   * - M5
     - ascending
     - read 0

That is 2,560 clocks of operations over 256 addresses. The lanes' clear of
the history flags and open counts follows (128 clocks), and a run ends within
2,730 ``core_clk`` cycles (2.57 us) of its start in the core. The
specification's Figures give the length measured in simulation. To run BIST,
shift ``BIST_CTRL`` into the instruction register and 1 into its data
register, then select ``BIST_STATUS`` and capture it until done is 1.

Fail flag ``i`` of ``BIST_STATUS`` sits in bit ``3 + i``. For lane ``k``,
bank ``b`` it is ``i = 12 k + 3 b`` for the state bank, one more for the
value ring and two more for the meta ring, and flags 48 and 49 are the two
cycle-table macros. A stuck read bit in lane 2, bank 1's meta ring therefore
sets flag 29 alone, which the netlist BIST check shows (checks-2). The same
flags can be read over AHB-Lite in ``BIST_FAIL0`` to ``BIST_FAIL2``, and
``STATUS`` bits 6 and 7 give done and fail.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/ckpt_lane`` and ``build/handoff/shiso_ckpt``, and
``scripts/handoff_manifest.py`` lists every file in
``build/handoff/MANIFEST.txt`` with its sha256, the stage that wrote it and
the database it came from. ``make handoff-readback`` then reads the views
back as a user would (see ``runs/handoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - View
     - Files (``LEVEL`` is ``ckpt_lane`` or ``shiso_ckpt``)
     - Written by
   * - GDS
     - ``LEVEL.gds``
     - ``make lane-gds``, ``make top-gds``; the top's holds the routed lane
   * - LEF abstract
     - ``LEVEL.lef``
     - ``flow/abstract/write_views.tcl`` (lane),
       ``flow/handoff/write_top_views.tcl`` (top)
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - the same scripts, one session a corner
   * - Netlist
     - ``LEVEL.v``, and ``LEVEL_pg.v`` with supply pins
     - ``flow/handoff/write_netlists.tcl``
   * - Parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the lane's views script and ``flow/handoff/write_top_views.tcl``
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``,
       ``LEVEL_bist.sdc``
     - ``flow/handoff/write_mode_sdc.tcl``
   * - Supply feed points
     - ``shiso_ckpt.power.toml``
     - the top's grid stage

The Liberty views model the ``func`` mode. They are written with no driving
cell on any port, so that no driver's delay is counted into the arcs, and
each clock port at the slew that the top's tap buffers give the lanes (30,
22 and 17 ps at SS, TT and FF). Each setup and hold check is a table over the
slew at its input and carries the block's own on-chip variation (5% on cells
and nets, 10% on the SRAM macros). Every clocked output has two arcs, its
latest arrival under the Liberty mode ``bound`` value ``late`` and its
earliest under ``early``. A timer that selects no mode uses both, so setup
takes the late arc and hold the early one. The chip derates the block's delay
arcs as any cell's, by 5%, and its checks not at all, so the two output arcs
are written divided by 1.05 and 0.95: derated, they give the block's own
latest and earliest arrivals. The top treats the lanes' views the same way.
The top's view times the lanes by their own view, and its arcs include the
clock insertion delay.
The kit has one extraction rule set, so the SPEF is the same file under each
corner's name, as in sign-off. The top's SPEF holds the top's own nets. Each
lane's nets are in the lane's SPEF, to be read with ``-path`` at each lane
instance. The SDC files are the committed constraints as read on the final
database, written back by the timer with every clock propagated and every
port budget referred to its register. They carry no comments, and the reason
for every exception is given in ``constraints/``. The top's LEF lists its
supply pins on M9 only. The lane's LEF is the one that the top was built
with, and it also lists the lane's M1 and M2 rails.

Open items
----------

These are open at the build that the hand-off views come from (top-build-8
of release 1.1's build of record at 212d144, handoff-6).
Each stands in ``signoff/pending`` or in the run records, where its cause is
given.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Figure
     - Run, status
   * - N-wells without a tap in the merged GDS
     - 1,884, all inside the lanes
     - top-signoff-7, listed as the tool's, so the top reads SIGNOFF OPEN
       and its release run (top-release-3) fails; the top's own rows pass
       with the lane cells removed (top-wells-4), and the lane's own run
       passes wells
   * - Lane views against flat timing
     - at most +3.1 ps of hold (scan outputs, SS) and +2.3 ps of setup
       (north outputs, FF) above flat at the lane pins, and at most 1.1 ps
       below it at a group's worst pin; the clock pin holds the tap
       buffer's effective load, and the registers behind it are timed from
       an ideal edge at the tap buffers' slew, which leaves the lanes about
       1.5 ps early at FF behind the view
     - flat-8; open under ``views:lane_pins`` against a bar of +2 ps. The
       lane views are used inside the block only
   * - The top's view against flat timing
     - measured residual error, view slack minus flat slack at the block's
       ports in ``func``: at SS at most +2.4 ps of setup at the east ports
       and +2.3 ps at ``tdo``, at FF at most +2.7 ps of setup (east) and
       +2.3 ps of hold (west); +2.0 ps or less at the scan and AHB-Lite
       ports; at no group's worst port is the view more than 0.9 ps
       pessimistic
     - views-4; open under ``views:top_ports`` against a bar of +2 ps. The
       view is optimistic by at most these figures, which the chip's own
       margins need not exceed
   * - Reset inputs in the view
     - ``core_rst_n``, ``hresetn`` and ``trst_n`` are bounded by
       ``set_max_delay -ignore_clock_latency``, which the view can't hold
     - the chip keeps these three bounds from the block's SDC
   * - Timing through the SRAM macros
     - typical-only views, derated by 10%
     - every slack above is an estimate
