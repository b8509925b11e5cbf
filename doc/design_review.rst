Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pins against the floorplan, budgets across levels and corners,
clocks, resets, power and the design's own hazards. Each row below is a fault
shown by a failing case, with the change made to the plan and what covers
it. Rows R10 to R13 were found in a second pass over the plan, and R14 when the routed top was first judged. The
specification and the interface document (``doc/interface.rst``) describe
the design as fixed. The testbench runs named here (``test=...``) pass on RTL,
and the Murphi models found no error (runs bench-1, mutants-2 and models-1
of ``runs/index.rst``). The lane's sign-off runs (lane-signoff-3 at 1accd03
and lane-signoff-4, SIGNOFF PASS) ran the same programs on the lane's
synthesized and final netlists inside the block, from random starts, and
judged the lane's crossings, timing in every mode at SS, TT and FF, and
equivalence. The lane's own bench (``tb/ckpt_lane_tb.sv``, runs ``forward``,
``pop``, ``bist`` and ``clear``) drives the lane's ports directly. The top's
sign-off run top-signoff-3 (ccddd81, SIGNOFF OPEN with 29 checks passed and
the lanes' n-wells open under a ``tool:`` row) and the flat timing run flat-4
judged the routed top; the top's items below name what they passed and what
they missed. The clean rebuild release-1 repeated every one of those figures
(lane-signoff-7, top-signoff-4, flat-5, checks-4). Rows R15 to R20 are the
hazards of release 1.2's ring overwrite status, each with what covers it on
the patched RTL, and R21 to R23 those of its ECO. Rows R24 to R27 are
the core-reset and status races found after release 1.2's change, each
with the bench sweep that failed on the RTL before the change (100a95c)
and passes on the RTL after it. Row R28 is the TAP's view of the core's
readiness with ``tck`` stopped across a core reset, with the cases that
fail on a98832a's RTL and pass on 1e59bcb's. The runs that they name are those of release 1.2's bench, and the faults
those of ``signoff/shiso_ckpt.toml``, each caught by that bench in
``signoff``'s fault check (top-signoff-14). Rows R21 to R23 concern the ECO
on release 1.1's top, which runs at 389c1d2.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A lone strobe at clock 5 has its row written at clock 11. A reverse
       taken at clock 10 reads row 6 while the counter is still 7, its read
       meets the row-7 write on the single-port table, and the banks pop
       records stamped 7 against cycle-6 counts. A write one clock ahead of
       the start still pushes a record after it.
     - High
     - The lanes stop taking writes and strobes in one clock, and the
       sequencer waits for the drain and for the row of the last strobe
       before it reads the table. Where the port closes is set by R12.
     - ``test=arm`` (pass, also in gate simulation of the lane's final
       netlist), the Murphi bank model (no error)
   * - R2
     - After one TAP BIST start, request and acknowledge of a toggle
       handshake are both 1. ``trst_n`` alone clears the request, the core
       sees a toggle and starts a March run during traffic, overwriting all
       50 macros. ``hresetn`` alone after one AHB-Lite write makes the
       core repeat it, and ``core_rst_n`` alone in a wait state leaves an
       OKAY for an access that never happened.
     - High
     - Four-phase level handshakes. Each side clears its half when either
       reset asserts, seen through a synchronizer. A waiting transfer ends
       with ERROR or a failed BIST status. The core acts only on a request
       seen low since its reset ended.
     - ``test=reset_core``, ``test=reset_host``, ``test=tap`` (pass).
       ``signoff`` crossings of the lane (pass, lane-signoff-3) and of the
       top, where the handshakes are (pass, top-signoff-2 and top-signoff-3)
   * - R3
     - Bank 0 makes one record in cycle 0 and none in cycles 1 to 256, so
       row 0 holds cycle 256's zeros. A reverse of 257 steps reaches the
       cycle-0 step, reads zero counts and reports success with address 5
       unrestored. Right after reset or BIST the table holds old or zero
       rows and fails the same way.
     - High
     - A table occupancy counts cycle ends up to 256 and drops by the steps
       undone. A reverse stops with ``HISTORY_EXHAUSTED`` when it runs out.
       Reset, BIST and clear empty both occupancies.
     - ``test=exhaust``, ``test=reset_core``, the clear cases of
       ``test=workload`` (pass)
   * - R4
     - The kit's only reset flop, DFFASRHQNx1, has no scan twin, and SDFH has
       no reset pin. The history flags, pointers, occupancies and counts,
       several hundred flops a lane, would stay off the chains.
     - Medium
     - Only synchronizer stages and the TAP keep an asynchronous reset.
       Every other flop resets synchronously, and ``test_mode`` hands the
       core reset to the pin.
     - The scan script's count (139 top flops off the chains), the scan
       shift simulation and the four-state reset simulation on placed
       netlists (pass, run checks-1). Scan shift through the lane's eight
       chains and the top's 36 chains, and the four-state reset simulation,
       on both final netlists (pass, checks-2)
   * - R5
     - ``hresetn`` rises after ``hclk`` edge 0. A write sampled at edge 1
       meets an address-phase register still held by a local synchronizer,
       and answers OKAY while the write is lost.
     - Medium
     - ``hresetn`` is used synchronously without a synchronizer, since
       AHB-Lite releases it on an ``hclk`` edge. It is budgeted with the
       ``ahb_*`` ports.
     - ``test=reset_host`` (access in the first cycle, read back, pass)
   * - R6
     - 32 steps of 4 records each cost about 7 clocks of table read and
       handshake per step, about 6 restores per clock against 16. A figure
       taken within one full step still reports 16.
     - Medium
     - Rows are read ahead, whole steps are released on running totals and
       each bank pops back to back. The restore rate is taken per bank over
       a whole reverse of many uneven steps. Refined by R11.
     - ``test=workload`` and ``test=review`` (``FIGURE restore_rate``
       16.00, bound to at least 16)
   * - R7
     - With ``tck`` at 10 ns in ``shift``, TDO launched at the falling edge
       misses its 10 ns budget by about 0.18 ns, and TDI's 10 ns input delay
       equals the period.
     - Medium
     - ``tck`` keeps 20 ns in ``shift``, because the TAP is on no chain.
       The locked limits say so.
     - Lane timing in mode ``shift`` at SS, TT and FF (pass,
       lane-signoff-3). The top's ``signoff`` timing in ``shift``
       (top-signoff-3): every item passes, TDI, TDO and the scan outputs
       included, since ``shift`` times ``core_clk`` and ``hclk`` as one
       tester clock and every top chain ends on a ``core_clk`` flop
   * - R8
     - With 300-flop lane chains and 360 top flops, one top chain is 19%
       long, two give 2.4% and three 5.4%. About a fifth of top flop counts
       have no passing number of top chains.
     - Medium
     - The top's flops fill whole chains of the lane chain length, and the
       remainder is appended to lane chains after their lockup latches.
     - The chain balance check and the scan shift simulation on the
       placed top (325 to 327 flops, 0.46%, runs top-place-6 and checks-1)
       and on the routed top (325 to 327 flops, pass, checks-2)
   * - R9
     - Timed from the ``core_clk`` port, lane 3's east path (spine about
       160 ps, lane tree about 150 ps, clock-to-output and buffers) needs
       about 490 ps of the 441 ps left by the 470 ps budget.
     - High as found, accepted in part
     - ``signoff`` counts budgets from the mean register arrival, so the
       insertion cancels. The difference between the lanes' and the top's
       registers remains. The top's registers are balanced to the lanes',
       and the lane budgets carry 50 ps for it (west 475 ps, east 570 ps).
     - Lane port budgets of 475 ps and 570 ps met at every corner (pass,
       lane-signoff-3). The top's clock tree puts its registers 14.9 ps
       after the lanes' at SS and 14.4 ps before them at FF (top-build-5).
       Flat timing passes in every mode at SS and FF (flat-4: setup
       +19.1 ps, hold +4.7 ps at FF), with the ECO keeping 15 ps of setup
       and 17 ps of hold against the lane views' measured error (flat-3)
   * - R10
     - Address 5 of bank 0 is written in cycle 7, setting its flag and an
       open count of 1. A clear or BIST run empties the rings and the
       table. A later write to address 5 in cycle 7 finds the flag set and
       makes no record, and the stale count of 1 closes with cycle 7. A
       reverse of one step then pops a record from before the clear, or
       leaves address 5 unrestored.
     - High
     - Clear and BIST close the west port, drain the pipelines and clear
       every history flag and open record count before the port reopens.
       The three operations exclude one another.
     - The clear cases of ``test=workload``, ``test=exhaust`` (pass), the
       lane bench's ``clear`` (pass), the Murphi bank model (no error)
   * - R11
     - Bank 0 has counts (8, 0) and bank 1 (0, 8) in two steps. Per-step
       counts released in lockstep take 16 clocks for 8 records a bank, a
       restore rate of 8. Queues of per-step counts would need 256 entries
       a bank.
     - Medium
     - Each bank gets one total for the ``S`` released steps and pops it
       back to back. It checks that each record is valid, that its distance
       from the newest cycle is less than ``S`` and that the distance never
       decreases, else ``REPLAY_ERROR``.
     - ``test=review`` and ``test=workload`` (``FIGURE restore_rate``
       16.00), the lane bench's ``pop`` (totals past the window, a window
       without the newest record, a cycle number that goes backwards),
       the Murphi message model (no error)
   * - R12
     - A reverse asked for while the open cycle holds a record is refused
       after the drain. The writes and strobes dropped from the request
       until the refusal are lost, so the state banks and the east stream
       miss them although nothing was undone.
     - High
     - The request arms the lanes. They accept the next strobe with its
       writes and close from the clock after it, so no cycle is open and no
       reverse is refused. A stopped stream must send one strobe for the
       reverse to go on.
     - ``test=arm`` (pass), the Murphi message model (no error)
   * - R13
     - ``core_rst_n`` falls just before a clock edge. The synchronizer
       output reaches the synchronous reset logic of some flops before the
       edge and of others after it, so a state bank write can go ahead with
       its address reset and its enable not, and corrupt a word.
     - High
     - A plain ``core_clk`` flop re-times the synchronized reset, and its
       output is the synchronous reset of every other core flop and of the
       lanes' ``core_rst_n`` pins. In ``test_mode`` the pin replaces the
       synchronizer output ahead of that flop.
     - ``test=reset_core`` (pass, also in gate simulation of the lane's
       netlists from random starts), the four-state reset simulation on
       RTL and placed netlists (pass), the lane's crossings and timing of
       its reset inputs (pass, lane-signoff-3), the top's crossings (pass,
       top-signoff-2 and top-signoff-3). The top's reset net met removal in ``capture`` once
       the ECO put a delay cell ahead of the synchronizer's reset pins
       (top-signoff-3, pass), and its hold into the re-timing flop through
       the test mode's select once a second one went ahead of that select
       (top-signoff-16 missed it by 0.1 ps; top-signoff-17, pass)
   * - R14
     - At the workload's 278 mW on 0.075 mm2 (3.5 W/mm2, 4.8 W/mm2 over the
       lanes), a bump over a lane carries about 34 mA. The plan's mesh of
       1.6 um M8 and M9 straps at 10 um spreads it at 2.5 ohm/sq, and the
       routed top dropped 5.0% on VDD and 5.2% on VSS against the top's
       1.8% (top-signoff-2).
     - High
     - The grid is sized from the current: M8 and M9 straps of 0.96 um at
       2.92 um, M7 pairs astride the lanes' centre line, V6 arrays of 21
       cuts and M5 up to the lanes' edges, derived in the specification's
       power section.
     - The own estimate on four grid trials (ir-trial-0 to 4), and the
       top's ``signoff`` IR drop (pass, 1.47% and 1.46%, top-signoff-3).
       ``make ir-selftest`` fails on the old straps
   * - R15
     - Bank 0 holds 255 records and its next cycle makes one. The sum is
       exactly 256, the ring is full and nothing is lost. A compare of 256
       or more reports a loss, and a compare against the saturated
       occupancy misses the loss at 257, which also reads 256.
     - Medium
     - Each bank compares its unsaturated 10-bit sum, and only a sum above
       256 sets bit 8.
     - ``test=ring_overwrite`` (255, 256 and 257 records in one bank, and
       three cycles of 128 in a bank of another lane), fault
       ``ring_overwrite_boundary``
   * - R16
     - Software writes 1 to bit 8 to acknowledge an overwrite, and the core
       takes the write in the clock in which the next overwriting cycle end
       sets it. If the clear won, that loss would never be reported.
     - High
     - The set follows the write-1 clear in the register's process, so the
       set wins, as for bits 2 to 7.
     - ``test=ring_overwrite``: trials at a fixed ``hclk`` phase pair a
       ``STATUS`` read with a write of 1 at each strobe distance, and one
       distance puts the set in the clock of the write. A set that loses,
       tried by hand, failed there alone. Fault
       ``ring_overwrite_clear_lost``
   * - R17
     - Software that enables bits 7:2 alone, as for release 1.1, gets an
       interrupt at an overwrite if bit 8 shares an enable with them. If the
       enable of bit 8 missed the interrupt's OR, software that sets it would
       never get one.
     - Medium
     - ``IRQ_ENABLE`` grows to bits 8:2 and the interrupt ORs bits 8:2 of
       status and enable, so bit 8 reaches ``ahb_irq`` only through its own
       enable.
     - ``test=ring_overwrite`` (the interrupt with no enable, bits 7:2
       alone, bit 8 alone and all of them, and through ``hresetn``), fault
       ``ring_overwrite_enable_ignored``
   * - R18
     - An overwriting strobe meets the start of a clear. If the flag were
       taken from a condition other than the occupancy addition, a strobe
       dropped by the closed port, or a cycle end in the clock of the
       clear's emptying or of a reverse's subtraction, could set it for
       records that the ring never lost.
     - Medium
     - ``ring_overwrite`` is qualified exactly as the addition is
       (``record_valid``, no ``occupancy_clear``, no ``reverse_update``).
       The sequencer drains the port before it empties or subtracts, so a
       strobe is either taken and sets the bit before the operation or is
       dropped and sets nothing. Clear, BIST and reverse never set it.
     - ``test=ring_overwrite``: strobes swept against clear, BIST and
       reverse starts at a fixed ``hclk`` phase (taken and dropped both
       seen for clear and BIST, and the strobe taken before the arm and as
       the closing strobe for a reverse), and clear, BIST and reverse on
       full rings
   * - R19
     - ``core_rst_n`` alone empties the occupancies. A bit 8 that survived
       it would report a loss among records that the reset has already
       discarded. ``hresetn`` alone must not clear a loss that the core has
       recorded.
     - Medium
     - Bit 8 and its enable live in the core domain and take the core reset
       only. The interrupt synchronizer is not reset by ``hresetn``.
     - ``test=ring_overwrite``: each reset alone during overwriting
       traffic, with a transfer in the first ``hclk`` clock after each
       (ERROR after the core reset, taken after ``hresetn``)
   * - R20
     - Software or a tester reads release 1.2 as release 1.1 and never looks
       at bit 8.
     - Low
     - ``ID`` carries revision field 0x01 and ``IDCODE`` version field 2.
     - Every program that reads ``ID`` or ``IDCODE`` expects the new
       values, among them ``test=ring_overwrite`` after a core reset and
       after ``trst_n``
   * - R21
     - The ECO taps nets of the routed top that synthesis named afresh, and
       finds them by simulation. A net that matches the wanted function on
       every simulated value but differs in some register state would
       change the logic without a sign, and so would a state decode that
       differs from synthesis in unreachable states.
     - High
     - The gate list is checked by simulating every patched next state
       against the change, with scenarios that make the rare strobes
       occur, and the layout's netlist is proved against the resynthesised
       RTL. The ID load is taken from the cone of a bit that synthesis
       already loads from the ID value.
     - ``equiv`` in the changed top's sign-off, and ``make
       patch_gates-selftest`` (five gate lists with one wrong master,
       each refused; a sixteen-bank OR hid a wrong gate in one bank until
       each bank's compare was checked on its own). The simulated check first used a formula of its own
       for the compare and passed a list that missed sums of 512 and more,
       which ``equiv`` then failed (eco-signoff-2); it now takes the RTL's
       10-bit compare
   * - R22
     - The ECO's new wires pass beside old nets, and their coupling slows
       old paths that the stage may not repair. Detailed routing of the
       changed nets in the whole top also moves old wires at markers, and
       routing them with the old wires held as special shapes hid spacing
       and shorts from the router.
     - Medium
     - Only the changed nets are routed, in a scratch copy where the wires
       near them are the real nets' wires (``route_held.py``); an old net
       is routed again only where a marker or a pin needs it, and each is
       listed. New cells on a failing routed path take SLVT flavours,
       which change no wire.
     - The routed setup and hold of the changed top against release 1.1's,
       the sign-off's routing and DRC checks, and ``nets_rerouted`` among
       the change's goals. The held routing of release build 5 failed the
       routing check (106 corner-spacing violations and 10 shorts against
       held wires, eco-signoff-2); the router's own check showed that it
       does not judge its wires against special shapes, and the scratch
       copy now keeps real wires
   * - R23
     - The scratch copy keeps only the nets near the listed ones. A held
       net that the router's later passes move, or a listed net, can be
       routed out to where the copy dropped the other nets, which the
       router then never sees.
     - High
     - ``route_held.py`` checks every new wire shape: each must lie in a
       gcell whose eight neighbours are marked; otherwise the gcells go to
       a region file and the round runs again with their nets held. The
       round after a DRT-1231 stop keeps two passes, so held nets are
       released at markers before the later passes may move them.
     - Release build 8's changed top failed the sign-off's routing and LVS
       checks on four shorts of two moved held nets with dropped nets
       (eco-signoff-5). The test, applied after the fact, finds those two
       nets among eight on that result and one net on route-trial-2's
       (escape-probe-1). In escape-trial-1 the test sent one round
       again and the next passed it, with no router marker. Not yet
       through a release build or the sign-off.
   * - R24
     - A write waits in the slave when a short core reset clears the
       core's acknowledge and readiness together. The slave sees the
       acknowledge fall first, raises its request on a stale view of the
       readiness, and the core, out of reset, performs it, while the slave
       ends the transfer with ERROR once it sees the readiness fall.
     - High
     - After its reset the core acts on a request only once the slave has
       echoed its readiness low and has then dropped the request, and
       reads the echo only from the 16th clock after the reset ends (100
       for the TAP), when no echo or request from before the reset can
       still be in flight. Neither side raises a request while it sees the
       core as not ready.
     - ``test=reset_core``, sweep ``write_reset``: writes of
       ``IRQ_ENABLE``, ``STEPS`` and a clear back to back after a core
       read, with a three-clock reset swept over their first 3 ns at four
       clock phases (117 of 372 cases failed before the change, none
       after)
   * - R25
     - A core reset clears the read data and response, or the BIST result,
       while the acknowledge is already in the other side's synchronizer,
       which then takes the cleared value as a normal response (OKAY with
       0, or done with fail 0 on a failing macro).
     - High
     - The core's reset leaves its acknowledge alone, and the response and
       BIST result registers have no reset. A waiting transfer whose
       readiness falls waits two more ``hclk`` clocks for the acknowledge
       before it ends with ERROR, so an access that the core performed
       before the reset ends with its own response.
     - ``test=reset_core``, sweep ``read_reset``: reads of ``STEPS``,
       ``IRQ_ENABLE`` and ``TABLE_OCCUPANCY`` with the reset swept over
       their first 12 ns (594 of 1,452 failed before, none after);
       ``test=bist_fault``, sweep ``bist_reset``: a failing TAP BIST with
       the reset from 40 ns before to 104 ns after the port reopens (9 of
       37 failed before, none after)
   * - R26
     - ``hresetn`` clears the request's address, direction and data while
       the request is still in the core's synchronizer, so the core can
       perform a different access than the one that was requested.
     - Medium
     - The request data registers have no reset.
     - ``test=reset_host`` (``hresetn`` during a core access); no sweep
       places ``hresetn`` against the request's crossing
   * - R27
     - ``BUSY`` falls in the clock before the done bits are set, so a
       ``STATUS`` read in that clock shows neither, and software that polls
       ``BUSY`` misses the result.
     - Medium
     - A ``STATUS`` read returns bits 2 to 7 as set in the clock of their
       set pulses.
     - ``test=ahb``, sweep ``busy_poll``: ``STATUS`` read back to back
       through the end of 32 reverses, 32 clears and 32 BIST runs (4 of
       96 failed before, none after)
   * - R28
     - ``tck`` stops in a stable state while the core is reset. The TAP's
       view of the readiness and its echo move only on ``tck`` edges, so
       the core, waiting for the echo to fall, stays not ready until
       ``tck`` runs again, and the TAP then needs about five edges to see
       the readiness fall and rise. A ``BIST_CTRL`` update at the third
       edge, long after the interface's bound, ends with done and fail set,
       and a part with good macros reports a BIST failure.
     - High
     - Outside test mode ``tap_ready`` clears the TAP's two readiness flops
       at once, and the view, which is also the echo, rises through them
       as through a reset synchronizer. A pending request ends failed only
       once the view has been low at two edges in a row, so that an
       acknowledge raised before the reset acted is still taken first. The
       AHB-Lite side keeps its echo on ``hclk`` edges: its bound assumes
       that the fabric clock runs through a core reset, and no case stops
       ``hclk``.
     - ``test=tap``: four cases with ``tck`` stopped in Pause-DR or
       Shift-DR, 3 or 13 reset edges and 150 or 600 clocks before it runs
       again, each updating at the third edge (all four failed before the
       change, none after); one with ``tck`` stopped in Run-Test/Idle while
       a reset abandons the TAP's run, and sweep ``tap_result_reset``, a
       reset 5 ns to 40 ns after a passing run's reopening (pass before and
       after; with the pending request ended on the first low view, or on
       the synchronized view as before the change, the sweep fails 5 and
       26 of its 37 cases)
