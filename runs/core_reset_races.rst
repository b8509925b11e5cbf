Core-reset races on the register and BIST handshakes
=====================================================

Four faults of the top's RTL showed up in bench sweeps that place a core
reset of three ``core_clk`` edges, the specification's minimum, against a
register access or the end of an operation. They lie in the top
(``ckpt_registers``, ``ckpt_ahb_slave``, ``ckpt_tap``,
``ckpt_handshake_response``), so they were in release 1.1 and in release
1.2's patch of it. The sweeps were written into the block bench first
(bench-races-1, at 100a95c), then the RTL was changed (7fa3e88 and b04ab3b)
and the same bench run again (bench-races-2, at 844b276).

Causes
------

Write acted on after the reset. The slave decided between ERROR and a
normal response on its own synchronized view of the core's readiness, and
the core acted on its own synchronized view of the request. A short core
reset cleared the core's acknowledge and readiness in the same clock. The
slave, waiting for the old acknowledge to fall, saw it fall first and
raised its request while its copy of the readiness still read 1. The core
left its reset with the request synchronizer still low, counted that as
"seen low since the reset", took the request when it arrived and performed
the write, while the slave ended the transfer with ERROR once the readiness
fall reached it. ``IRQ_ENABLE`` then held 0x1FC, ``STEPS`` the written
value, or a clear ran although its start had been refused.

Cleared response taken as OKAY. The core reset cleared ``host_rdata`` and
``host_error`` (and ``tap_fail`` and ``tap_flags``) while the acknowledge
was already in the other side's synchronizer. The slave took the
acknowledge before its copy of the readiness fell and returned the cleared
data as OKAY with 0; the TAP took done with fail 0 from a failing macro.

``BUSY`` ahead of the done bits. ``busy`` is ``state != IDLE`` and falls at
the edge that leaves ``REOPEN``, where the done pulses are registered; the
sticky bits were set one edge later, so a read performed in that clock saw
neither.

Changes
-------

- The core's own reset no longer clears its acknowledge, and it clears the
  response and BIST result registers only while no acknowledge is pending.
  An access or run that the core finished before its reset acted reaches
  the other side as finished, with its data.
- Each side echoes the readiness that it sees back to the core
  (``host_ready_echo``, ``tap_ready_echo``). After its reset the core acts
  on a request only once the echo has been seen low and the request has
  then been seen low, and it reads the echo only from the 16th clock after
  the reset ends (the 100th for the TAP), when an echo or request from
  before the reset can no longer be in flight. Readiness toward the
  AHB-Lite side now rises at the 21st ``core_clk`` edge after the reset
  pin rises, against the eighth before.
- The slave holds a request whose readiness has fallen two more ``hclk``
  clocks for the acknowledge before it ends the transfer with ERROR. The
  TAP no longer raises a request while it sees the core as not ready.
- The request's address, direction and data have no ``hresetn``.
- A ``STATUS`` read returns bits 2 to 7 as set in the clock of their set
  pulses.

The crossing check (``signoff run --only crossings`` on the placed top of
the changed RTL, 13 of 13 items) passes with the two echoes declared as
synchronized crossings. ``make check-reset_xcheck check-bist_netlist`` on
the RTL passed (34, 8 and 9 items).

Before and after
----------------

Each cell gives the failing cases out of those run, counted with
``+error_limit=100000`` on the RTL before the change.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Sweep (run)
     - Cases
     - 100a95c
     - 844b276
   * - ``write_reset`` (``test=reset_core``)
     - Writes of ``IRQ_ENABLE``, ``STEPS`` and a clear back to back after a
       core read, reset falling 0 to 3 ns after the address phase in 0.1 ns
       steps at four clock phases
     - 117 of 372
     - 0 of 372 (372 ERROR)
   * - ``read_reset`` (``test=reset_core``)
     - Reads of ``STEPS``, ``IRQ_ENABLE`` and ``TABLE_OCCUPANCY``, reset
       falling 0 to 12 ns after the address phase
     - 594 of 1,452, falls 5.7 to 11.3 ns
     - 0 of 1,452 (476 ERROR, 976 OKAY with the old value)
   * - ``bist_reset`` (``test=bist_fault``)
     - A failing TAP BIST with the reset from 40 ns before to 104 ns after
       the west port reopens
     - 9 of 37, falls 13.5 to 46.4 ns after the reopening
     - 0 of 37
   * - ``busy_poll`` (``test=ahb``)
     - ``STATUS`` read back to back through the end of 32 reverses, 32
       clears and 32 BIST runs
     - 4 of 96
     - 0 of 96

Lines from the run before the change::

    case write_reset steps phase 0 fall 0 ps, ... ahb read at 0x008: OKAY with data 00000079, expected 00000001
    case read_reset irq_enable phase 0 fall 6200 ps, ... ahb read at 0x010: OKAY with data 00000000, expected 000001ec
    case bist_reset fall 13486 ps from the reopening, ... tap read ... (busy 0, done 1, fail 0), expected ... 0000000000000006
    case busy_poll clear shift 1250 ps delay 5: ... read 7 ... data 00000000, expected 00000020

Every other bench run passed before and after. The generator now waits
32 ``core_clk`` clocks after a core reset before an access that must be
served, since readiness rises later.

Response window. A monitor added to the bench for one run (not kept) traced
the latest OKAY of ``read_reset``: the core performed the read at the edge
before its reset acted, raised the acknowledge at the edge where the reset
acted and the readiness fell, and the slave saw both at its third ``hclk``
edge after that and ended the transfer at the fifth ``hclk`` edge after
the reset pin fell. In silicon each synchronizer can take one edge more and
the crossing's wire up to a ``core_clk`` period, which gives the seventh
edge that the interface states.

Not covered: the write sweep never produced an OKAY (the reset always acted
before the write), so the path "performed, then undone by the reset" is not
exercised by a write. No sweep places ``hresetn`` against a request that is
crossing, and none places two core resets within the 16 clocks that the
echo's wait covers. The sweeps were run on RTL only; the release build's
gate simulation runs the same programs on the netlists.
