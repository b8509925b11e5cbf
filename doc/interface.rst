Shiso-CKPT interface
====================

This document gives everything that is seen at the ports and registers of
``shiso_ckpt`` and of its lane partition ``ckpt_lane``. A testbench can be
written from it alone. Clock periods, budgets and modes are given in the
specification.

It describes release 1.1 and release 1.2. Release 1.2 differs only in the
ring overwrite status (``STATUS`` bit 8 and ``IRQ_ENABLE`` bit 8), the
revision field of ``ID`` and the version field of the TAP's ``IDCODE``. Where
a row names no release, it holds for both.

Conventions
-----------

All core-domain inputs are sampled on the rising edge of ``core_clk``. A
clock is numbered by the rising edge that samples it. Slot ``4*k + b`` of the
west and east buses belongs to bank ``b`` of lane ``k``; within a bus, slot
``s`` occupies bits ``[s*W +: W]`` where ``W`` is the field width (1, 7 or 64).
The state banks hold ``WORDS`` words of 64 bits (``WORDS`` is 128). A word
address is 7 bits; with ``WORDS`` below 128 the upper addresses are not used
and must not be written.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 1.0625 GHz.
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low. Asserts asynchronously, released through a
       synchronizer.
   * - ``hclk``
     - in
     -
     - AHB-Lite clock, 400 MHz.
   * - ``hresetn``
     - in
     - ``hclk``
     - AHB-Lite reset, active low, synchronous to ``hclk``.
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - ``tck``
     - IEEE 1149.1 test access port. ``trst_n`` resets the TAP
       asynchronously.
   * - ``tdo``
     - out
     - ``tck``
     - Test data out, changes on the falling edge of ``tck``. Driven low
       outside the Shift-IR and Shift-DR states.
   * - ``west_valid[15:0]``
     - in
     - core
     - One valid bit per write slot.
   * - ``west_addr[111:0]``
     - in
     - core
     - 7-bit word address per slot.
   * - ``west_data[1023:0]``
     - in
     - core
     - 64-bit new data per slot.
   * - ``west_cycle_end``
     - in
     - core
     - Cycle-end strobe. Writes in the same clock belong to the cycle that
       it ends.
   * - ``east_valid[15:0]``
     - out
     - core
     - One valid bit per east slot.
   * - ``east_addr[111:0]``
     - out
     - core
     - Word address per slot.
   * - ``east_data[1023:0]``
     - out
     - core
     - Old word (forward) or restored word (reverse) per slot.
   * - ``ahb_*``
     - in/out
     - ``hclk``
     - AHB-Lite slave: ``ahb_hsel``, ``ahb_haddr[11:0]``,
       ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``,
       ``ahb_hready``, ``ahb_hwdata[31:0]`` in; ``ahb_hrdata[31:0]``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq`` out.
   * - ``scan_in[SCAN_CHAINS-1:0]``
     - in
     - shift
     - Scan chain inputs. Chains ``8*k`` to ``8*k+7`` run through lane
       ``k``; the rest hold the top's own flops.
   * - ``scan_out[SCAN_CHAINS-1:0]``
     - out
     - shift
     - Scan chain outputs. Tied low in the RTL; connected by scan insertion.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable. Held low in functional use.
   * - ``test_mode``
     - in
     - static
     - Test mode. Held low in functional use. When high, the core reset
       synchronizer is bypassed and ``core_rst_n`` acts directly.

``hburst``, ``hprot`` and ``hmastlock`` are accepted and ignored.

Write stream
------------

In every clock each slot with ``west_valid`` set is a write of
``west_data`` to ``west_addr`` in that slot's bank. There is no back-pressure.
``west_cycle_end`` ends the current design cycle after the writes of its own
clock.

Old-word stream
~~~~~~~~~~~~~~~

A write sampled in clock ``n`` appears on the east bus of the same slot in
clock ``n + 5`` (that is, ``east_*`` change after edge ``n + 4`` and are
sampled by the receiver at edge ``n + 5``), with ``east_valid`` set,
``east_addr`` equal to the write's address and ``east_data`` equal to the word
held at that address before this write. A later write in the same slot sees
the data of every earlier write, including one in the clock just before.
East slots without a write show ``east_valid`` low; ``east_addr`` and
``east_data`` are then undefined.

After power-up the state banks hold unknown data, so old words are undefined
until a clear operation has run (see Operations).

Undo records
~~~~~~~~~~~~

The first write to an address within a design cycle makes an undo record of
the address and its old word. Later writes to the same address in the same
cycle make none. The cycle-end strobe clears every history flag after the
writes of its own clock. Each bank keeps its most recent 256 records.

Drops
~~~~~

A west write or strobe is dropped, and counted in ``DROPPED_WRITES`` or
``DROPPED_STROBES``, when the west port is closed. The port is closed:

* from the clock after the closing strobe of a reverse until the reverse has
  ended (see Reverse);
* from the clock after a clear or BIST start is accepted in the core domain
  until that operation has ended.

While the core is in reset, west inputs are ignored and not counted. A dropped
write has no effect and produces no east word.

Register port
-------------

The register port is a 32-bit AHB-Lite slave. Only word transfers
(``hsize`` = 2) to word-aligned addresses are accepted; any other NONSEQ or
SEQ transfer ends with a two-cycle ERROR response. IDLE and BUSY transfers
get a zero-wait OKAY. Registers marked *core* live in the core domain: an
access to them inserts wait states while it crosses to ``core_clk`` and back.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 10 50

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5C4B0100 (release 1.1), 0x5C4B0101 (release 1.2)
     - Block identification. Bits 31:8 are the part field, 0x5C4B01. Bits
       7:0 are the revision field, 0x00 in release 1.1 and 0x01 in release
       1.2. Held in the ``hclk`` domain, readable while the core is in
       reset.
   * - 0x004
     - ``CONTROL``
     - WO, core
     - 0
     - Bit 0 ``REVERSE``, bit 1 ``CLEAR``, bit 2 ``BIST``: writing 1 starts
       that operation. Reads as 0.
   * - 0x008
     - ``STEPS``
     - RW, core
     - 1
     - Bits 8:0: steps ``N`` of the next reverse, 1 to 256. A write while a
       reverse is armed or running sets ``N`` of the next reverse, and the
       running one keeps the ``N`` with which it started.
   * - 0x00C
     - ``STATUS``
     - RO/W1C, core
     - 0
     - Bit 0 ``BUSY`` (RO), bit 1 ``ARMED`` (RO), bit 2 ``REVERSE_DONE``,
       bit 3 ``HISTORY_EXHAUSTED``, bit 4 ``REPLAY_ERROR``, bit 5
       ``CLEAR_DONE``, bit 6 ``BIST_DONE``, bit 7 ``BIST_FAIL``, and in
       release 1.2 bit 8 ``RING_OVERWRITE`` (see Ring overwrite). Bits 2 to
       7, and bit 8 in release 1.2, are sticky and cleared by writing 1.
       Release 1.1 reads bit 8 as 0.
   * - 0x010
     - ``IRQ_ENABLE``
     - RW, core
     - 0
     - Bits 7:2, and bits 8:2 in release 1.2, enable ``ahb_irq`` for the
       matching ``STATUS`` bits. Release 1.1 ignores a write to bit 8 and
       reads it as 0.
   * - 0x014
     - ``CYCLE``
     - RO, core
     - 0
     - Cycle counter: number of the open design cycle.
   * - 0x018
     - ``TABLE_OCCUPANCY``
     - RO, core
     - 0
     - Bits 8:0: cycle ends held in the cycle table, 0 to 256.
   * - 0x01C
     - ``STEPS_DONE``
     - RO, core
     - 0
     - Bits 8:0: steps ``S`` undone by the last reverse.
   * - 0x020
     - ``DROPPED_WRITES``
     - RO/WC, core
     - 0
     - Dropped west writes, saturating at 2^32 - 1. Any write clears it.
   * - 0x024
     - ``DROPPED_STROBES``
     - RO/WC, core
     - 0
     - Dropped cycle-end strobes, saturating. Any write clears it.
   * - 0x028
     - ``BIST_FAIL0``
     - RO, core
     - 0
     - Fail flags of lanes 0 (bits 11:0) and 1 (bits 23:12).
   * - 0x02C
     - ``BIST_FAIL1``
     - RO, core
     - 0
     - Fail flags of lanes 2 (bits 11:0) and 3 (bits 23:12).
   * - 0x030
     - ``BIST_FAIL2``
     - RO, core
     - 0
     - Bits 1:0: fail flags of the two cycle-table macros.
   * - 0x040 to 0x07C
     - ``RING_OCCUPANCY[16]``
     - RO, core
     - 0
     - Bits 8:0: records of ended cycles held by bank ``b`` of lane ``k``
       at 0x040 + 4*(4*k + b), 0 to 256. Records of the open cycle are
       added when its strobe is sampled.

Within a lane the fail flags are ordered by bank, then state bank, value
ring, meta ring: bit ``3*b`` is the state bank of bank ``b``, ``3*b + 1`` its
value ring and ``3*b + 2`` its meta ring.

Bits outside the named fields read as 0 and are ignored on write, and a
``STEPS`` write is judged on all 32 bits. An access to an unmapped offset, a
write to a read-only register other than the W1C and WC ones, a ``CONTROL``
write with more than one start bit or while ``BUSY`` is set, and a ``STEPS``
write outside 1 to 256 end with ERROR and change nothing. A ``CONTROL``
write without start bits (0 or 0x8, for example) is accepted and does
nothing.

``ahb_irq`` is high while any ``STATUS`` bit from 2 to 7 (from 2 to 8 in
release 1.2) is set together with its enable. It is synchronized to ``hclk``
and follows the status with a delay of a few ``hclk`` cycles.

Ring overwrite
~~~~~~~~~~~~~~

This section holds for release 1.2. Each bank's ring holds 256 records, and a
push into a full ring overwrites its oldest record. Release 1.1 gives no sign
of that, and software learns of it only when a reverse that reaches the lost
records stops short with ``HISTORY_EXHAUSTED``. Release 1.2 reports it in
``STATUS`` bit 8, ``RING_OVERWRITE``.

At every cycle end that the port takes, each bank's record count of the
ended cycle is added to its ring occupancy, which saturates at 256 (the
``RING_OCCUPANCY`` registers). ``RING_OVERWRITE`` is set when, for any of
the 16 banks, the occupancy before the addition plus the count, taken before
saturation, exceeds 256. A sum of exactly 256 fills the ring without losing a
record and does not set it. For a strobe sampled in clock ``n`` the bit is
set at the rising edge that ends clock ``n + 5``, the edge at which
``RING_OCCUPANCY`` takes the counts. A ``STATUS`` read that the core performs
in clock ``n + 5`` still returns it clear, and one in clock ``n + 6`` or
later returns it set.

The bit is sticky. Writing 1 to bit 8 of ``STATUS`` clears it, and ones in
bits 2 to 7 leave it as it is. ``IRQ_ENABLE`` bit 8 enables ``ahb_irq`` for
it. A clear, a BIST run and a reverse never set it, and none of them clears
it. A clear or BIST run empties the occupancies, so the first overwrite after
one needs at least 257 records in one bank, which takes three cycle ends,
since a cycle makes at most 128 records a bank. A reverse after an overwrite
undoes only whole steps whose records every bank still holds, and ends with
``HISTORY_EXHAUSTED`` when it runs out of them, as in release 1.1.

.. list-table:: Requests that meet on ``RING_OVERWRITE`` (release 1.2)
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - A write of 1 to bit 8 that the core performs in the clock that sets
       it
     - The set wins, and the bit stays set. A write of 1 performed in an
       earlier clock clears the bit before the set, and one in a later clock
       clears it after.
   * - An overwriting strobe against a clear or BIST start
     - The port decides. A strobe sampled before the port closes is taken,
       its counts are added and bit 8 is set. The operation then empties
       the occupancies and leaves the bit set. A strobe sampled after the
       port has closed is dropped and counted in ``DROPPED_STROBES``. The
       operation then discards the open cycle's records, and the bit is not
       set.
   * - An overwriting strobe against a reverse start
     - The port takes the strobe either way, before the lanes are armed or
       as the closing strobe, so bit 8 is set. The reverse then undoes only
       records that are still held.
   * - ``core_rst_n`` alone during overwriting traffic
     - Bit 8, its enable and the occupancies clear. A cycle end in flight
       when the reset asserts is lost. Core-domain accesses end with ERROR
       until the core's ready has reached the ``hclk`` side, as given under
       Resets, so a transfer in the first ``hclk`` clock after the rise ends
       with ERROR. ``ID`` is served
       throughout. The first access that the core performs reads bit 8 and
       its enable as 0.
   * - ``hresetn`` alone during overwriting traffic
     - Bit 8 and its enable live in the core domain and keep their values,
       and cycle ends during the reset set the bit. ``ahb_irq`` keeps
       following the core during the reset, because its synchronizer is not
       reset. The first transfer after ``hresetn`` rises is taken: a read
       returns bit 8 as set, and a write of 1 clears it.
   * - ``trst_n`` alone
     - The TAP selects ``IDCODE``, and the first data register scan after
       the reset shifts out 0x25C4B001.

Operations
----------

Only one operation (reverse, clear or BIST) runs at a time. ``BUSY`` is set
from the accepted start until the operation has ended and the west port has
reopened. A ``STATUS`` read that shows ``BUSY`` 0 after an operation also
shows that operation's done bits (and ``HISTORY_EXHAUSTED`` and
``REPLAY_ERROR`` where they are due).

Clear
~~~~~

A clear closes the west port, waits until the forward pipelines are empty,
then writes zero into every word of every state bank (``WORDS`` clocks),
clears every history flag and every open record count, and empties every
ring and the cycle table (both occupancies become 0). The cycle counter keeps
its value. ``CLEAR_DONE`` is then set and the port reopens. Writes and
strobes that arrive in between are dropped and counted.

BIST
~~~~

A BIST run, started through ``CONTROL`` or through the TAP, closes the west
port like a clear, runs March C- over all 50 macros, clears every history
flag and open record count, empties both occupancies and records one fail
flag per macro. The state banks then hold unspecified data. The cycle
counter keeps its value. ``BIST_DONE`` is
set, and ``BIST_FAIL`` too when any flag is set, and the port reopens.

Reverse
~~~~~~~

A reverse of ``N`` steps undoes the ``N`` most recently ended design cycles,
newest first.

1. The start arms the lanes. ``ARMED`` reads 1 from the accepted start
   until the lanes have drained after the closing strobe, and 0 from then to
   the end of the reverse, so it falls before the first restored word. The
   next strobe that the lanes sample is accepted with the writes of its
   clock; from the clock after it the west port is closed. Because the port
   closes right after a cycle end, no cycle is open during the reverse and a
   reverse is never refused. A stream that has stopped must send one strobe
   for the reverse to go on.
2. After the pipelines have drained and the last cycle's table row is
   written, the sequencer takes the largest number of whole steps ``S`` (at
   most ``N``) such that the table holds at least ``S`` cycle ends and, for
   every bank, the records of those ``S`` cycles are all still in its ring.
3. Every bank restores the records of those ``S`` cycles newest first, one
   per clock without gaps, writing each old word back into its state bank and
   sending it east as a restored word (``east_valid`` set, its address and
   the restored data). Restored words leave east two to four clocks after
   the record is read; their order within a slot is the pop order.
4. The cycle counter, the table occupancy and each ring occupancy drop by
   the steps and records undone, ``STEPS_DONE`` is set to ``S``, and the
   port reopens. The open cycle then has the number that the oldest undone
   cycle had, and its history is empty.

``REVERSE_DONE`` is set at the end. ``HISTORY_EXHAUSTED`` is set too when
``S`` is less than ``N``; with ``S`` of zero nothing is restored. Each popped
record must carry its valid bit and a sequence number within the ``S`` cycles
and no newer than the record popped before it, else the reverse stops with
``REPLAY_ERROR``. A replay error means that a ring was corrupted. The bank
of the failing record restores only the records that it popped before it.
Each other bank of that lane restores its records popped up to and
including the failing record's position, and none after it, and the other
lanes finish their totals. Both occupancies are then emptied and the cycle
counter drops by ``S``.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register (capture value
0101). Test-Logic-Reset selects ``IDCODE``.

.. list-table::
   :header-rows: 1
   :widths: 15 10 10 65

   * - Instruction
     - Code
     - Length
     - Data register
   * - ``IDCODE``
     - 0001
     - 32
     - 0x15C4B001 in release 1.1 and 0x25C4B001 in release 1.2. Bits 31:28
       are the version field (1 in release 1.1, 2 in release 1.2), bits
       27:12 the part field (0x5C4B), bits 11:1 the manufacturer field
       (0x000) and bit 0 is 1.
   * - ``BIST_CTRL``
     - 1000
     - 1
     - Update-DR with 1 requests a BIST run. A request while one is pending
       is ignored.
   * - ``BIST_STATUS``
     - 1001
     - 53
     - Captured as bit 0 busy, bit 1 done, bit 2 fail, bits 52:3 the 50 fail
       flags (lane 0 first, the table macros last).
   * - ``BYPASS``
     - 1111 and every other code
     - 1
     - Captures 0.

A TAP request waits until the core is idle, then runs the BIST. ``done`` is
set once its result has returned to the TAP and stays set until the next
request or until the TAP enters Test-Logic-Reset, through ``trst_n`` or
through TMS.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect when asserted alone
   * - ``core_rst_n``
     - Resets the lanes, sequencer, cycle counter (0), occupancies (0),
       history flags, record counts, drop counters, ``STATUS``, ``STEPS``
       (1), ``IRQ_ENABLE`` and the BIST controller. An operation in progress
       is abandoned. State banks, rings and the table keep their contents,
       but both occupancies are empty. A write sampled in the last few
       clocks before the reset asserts may or may not have reached its
       state bank. East words due at or before the third rising edge of
       ``core_clk`` after ``core_rst_n`` falls may appear (at that edge, the
       old words of writes sampled five clocks earlier, or the next restored
       word of an abandoned reverse). None appears after that edge until the
       old word of the first write accepted after the reset. West inputs are
       ignored up to and including the fourth rising edge of ``core_clk`` after
       ``core_rst_n`` rises; the fifth edge samples the first write that is
       accepted. AHB accesses to core registers end with ERROR while the
       core is in reset and until its readiness has reached the ``hclk``
       side: an address phase that the slave samples at or before the
       second rising edge of ``hclk`` after the 21st rising edge of
       ``core_clk`` that follows the rise of ``core_rst_n`` ends with ERROR.
       An access that is waiting when the reset asserts ends with ERROR and
       has no effect after the reset, unless the core performed it before
       the reset acted at the second rising edge of ``core_clk`` after the
       fall. Its acknowledge is then already crossing, and the transfer ends
       with its own response at or before the seventh rising edge of
       ``hclk`` after the fall (the fifth in RTL simulation, where the
       crossing has no delay), a read returning the register's value from
       before the reset and a write having acted before it. A pending TAP
       BIST request ends with done and
       fail set, unless its run ended before the reset acted, in which case
       the TAP reports that run's result. A ``BIST_CTRL`` request that the
       TAP updates while it sees the core as not ready ends at its Update-DR
       edge with done and fail set, and no run starts. This holds during the
       reset and up to the second rising edge of ``tck`` after the 105th
       rising edge of ``core_clk`` that follows the rise of ``core_rst_n``,
       also when ``tck`` is stopped in a stable state during or after the
       reset; a request that the TAP updates later runs.
   * - ``hresetn``
     - Resets the AHB-Lite slave and its half of the register handshake. An
       access in progress in the core domain completes there; its response
       is lost. The first transfer after ``hresetn`` rises is accepted.
   * - ``trst_n``
     - Resets the TAP to Test-Logic-Reset with ``IDCODE`` selected, and its
       half of the BIST handshake. A BIST run already started in the core
       completes; its result is lost to the TAP but remains in ``STATUS``
       and ``BIST_FAIL*``.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Writes to one address in consecutive clocks
     - The second write's old word is the first write's data.
   * - Two writes to one address in one clock
     - Cannot happen: each bank takes one slot.
   * - A write in the clock of the strobe
     - Belongs to the ending cycle; its record (if any) is stamped with
       that cycle. The next write to the address makes a new record.
   * - A reverse start against writes and strobes
     - Writes and strobes up to and including the first strobe sampled
       while armed are accepted; later ones are dropped.
   * - A clear or BIST start against writes
     - Writes sampled before the port closes are accepted and sent east;
       later ones are dropped. The clear then overwrites their data.
   * - A start while an operation runs
     - ERROR on AHB-Lite; a TAP request waits for the core to be idle.
       A ``CONTROL`` write without start bits is accepted even while
       ``BUSY``.
   * - BIST against traffic
     - Traffic is dropped and counted while BIST runs.
   * - AHB-Lite against a core reset
     - ERROR while the core is in reset, including an access that was
       waiting when the reset asserted, except a transfer whose response
       was already crossing (see Resets).
   * - AHB-Lite access and TAP BIST request together
     - Order is free: the first accepted in the core runs, the other one
       sees ``BUSY`` (AHB-Lite: ERROR; TAP: waits).
   * - Requests on ``RING_OVERWRITE`` (release 1.2)
     - As given under Ring overwrite.

Lane partition ports
--------------------

``ckpt_lane`` is hardened once and placed four times. Its north ports are
registered on both sides, so a value driven by a top register in clock ``n``
acts inside the lane in clock ``n + 2`` and a lane output register seen by
the top in clock ``n + 1`` is acted on in clock ``n + 2``.

The sequencer must keep three rules, because the registers on both sides
delay what each side sees of the other:

* ``seq_arm`` and ``seq_close`` reach every lane in the same clock, so that
  all lanes close after the same strobe.
* ``rec_busy`` is ignored until the fourth clock after the clock in which the
  sequencer decides to send ``seq_pop`` or ``seq_clear``.
* An operation ends, and ``BUSY`` falls, only after every lane's
  ``rec_drained`` has fallen, so that the next start never sees an old
  drained level.

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Function
   * - ``core_clk``
     - in
     - Core clock.
   * - ``core_rst_n``
     - in
     - Synchronous reset, active low, driven from a ``core_clk`` register
       in the top. The lane registers it like the ``seq_*`` inputs.
   * - ``west_valid[3:0]``, ``west_addr[27:0]``, ``west_data[255:0]``,
       ``west_cycle_end``
     - in
     - The lane's four write slots and the strobe.
   * - ``east_valid[3:0]``, ``east_addr[27:0]``, ``east_data[255:0]``
     - out
     - The lane's four east slots.
   * - ``seq_arm``
     - in
     - Level. With ``seq_arm`` sampled high in clock ``m``, the first strobe
       sampled in clock ``m`` or later is taken and closes the port from the
       next clock.
   * - ``seq_close``
     - in
     - Level. With ``seq_close`` sampled high in clock ``m``, writes and
       strobes from clock ``m + 1`` are dropped. Once ``seq_arm`` and
       ``seq_close`` are both sampled low in clock ``m``, the port takes
       writes and strobes from clock ``m + 1``.
   * - ``seq_clear``
     - in
     - Pulse. Zero every state bank word and clear flags and open counts.
   * - ``seq_pop``
     - in
     - Pulse. Start popping ``seq_pop_total`` records in each bank, with
       ``seq_cycle`` as the newest cycle and ``seq_steps`` steps.
   * - ``seq_pop_total[35:0]``
     - in
     - Records to pop, 9 bits per bank (bank 0 in bits 8:0).
   * - ``seq_steps[8:0]``
     - in
     - Steps ``S`` of the reverse, for the sequence check.
   * - ``seq_cycle[23:0]``
     - in
     - Newest undone cycle with ``seq_pop``; new cycle number with
       ``seq_cycle_load``.
   * - ``seq_cycle_load``
     - in
     - Pulse. Load the lane's cycle number from ``seq_cycle``.
   * - ``rec_valid``
     - out
     - Pulse. A strobe has closed the record counts in ``rec_count``.
   * - ``rec_count[31:0]``
     - out
     - Records made in the ended cycle, 8 bits per bank (bank 0 in bits
       7:0).
   * - ``rec_drop[2:0]``, ``rec_drop_strobe``
     - out
     - Writes and strobe dropped in one clock.
   * - ``rec_drained``
     - out
     - Level. The port is closed, the forward pipeline is empty and the
       last ``rec_valid`` has been sent.
   * - ``rec_busy``
     - out
     - Level. A clear or a pop is running. Valid from the third clock after
       the ``seq_clear`` or ``seq_pop`` that started it.
   * - ``rec_error``
     - out
     - Level. A popped record failed its check. Cleared by the next
       ``seq_pop`` and by reset.
   * - ``bist_mode``
     - in
     - Level. The BIST controller owns every macro of the lane.
   * - ``bist_write``, ``bist_read``, ``bist_addr[7:0]``, ``bist_data``
     - in
     - One March operation per clock: write or read at ``bist_addr`` with
       every data bit equal to ``bist_data``; a read compares against it.
       128-word macros ignore addresses above 127.
   * - ``bist_clear``
     - in
     - Pulse. Clear the lane's fail flags.
   * - ``bist_fail[11:0]``
     - out
     - One sticky fail flag per macro, ordered as in ``BIST_FAIL0``.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - in/out
     - Eight scan chains; ``scan_out`` tied low in the RTL.
