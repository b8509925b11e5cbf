Shiso-CKPT specification
========================

Shiso-CKPT keeps an undo log of the state writes of one emulation processor
cluster and plays it backwards on request. The emulator chip carries 32 of
them. Each block is built in ASAP7 with a core clock of 1.0625 GHz
(0.94118 ns). The top level ``shiso_ckpt`` holds four placements of one
hardened partition, ``ckpt_lane`` (``u_lane0`` to ``u_lane3``), and its own
logic: the AHB-Lite register port, the step sequencer with the cycle table,
the IEEE 1149.1 TAP and the BIST controller.

Writes enter on the west edge, old and restored words leave on the east edge,
and registers, test access, clocks and resets come in on the north edge. The
ports, registers, TAP instructions and everything seen at the pins are
specified in the interface document (``doc/interface.rst``). This document
describes the design behind them and derives its sizes and margins.

.. list-table:: Levels
   :header-rows: 1
   :widths: 20 50 15 15

   * - Level
     - Contents
     - Cells (estimate)
     - SRAMs
   * - ``ckpt_lane``
     - Four banks, each with a state bank, a value ring, a meta ring, its
       history flags and its forward and reverse pipelines
     - 20,000 each
     - 12 each
   * - ``shiso_ckpt``
     - AHB-Lite slave and registers, sequencer, cycle counter, cycle table,
       TAP, BIST controller, reset synchronizers, port buffers
     - 13,000
     - 2
   * - Block
     - Top and four lanes, as placed
     - 93,000
     - 50

The cell counts are first estimates. Words per state bank moves the size
most, and it is set after the first synthesis (see Memories).

Operation
---------

Write stream
~~~~~~~~~~~~

The west port carries the value-change stream of the emulated design: sixteen
write slots per clock, each a valid bit, a 7-bit word address and 64 bits of
data, and one cycle-end strobe. Slot ``4*k + b`` always goes to bank ``b`` of
lane ``k``. Every one of the 16 state banks therefore takes at most one write
per clock, and the port has no back-pressure. The sustained write rate is 16
writes per clock for the block.

Every accepted write reads the old word at its address and sends it east as
(valid, address, old data) in the west format. The forward pipeline has five
stages (S0 to S4), so the old word of a write sampled at clock ``n`` is
sampled by the receiver at clock ``n + 5``. This end-to-end latency of five
clocks is fixed by the emulator's compiled schedule.

History flags and undo records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each state word has a history flag. The first write to an address in a design
cycle finds the flag clear, sets it and becomes an undo record. Later writes
to that address in the same cycle find the flag set and make no record. The
cycle-end strobe clears every flag after the writes of its own clock have
been looked up, so a write in the strobe's clock belongs to the ending cycle.
This is the history table of the Reli checkpoint and recovery report
(section 4.1, Algorithm 1), with the design cycle in place of the basic
block. Unlike Reli, which logs every memory store, each state word here has
its own flag, so a bank makes at most ``WORDS`` (128) records in a cycle.

An undo record is a pair of ring entries at the same ring address. The value
ring holds the 64-bit old data. The meta ring holds a 32-bit word of a valid
bit, the 7-bit address and the 24-bit sequence number, which is the low 24
bits of the design-cycle number.

Rings
~~~~~

Each bank has its own value ring (256x64) and meta ring (256x32), both
written at one push pointer. Records are pushed in write order. When a ring
is full the next push overwrites the oldest record, so each bank keeps its
latest 256 records. The top keeps a ring occupancy for each bank, the number
of records held, which saturates at 256. Pushes happen only in forward
operation and pops only during a reverse, so the rings never see both in one
clock and are single-port macros.

Cycle ends and the cycle table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a strobe each bank closes its count of records made in the ending cycle
(0 to 128, 8 bits). The counts close in S3, after the strobe's own writes
have been stamped, and the lane sends them north with ``rec_valid``. The top
writes the 16 counts as one 128-bit row of the cycle table, at row
``cycle mod 256`` where ``cycle`` is the number of the cycle that ended. It
then increments the 32-bit cycle counter, increments the table occupancy
(saturating at 256) and adds each count to its bank's ring occupancy
(saturating at 256). Each lane keeps its own 24-bit copy of the cycle number,
which advances in S3 with the strobe and is loaded by the top after reset and
after a reverse. A strobe is in flight from the west pins until its row has
been written.

Reverse
~~~~~~~

A reverse of ``N`` steps (1 to 256) undoes the ``N`` most recently ended
design cycles, newest first. It runs as follows.

1. **Arm.** The start raises ``seq_arm``, which reaches the four lanes in the
   same clock through equal register stages. An armed lane accepts the next
   strobe that it samples, with the writes of that clock, and closes its west
   port from the following clock. All four lanes sample the one
   ``west_cycle_end`` pin, so they close after the same strobe. Writes and
   strobes that arrive while the port is closed are dropped and counted.
2. **Drain.** Each lane raises ``rec_drained`` once its forward pipeline is
   empty and the ``rec_valid`` of its last strobe has been sent. The
   sequencer waits for all four and for the table row of that strobe. The
   port closed right after a cycle end, so no cycle is open and the reverse
   is never refused.
3. **Release.** The sequencer reads the rows of cycles ``c - 1``, ``c - 2``
   and so on, where ``c`` is the open cycle, one row per clock. It adds each
   row into 16 running totals of 9 bits and stops at the first step for
   which the table occupancy is smaller than the step number or some running
   total exceeds its bank's ring occupancy, or after ``N`` steps. The steps
   passed are ``S``. Each bank then receives one total, the records of those
   ``S`` cycles (``seq_pop_total``), together with the newest undone cycle
   ``(c - 1) mod 2^24`` (``seq_cycle``) and ``S`` (``seq_steps``). With ``S``
   of zero no pop starts.
4. **Pop.** Each bank pops its total, newest record first, one record per
   clock without gaps, writes each old word back into its state bank and
   sends it east as a restored word. Because the newest record is restored
   first, the oldest value of an address lands last, as in the recovery of
   the Reli report (section 4.2, Algorithm 2).
5. **End.** When every bank has finished, the cycle counter and the table
   occupancy drop by ``S`` and each ring occupancy by its bank's total. The
   top loads the lanes' cycle numbers, sets ``STEPS_DONE`` to ``S``, sets
   ``REVERSE_DONE`` (with ``HISTORY_EXHAUSTED`` when ``S`` is less than
   ``N``) and lowers ``seq_arm``, which reopens the port.

The restore throughput is one record per bank per clock, 16 per clock for the
block. Reading up to 256 rows before the first pop costs up to 256 clocks,
which is outside the restore window (see Verification).

Each bank checks every record that it pops. With ``d`` the distance
``(seq_cycle - seq) mod 2^24``, the record must have its valid bit set,
``d`` must be less than ``S``, and ``d`` must be no smaller than the distance
of the record popped before it in the same reverse (the first pop compares
with 0). A record that fails is not written back or sent east, raises
``rec_error`` and stops every bank of its lane. Each other bank of that lane
restores its records popped up to and including the failing record's
position, and none after it. The other lanes finish their totals. The
reverse then ends with ``REPLAY_ERROR``, the state banks
are partly restored, both occupancies are emptied and the cycle counter
drops by ``S``. The check needs no step boundaries inside the bank, which is
what allows one total per bank. It sees a lost or stale record and a record
out of order, but not a record whose valid bit and sequence number are intact
and whose address or data are corrupt, because the rings carry no code.

Note that the reverse waits for a strobe while it is armed. A stream that has
stopped must send one strobe for the reverse to go on.

Clear
~~~~~

A clear raises ``seq_close``, which closes the west port of every lane at
once. After the lanes report ``rec_drained``, the sequencer pulses
``seq_clear``. Each bank then writes zero into words 0 to ``WORDS - 1`` of
its state bank, one word per clock (128 clocks), and clears its history flags
and its open record count. The top empties the table occupancy and the 16
ring occupancies. The cycle counter keeps its value. The port reopens when
``seq_close`` falls, and ``CLEAR_DONE`` is set.

Clearing the flags and the open counts matters because a write to an address
in the open cycle before the clear would otherwise leave its flag set, and
the next write to that address after the clear would make no record.

BIST
~~~~

A BIST run, started through ``CONTROL`` or through the TAP, closes and drains
the west port like a clear, then gives every macro to the BIST controller
(``bist_mode``) and runs March C- over all 50 macros at the core clock (see
BIST controller). Afterwards every history flag and open record count is
cleared and both occupancies are emptied, because the run has overwritten
every ring and table row. The state banks hold unspecified data. The top
collects the 50 fail flags, sets ``BIST_DONE`` (and ``BIST_FAIL`` when any
flag is set) and reopens the port. A core reset abandons a run and clears its
fail flags. Each macro then keeps the backgrounds that the run has written so
far, in the element's address order.

Only one of reverse, clear and BIST runs at a time. A start that meets a
running operation is refused, as the interface states.

Power-up and reset state
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - After power-up
     - After a core reset
   * - State banks
     - Unknown
     - Kept
   * - Rings and cycle table
     - Unknown
     - Kept, with both occupancies 0
   * - History flags, open counts
     - Unknown until the first reset
     - Cleared
   * - Cycle counter, lane cycle numbers
     - Unknown until the first reset
     - 0

Old words sent east are unknown until a clear has run, so the testbench runs
a clear after reset before it checks east data. A reverse straight after a
reset can undo only the cycle that its closing strobe ends, so only records
made since the reset are restored. It ends with ``HISTORY_EXHAUSTED`` when
``N`` is more than 1.

Lane
----

A lane holds four banks side by side. Each bank owns three macros behind the
project's wrappers (``ckpt_mem_state``, ``ckpt_mem_value``,
``ckpt_mem_meta``), ``WORDS`` history flags in flip-flops, an 8-bit ring
pointer, an 8-bit open record count and its forward and reverse pipelines.
The banks share the lane's port state, its cycle number and its north port
registers.

Forward pipeline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work in each bank
   * - S0
     - Port register of valid, address, data and strobe. A write or strobe
       that meets a closed port is dropped here and counted.
   * - S1
     - History flag lookup and set, state bank read address, compare of this
       address with the write in S2. A strobe clears every flag at the end
       of S1, and the clear wins over a set in the same clock.
   * - S2
     - State bank write of the new data. Old-word select between the macro's
       read data and the held data of the previous write.
   * - S3
     - Ring pushes of a record, record count, east register load. A strobe
       closes the counts and advances the cycle number after its own writes
       are stamped.
   * - S4
     - East output register.

A write sampled into S0 at edge ``n`` reaches S4 at edge ``n + 4`` and is
sampled east at ``n + 5``.

The state bank is read at the edge that ends S1 and written at the edge that
ends S2. A write in S1 and the write one clock ahead of it in S2 therefore
meet at one edge, where the macro would return the word before the earlier
write. S1 compares the two addresses, and on a match S2 selects the earlier
write's data, held in S3, in place of the macro's read data. Writes two or
more clocks apart need no bypass, because the earlier write lands before the
later read. The 7-bit compare and the 64-bit select take one stage each and
are not pipelined further, since the five-clock latency leaves no spare
stage.

Reverse pipeline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work in each bank
   * - R0
     - Read of both rings at the pop pointer, which then steps back by one.
   * - R1
     - Record check, state bank write of the old data at the record's
       address, east register load. The word leaves through S4.

The forward and reverse pipelines share the macros and the east registers
and never run together, since the port is closed and drained before the
first pop.

Port state
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - State
     - Entered
     - West writes and strobes
   * - Open
     - One clock after the lane leaves reset, and when ``seq_arm`` and
       ``seq_close`` are both low
     - Accepted
   * - Armed
     - ``seq_arm`` high and no strobe sampled since
     - Accepted. A sampled strobe closes the port from the next clock.
   * - Closed
     - ``seq_close`` high, or a strobe taken while armed, and during reset
     - Dropped, and counted on ``rec_drop`` and ``rec_drop_strobe`` (not
       counted in reset)

The port opens one clock after reset ends. With the two synchronizer stages
and the re-timing flop in the top and the lane's own reset register, the
first write accepted after ``core_rst_n`` rises is the one sampled at the
fifth rising edge of ``core_clk``.

Clock gating
~~~~~~~~~~~~

The clock of each state bank passes an ICG (``ckpt_icg``) that is enabled
only in clocks where the macro reads or writes: a write, a restore, a clear
or a BIST operation. The ICG's test enable is driven by ``scan_en``.

BIST multiplexers and comparators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each wrapper has a multiplexer on every macro input that hands the macro to
the BIST controller while ``bist_mode`` is high. One clock after a BIST read
the wrapper compares the read data with the expected background and sets its
sticky fail flag on a mismatch. ``bist_clear`` clears the flags. The 128-word
state banks ignore BIST addresses above 127. These multiplexers sit on every
SRAM input at full rate, which the S1 read address and the S2 and S3 write
paths must absorb.

North ports
~~~~~~~~~~~

The ``seq_*`` and ``bist_*`` inputs are registered at the lane's north edge,
and the ``rec_*`` and ``bist_fail`` outputs leave from registers. The top
registers the same signals on its side. A value driven by a top register in
clock ``n`` thus acts inside the lane in clock ``n + 2``. Each lane also
registers ``core_rst_n`` once, so the lanes take the reset one clock after
the top (see Reset distribution). ``scan_en`` and ``test_mode`` are static.

Top
---

AHB-Lite slave and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave runs on ``hclk`` and takes ``hresetn`` synchronously, with
no local synchronizer, because AHB-Lite releases that reset on an ``hclk``
edge and the first transfer after it must be taken. The ``ID`` register is
held in the ``hclk`` domain. Every other register lives in the core domain
and is reached through a four-phase handshake. The slave inserts wait states
until the core's acknowledge returns. The register map is in the
interface document.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Both handshakes use a level request and a level acknowledge, each
synchronized by two flops (``ckpt_sync``). The request's address, direction
and write data are held from the request until the acknowledge, and the
core's read data, response and BIST result from the acknowledge until its
next access or run (scheme ``qualified``). ``hresetn`` does not clear the
request's data, and a core reset clears the core's response and result
only while no acknowledge is pending, so a reset on one side never changes
data that the other side is about to take. Each side sees the other side's reset through a synchronizer
and clears its own half of the handshake, so a reset of either domain alone
leaves both ends idle.

The core's own reset does not clear its acknowledge. An access or BIST run
that the core finished before the reset acted therefore still reaches the
other side as finished, with its data. The core's readiness toward each side
(``host_ready``, ``tap_ready``) falls at the reset, and each side echoes the
readiness that it sees back to the core (``host_ready_echo``,
``tap_ready_echo``). After its reset the core raises a readiness and acts on
that side's requests only once the echo has been seen low and the request
has then been seen low. A request raised on a stale view of the readiness is
therefore never performed. The echo is read only from the 16th clock after
the reset ends for the AHB-Lite side and the 100th for the TAP, because an
echo or request from before the reset can take three periods of ``hclk``
(or of ``tck`` in test mode) to see the readiness fall and one more to echo
it. Neither side raises a request while it sees the core as not ready.

The TAP's view of the readiness is its own echo. Outside test mode
``tap_ready`` clears both flops of that view asynchronously, together with
``trst_n``, and the view rises through them as through a reset synchronizer.
A core reset therefore reaches the view and the echo while ``tck`` is
stopped, which IEEE 1149.1 allows in any stable state, and a request that
the TAP updates from the second rising edge of ``tck`` after the readiness
has risen runs, however long ``tck`` was stopped before. In test mode the
readiness is sampled as data and only ``trst_n`` clears the two flops.

A waiting AHB-Lite transfer whose core readiness falls ends with ERROR
unless the acknowledge is seen within two more ``hclk`` clocks. The
acknowledge of an access that the core performed before its reset acted
arrives within that time, so such a transfer ends with its own response, and
a transfer that ends with ERROR has had no effect after the reset. The TAP
ends a pending request with done and fail set once its view of the
readiness has been low at two rising edges of ``tck`` in a row, unless the
acknowledge has been seen by then, in which case it takes the run's result.
The acknowledge of a run that ended before the reset acted reaches the TAP
within those two edges, even when ``tck`` was stopped across the reset.

.. list-table::
   :header-rows: 1
   :widths: 18 18 44 20

   * - From
     - To
     - Signals
     - Scheme
   * - ``hclk``
     - ``core_clk``
     - Register request, with address, direction and write data held
     - synchronizer, qualified
   * - ``core_clk``
     - ``hclk``
     - Register acknowledge, with read data and response held
     - synchronizer, qualified
   * - ``core_clk``
     - ``hclk``
     - Interrupt level, core readiness
     - synchronizer
   * - ``hclk``
     - ``core_clk``
     - ``hclk`` reset state, readiness echo
     - synchronizer
   * - ``tck``
     - ``core_clk``
     - BIST request, TAP reset state, readiness echo
     - synchronizer
   * - ``core_clk``
     - ``tck``
     - BIST acknowledge, with busy, done, fail and the 50 fail flags held
     - synchronizer, qualified
   * - ``core_clk``
     - ``tck``
     - Core readiness, which clears the TAP's view of it outside test mode
     - reset; synchronizer in test mode

Sequencer
~~~~~~~~~

The sequencer runs each operation through the lanes' north ports: arm or
close, wait for drain, then the reverse's row reads and release, the clear,
or the March run, and finally the occupancy and counter updates and the
reopening of the port. It reads the table only while the port is closed and
drained, so a row read never meets a row write on the single-port table. It
holds the 16 running totals (9 bits each) during the release.

Cycle table
~~~~~~~~~~~

The cycle table is two 256x64 macros side by side. The first holds the counts
of slots 0 to 7 (lanes 0 and 1), the second those of slots 8 to 15. A row is
written at each ``rec_valid`` and read only by the sequencer. Beside the
macros stand the 32-bit cycle counter, the table occupancy and the 16 ring
occupancies.

TAP
~~~

The TAP is an IEEE 1149.1 controller on ``tck`` with a 4-bit instruction
register, reset asynchronously by ``trst_n``. It implements ``IDCODE``,
``BYPASS`` and two data registers for BIST control and status, whose codes
and layouts are given in the interface document. TDO changes on the
falling edge of ``tck``. The TAP and its registers are on no scan chain,
because they control test access.

BIST controller
~~~~~~~~~~~~~~~

The controller broadcasts one March operation per clock (write or read,
address, background) to all 50 macro wrappers and runs them at once. It uses
March C- with solid backgrounds. Elements marked either way run in ascending
order.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Element
     - Address order
     - Operations at each address
   * - M0
     - either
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
     - either
     - read 0

That is 10 operations for each of 256 addresses, 2,560 clocks of operations.
The 128-word state banks take the same stream and ignore the 1,280
operations above address 127. The sequencer then runs the lanes' clear of
``WORDS`` clocks (128) to clear the history flags and open counts. Closing
and draining the port, the north register stages, the controller's own drain
and the reopening add 38 clocks, so a run ends within 2,730 clocks (2.57 us)
of its start in the core domain. Solid
backgrounds find stuck-at, transition, address-decoder and word-to-word
coupling faults, but not coupling between bits of one word.

Reset distribution
~~~~~~~~~~~~~~~~~~

``core_rst_n`` asserts asynchronously and is released through a two-flop
synchronizer (``ckpt_reset_sync``). Its output is re-timed by a plain
``core_clk`` flop without reset, and that flop's output is the synchronous
reset of every other core flop in the top and drives the ``core_rst_n`` pins
of the four lanes. The flop is needed because the synchronizer output falls
at any time within a clock. Fed straight to the synchronous reset logic, its
fall would reach some flops before an edge and others after it, and a state
bank could be written with part of its controls reset. After the flop, both
assertion and release are single-cycle paths that the timer checks. The
reset therefore takes effect in the top at the second rising edge after the
synchronizer output falls, and in the lanes, which register it once more,
at the third. ``core_clk`` must run for at least three clocks while
``core_rst_n`` is low.

In ``test_mode`` the ``core_rst_n`` pin replaces the synchronizer output
ahead of the re-timing flop, so the tester holds reset inactive during shift
and controls it in capture. The synchronizer stages and the re-timing flop
are left off the scan chains.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 17 19 14 10 8 8 8 16

   * - Role
     - Macro
     - Size (um)
     - Area (um2)
     - Per lane
     - Top
     - Total
     - Power for IR (mW)
   * - State bank, 1R1W 128x64
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.9
     - 4
     -
     - 16
     - 3.0
   * - Value ring, 256x64
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.2
     - 4
     - 2 (cycle table)
     - 18
     - 2.0
   * - Meta ring, 256x32
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 351.1
     - 4
     -
     - 16
     - 1.2

A lane's macros take 5,337.0 um2 and the block's 22,752.6 um2. All 50 are
used as the kit's abstracts, a LEF and a Liberty view at the typical corner
only (clock-to-output 218 ps, setup 50 ps), without GDS. Timing through
macro pins and the macro power figures above are therefore estimates. The
kit's behavioral models are empty or have other ports, so the project has its
own models with the LEF's pins in ``rtl/models``. Every signal pin of these
macros lies on the macro's west edge, on M4.

Words per state bank is the parameter ``WORDS``, planned at 128 and accepted
from 64 to 128. It is set after the first synthesis to come nearest 93,000
placed cells. At 64 the state bank becomes ``fakeregfile_64x64``
(8.36 x 28.0 um), a bank has 64 flags and a cycle makes at most 64 records.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Clock
     - Period
     - Period in ``shift``
     - Used by
   * - ``core_clk``
     - 0.94118 ns (1.0625 GHz)
     - 10 ns
     - Lanes, sequencer, cycle table, BIST controller, core registers
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB-Lite slave, ``ID`` and its half of the register handshake
   * - ``tck``
     - 20 ns (50 MHz)
     - 20 ns
     - TAP

The three clocks are asynchronous to one another. Setup is checked at SS
(0.63 V, 100 C) with 5% OCV and 30 ps of uncertainty, hold at SS and FF with
8 ps. Skew within a domain must stay under 100 ps. ``tck`` keeps 20 ns in
``shift`` because the TAP is on no chain, and its 10 ns port budgets would
not fit a 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Timing
     - Flops that use it
   * - ``core_rst_n``
     - Asserted asynchronously, released through two synchronizer flops,
       then re-timed by one plain flop
     - Every core flop, synchronously, except synchronizer stages. The
       handshake's response and BIST result registers take it only while
       no acknowledge is pending
   * - ``hresetn``
     - Synchronous to ``hclk``, no synchronizer
     - Every ``hclk`` flop, synchronously, except synchronizer stages, the
       request data registers and the readiness echo
   * - ``trst_n``
     - Asynchronous
     - The TAP

Only synchronizer stages and the TAP have flops with an asynchronous reset.
Every other flop takes its domain's reset synchronously or has none, so it
maps to a plain flop and becomes a scan flop. The handshake's data registers
must keep their value across a reset of the side that holds them while the
other side may still take it (see Clock-domain crossings). In functional
mode a chain's last flop drives its ``scan_out``, which must be known after
reset. The core's response and result registers therefore take the core
reset while no acknowledge is pending. The ``hclk`` side's request data and
readiness echo have no reset, nor have the sequencer's counters and totals.
The stitching ends no chain on a register without a reset, and the
four-state reset check on the final netlists shows every ``scan_out`` known.
Nor does it put a synchronizer's first stage last in its clock domain ahead
of a lockup latch, since that stage may feed its second stage alone.
What each reset does alone is stated in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - Functional periods
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 0
   * - ``shift``
     - ``core_clk`` and ``hclk`` at 10 ns, ``tck`` at 20 ns
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - ``core_clk`` at speed, others functional
     - ``test_mode`` 1, ``scan_en`` 0
   * - ``bist``
     - Functional periods
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 1

These level, clock and mode names are the ones in the locked limits.

Port budgets
------------

Every port at both levels meets a buffer before any logic. Budgets count from
the mean clock arrival at the registers, so clock insertion cancels and only
the difference between the registers' arrivals remains. The top's own
registers are balanced to the lanes' registers.

.. list-table:: Top-level budgets (locked)
   :header-rows: 1
   :widths: 30 14 26 30

   * - Ports
     - Direction
     - Budget
     - Time left inside
   * - ``west_*``
     - in
     - 375 ps against ``core_clk``
     - 941 - 375 - 30 = 536 ps
   * - ``east_*``
     - out
     - 470 ps against ``core_clk``
     - 941 - 470 - 30 = 441 ps
   * - ``ahb_*``, ``hresetn``
     - in, out
     - 1.25 ns against ``hclk``
     - 2,500 - 1,250 - 30 = 1,220 ps
   * - ``tms``, ``tdi``, ``trst_n``
     - in
     - 10 ns against ``tck``
     - 9.97 ns
   * - ``tdo``
     - out
     - 10 ns after the falling edge of ``tck``
     - 9.97 ns
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 ns in ``shift``
     - 5.97 ns

The lane's budgets are the project's own. A west or east signal passes the
top's port buffer and wire between the top pin and the lane pin, which gets
50 ps. The lane's registers may also arrive up to 50 ps away from the mean
that the top-level budget counts from. Each locked figure therefore grows by
100 ps at the lane. The north ports are registered on both sides, and 550 ps
of the clock covers the top's clock-to-output, its port buffer, the
repeated wire to the farthest lane and the arrival difference. That wire
runs from the top strip over three lanes and three channels,
3 x 78.3 + 3 x 10 = 265 um.

.. list-table:: Lane budgets (project's own)
   :header-rows: 1
   :widths: 34 30 36

   * - Ports
     - External budget
     - Time left inside the lane
   * - ``west_*``
     - 375 + 50 + 50 = 475 ps
     - 941 - 475 - 30 = 436 ps
   * - ``east_*``
     - 470 + 50 + 50 = 570 ps
     - 941 - 570 - 30 = 341 ps
   * - ``seq_*``, ``bist_*``, ``core_rst_n`` in, ``rec_*``, ``bist_fail``
       out
     - 550 ps
     - 941 - 550 - 30 = 361 ps

The west and east figures are tight because each lane's 288 data bits in and
288 out cross the lane between its 12 macros. The S0 registers of all four
banks stand by the west edge and the S4 registers by the east edge, and the
crossing happens in the full-cycle stages S0 to S1 and S3 to S4. The S2 path
has room. The macro's clock-to-output of 218 ps becomes 240 ps with the 10%
derate that a typical-only view gets, which leaves 941 - 30 - 240 = 671 ps
for the select and the S3 setup.

Floorplan
---------

The sizes below are first estimates. They are to be fixed at RTL freeze from
the synthesized cell area at 53% utilization, counted as standard cells plus
macros over the core area. RTL freeze has not been declared, because the top
level is not yet routed and its runs may still call for RTL changes. The
lane as built is given under Figures.

Lane
~~~~

The lane's cell area after scan and repair is estimated at 2,800 um2. Its 12
macros take

    4 x 8.36 x 33.6 + 4 x 16.72 x 42.0 + 4 x 8.36 x 42.0
    = 1,123.6 + 2,809.0 + 1,404.5 = 5,337.0 um2.

At 53% the core is (2,800 + 5,337.0) / 0.53 = 15,353 um2. At 2.5:1 its height
is the square root of 15,353 / 2.5, 78.4 um, rounded to 290 rows of 0.27 um
(78.3 um), and its width 15,353 / 78.3 = 196.1 um, rounded to 3,630 sites of
0.054 um (196.02 um). The core of 196.02 x 78.3 um gives 53.0%.

The 12 macros stand in one row along the south edge, bank 0 at the west, in
the order state bank, value ring, meta ring within each bank. They take
4 x (8.36 + 16.72 + 8.36) = 133.8 um of the width, which leaves 62.3 um for
gaps. Their orientation alternates (R0, MY, R0 and so on), so the pin edges of
neighbours face each other across five shared channels, the first state
bank's pins face the west end and the last meta ring's pins face the east
end. Five shared channels of 7 um, two end channels of 7.6 um and six
back-to-back gaps of 2 um use 5 x 7 + 2 x 7.6 + 6 x 2 = 62.2 um.

The logic band above the macros is 78.3 - 42.0 = 36.3 um tall and runs west to
east with the data. Its cells need about 28% of the free area,
2,800 / (15,348 - 5,337). The pin edges are:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Edge
     - Layers
     - Pins
   * - West
     - M4, M6
     - 289 (``west_valid``, ``west_addr``, ``west_data``,
       ``west_cycle_end``). The edge has 1,631 M4 tracks.
   * - East
     - M4, M6
     - 288 (``east_valid``, ``east_addr``, ``east_data``)
   * - North
     - M5
     - 159 (74 ``seq_*``, 40 ``rec_*``, 25 ``bist_*``, 18 scan, the clock
       and the reset)
   * - South
     -
     - None

Top
~~~

The four lanes are stacked north to south, ``u_lane0`` just under the top
strip, with channels of 10 um between them (the limit is 12 um) for the
top's repeaters. A column of about 4.5 um on each side holds the west and east
port buffers, level with each lane's own pins. The top strip is 55 um
tall. The two cycle-table macros (42 um tall) stand at its south side, close
to the lanes' north pins, with the AHB-Lite, TAP, sequencer and BIST logic
beside them, and 13 um above them hold more logic and the pin row. The
AHB-Lite, TAP, scan, clock and reset pins are on the north edge.

The block is then 196.02 + 2 x 4.5 = 205 um wide and
55 + 4 x 78.3 + 3 x 10 = 398.2 um tall, rounded to about 205 x 400 um. The
top's cells, about 13,000 at the lane's mean of 0.14 um2 a cell, take
1,820 um2, which with the table macros' 1,404.5 um2 fills 29% of the strip's
205 x 55 um.

Lanes route on M1 to M6 and carry their power pins on M6. The top routes
signals up to M7, which is vertical and crosses the lanes to reach the north
pins of lanes 1 to 3, and uses M8 and M9 for power only.

``core_clk`` enters on the north edge and runs down a balanced spine to each
lane's clock pin, so the four lane pins arrive within 20 ps of one another.
The top's own core registers are balanced to the lanes' mean register arrival
within the 50 ps that the lane budgets carry. ``hclk`` and ``tck`` stay in
the top strip. Every top register stands in the strip: global placement can
leave a register over a lane, and legalized into the channel beside it, it
would hang on a clock leaf of its own far down the channel, late against the
other port registers.

Power
-----

Supply bumps lie on a 50 um pitch with VDD and VSS alternating, each a 16 um
pad over the M9 straps. The 196.6 x 381.2 um block takes 4 columns of 8 bumps,
16 for each supply.

The static drop must stay within 3% at 1.25 times the power of the
sustained-write workload. Drop scales with current, so at the workload's own
power the block has 3% / 1.25 = 2.4%. The levels' drops add, and the 2.4% is
shared as 1.8% for the top and 0.6% for each lane (12.6 mV and 4.2 mV at
0.7 V). The lane's share is small because its grid is short and fed from the
top's M7 straps over its M6 pins.

SRAM power for this analysis is fixed at 3.0 mW per state bank, 2.0 mW per
256x64 macro and 1.2 mW per meta ring. That is 4 x (3.0 + 2.0 + 1.2) =
24.8 mW per lane, 4.0 mW in the top and 103.2 mW for the block. The logic's
power comes from the sustained-write run (``test=sustained``) on the final
netlist. A lane draws 82.3 mW with these SRAM figures, and its static drop is
0.451% on VDD and 0.458% on VSS (lane-signoff-20).

Top grid
~~~~~~~~

The block draws 344.1 mW on ``test=sustained`` (top-signoff-14), 492 mA at
0.7 V, or 30.7 mA for each bump of a net. The lanes draw 96% of it, at 6.0
W/mm2 over their outline, so a bump over a lane carries about 8.6 uA/um2 x
5,000 um2 = 43 mA, its share of the checkerboard being two 50 um squares. Sheet and via resistances are those
that the sign-off analysis uses for the kit.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Level
     - Straps, each net
     - Resistance
   * - M9, vertical
     - 0.48 um at 1.2 um
     - 0.401 ohm/sq, 1.0 ohm/sq over the strap pitch
   * - M8, horizontal
     - 0.48 um at 1.2 um
     - As M9, cuts of 6.3 ohm at each crossing
   * - M7, vertical
     - 0.544 um at 5.4 um, pairs 0.1 um apart
     - 0.401 ohm/sq, 84 cuts of 8.2 ohm to M8
   * - V6 to the lanes' M6 pins
     - 21 cuts at 0.08 um pitch
     - 8.2 ohm a cut, 0.39 ohm a crossing, 476 crossings a net in a lane
   * - M5 and M6 in the strip and channels
     - 0.12 um and 0.288 um at 5.4 um
     - 0.463 and 0.38 ohm/sq

M8 and M9 each conduct in one direction, and together they act as a sheet of
0.401 x 1.2 / 0.48 = 1.0 ohm/sq. Straps of 0.48 um at a spacing of 0.12 um
pack 80% metal, and the rules that their spacing breaks (M8.S.6 to M8.S.8
and their M9 twins) are broken by stock blocks too and are not judged. A bump
feeds a disc of about 40 um radius from its pad, whose 16 um square acts as a
disc of about 9 um. The spreading drop is then I R / 2 pi x (ln(40 / 9) -
1/2) = 0.043 x 1.0 / 6.28 x 0.99 = 6.8 mV. Each pad feeds the straps of its
net that lie under it, at points 2 um apart along each strap.

The analysis draws each lane's supply current out of its M6 pins at each
pin's centre and two ends. Those points lie on the lanes' centre line and
edges, so an M7 pair stands astride the centre line and next to each lane
edge, which leaves each point within 0.4 um of a V6 array. The M5 straps run
up to the lanes' top and bottom edges, because the rows right above and below
a lane otherwise keep rails that are fed only at the block's sides. Where a
strap would stand within 0.3 um of a lane pin on M5, its end stays 1 um from
the lane edge, so that the pin's wire can leave it (9 straps, cut back by
the grid script right after the straps are made).

The 12.6 mV is shared as below. The figures come from the project's own
estimate (``make check-ir-top``, OpenROAD's static analysis with the
workload's instance power and the bump feed points), with the levels above
each line set to zero resistance in turn. On the layout of top-signoff-2 the
estimate gave the sign-off figures exactly (35.05 mV and 36.46 mV).

.. list-table:: Share of the top's 12.6 mV at the worst lane (grid trial 3)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Share
     - VDD
     - VSS
   * - M8, M9 and V8
     - 7.0 mV
     - 7.64 mV
     - 7.79 mV
   * - M7 and V7
     - 1.0 mV
     - 0.66 mV
     - 0.61 mV
   * - V6 and the lane pins
     - 2.0 mV
     - 1.65 mV
     - 1.65 mV
   * - Margin
     - 2.6 mV
     - 2.65 mV
     - 2.55 mV
   * - Total
     - 12.6 mV
     - 9.95 mV
     - 10.05 mV

The table's shares were measured with straps of 0.96 um at 2.92 um and
release 1.1's power. The strip's own cells, with the mesh above M7 ideal,
drop 2.5 mV at most. The routed top drops 1.691% on VDD (11.8 mV) and 1.698% on VSS
(11.9 mV) at 344.1 mW in its sign-off run (top-signoff-14). The grid trials are in
the run records.

Test
----

Scan
~~~~

Scan is full and inserted by the project's own odb script. DFFHQN flops are
swapped for SDFH after floorplan and stitched in placement order after global
placement. SDFH has only QN, so every chain inverts. Each lane has eight
chains, each ending in a lockup latch (DLLx1) before its ``scan_out``.

The top's flops fill whole chains of the lane chain length ``L``, split by
clock domain where that keeps the balance, with a lockup latch wherever a
chain changes domain. The remainder ``r`` (less than ``L``) is appended at the
top to the 32 lane chains after their lockup latches. With ``k`` top chains
the longest chain has ``L + ceil(r / 32)`` flops and the mean is
``L + r / (32 + k)``, so the longest exceeds the mean by less than
``k / (32 * (32 + k))`` of ``L`` plus one flop. That stays under the 2% limit
for any ``k`` up to 56. For example, lanes of 2,400 flops (``L`` = 300) and
1,650 top flops give five top chains and 150 appended flops. The longest
chain is 305, 0.3% above the mean of 304.05.

Synchronizer stages, the core reset's re-timing flop and the TAP with its
registers are left off the chains. No chain ends on a synchronizer's first
stage or on a register without a reset. ICG test enables are driven by ``scan_en``, and shift hold must close
at FF with hold buffers under 8% of the cell area.

BIST
~~~~

March C- (see BIST controller) covers all 50 macros at the core clock. It is
started and read through the TAP and through AHB-Lite, and it must pass in
simulation of the final netlists.

Verification
------------

A Python reference model (``model/ckpt_model.py``) follows this document and
the interface document clock by clock at the pins. The self-checking
testbench is written from the same two documents, independently of the
RTL, and compares every east word with the model.

Two Murphi models under ``model/murphi``, run by ``make model``, check the
replay protocol before the RTL. One models the messages between the four
lanes and the sequencer, in which a message that a state does not expect is
an error. The other follows one bank's pipeline clock by clock with its
flags, the S1 to S2 bypass, the port state, the rings and the table. They
check data, replay order and deadlock at the smallest size at which requests
collide. Both ran at 22612c9 without an error (21,868,824 and 3,790,836
states), and each reported all three of its wrong rules in
``make model-selftest``. Their sizes, what they leave out, the choices they
forced and the bench cases taken from their counterexamples are in the
protocol model document (``doc/protocol_model.rst``). One finding changed the
RTL: an operation ends, and ``BUSY`` falls, only after every lane's
``rec_drained`` has fallen.

The testbench has twelve runs, each a program in ``tests/cases/`` written by
``model/gen_cases.py`` from the reference model. All twelve pass on RTL, and
the design review table (``doc/design_review.rst``) refers to them. The run
records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=sustained``
     - Reset and a clear, then 8,000 clocks of 16 writes per clock in the
       traffic of ``test=workload``, then four register reads. The writes
       fill 8,000 of its 8,371 clocks. Prints ``FIGURE write_rate`` and gives
       the activity for power at both levels.
   * - ``test=workload``
     - Clear, then 800 clocks of 16 writes per clock in cycles of 1 to 12
       clocks with uneven address spreads across banks, then the deepest
       reverse whose records are all held, with traffic dropped while it
       runs, and the restored state read back through old words. After a
       core reset, a clear against writes in the middle of a cycle, then the
       same addresses again in one cycle and a reverse back to the cleared
       zero. Prints both figures.
   * - ``test=arm``
     - A write or a lone strobe in every clock from 3 before to 14 after a
       reverse start, and reverses that wait for their strobe after
       ``ARMED`` reads 1.
   * - ``test=exhaust``
     - One record followed by 260 cycle ends and reverses of 256 and 2 steps,
       BIST through ``CONTROL`` against traffic, a reverse straight after
       BIST, and a reverse cut short by ring occupancy. After a core reset, a
       reverse of 128 steps in which one bank has one record in each older
       step and 128 in the newest while the others have one a step, and
       reverses whose records straddle sequence numbers 256, 512 and 1024.
       Prints ``FIGURE restore_rate``.
   * - ``test=reset_core``
     - ``core_rst_n`` alone in mid-traffic, inputs and registers during the
       reset, the first write at the fifth edge, a reverse straight after
       reset, a reset while an AHB-Lite access waits, the reset in
       ``test_mode``, and core resets during March elements M1 and M3 with
       the state banks read back through old words. Two sweeps place a core
       reset of three ``core_clk`` edges in 0.1 ns steps after the address
       phase of a register access, at four phases of ``hclk`` against
       ``core_clk``: writes of ``IRQ_ENABLE``, ``STEPS`` and a clear that
       follow a core read with no idle cycle (0 to 3 ns), and reads of
       ``STEPS``, ``IRQ_ENABLE`` and ``TABLE_OCCUPANCY`` (0 to 12 ns). A
       write may end with ERROR or OKAY, but afterwards the register must
       read its reset value and no clear may run. A read must end with ERROR
       or return the value from before the reset.
   * - ``test=reset_host``
     - ``hresetn`` alone during a core access and during traffic, with a
       transfer in its first cycle read back, and ``trst_n`` alone during a
       data register scan and during traffic.
   * - ``test=ahb``
     - Error responses, IDLE and BUSY transfers, starts while busy, sticky
       bits, the interrupt for each enable, drop counters and back-to-back
       core accesses. ``STATUS`` is then read back to back, with writes in
       every clock, through the end of 32 reverses, 32 clears and 32 BIST
       runs whose ends are spread over the period of the reads. The first
       read with ``BUSY`` 0 must hold the operation's done bit, and
       ``HISTORY_EXHAUSTED`` after a reverse that ran short.
   * - ``test=tap``
     - IDCODE and BYPASS, March BIST through the TAP, a core reset while a
       TAP request waits, TAP requests behind a reverse and a clear, and
       ``trst_n`` during a BIST run. In 36 passing runs through the TAP a
       core reset falls from 5 ns to 40 ns after the clock edge at which the
       west port reopens, after the run's acknowledge has risen, and
       ``BIST_STATUS`` must read done with fail 0. In four cases ``tck``
       stops in Pause-DR or Shift-DR of a ``BIST_CTRL`` scan while
       ``core_rst_n`` is low for 3 or 13 edges, and runs again 150 or 600
       clocks after the rise; the update at its third rising edge must run
       BIST to done with fail 0 and set ``BIST_DONE``. In a fifth, ``tck``
       stops in Run-Test/Idle while a core reset abandons the TAP's run, and
       ``BIST_STATUS`` must read done with fail set once it runs again.
   * - ``test=bist_fault``
     - Read bit 9 stuck at 0 in eight macros (the meta rings of lane 0 banks
       0 and 2 and lane 2 bank 1, the value rings of lane 0 bank 0 and lane 2
       bank 1, the state bank of lane 2 bank 3 and both cycle-table macros).
       March BIST through the TAP must set exactly their eight flags. A
       second run through ``CONTROL`` must read every flag clear after its
       start and the same eight at its end, and a core reset must clear
       them. In 36 more runs through the TAP a core reset falls from 40 ns
       before to 104 ns after the clock edge at which the west port
       reopens, and ``BIST_STATUS`` must read done with the fail bit.
   * - ``test=record_fault``
     - Read bit 9 stuck at 0 in the meta ring of lane 0 bank 1, so that a
       record of cycle 13 reads as cycle 9, just outside a reverse of four
       steps. The reverse must end with ``REPLAY_ERROR``, lane 0 restoring
       nothing and the other lanes every record, and the next reverse must
       restore normally.
   * - ``test=record_newer``
     - Read bit 8 (sequence bit 1) stuck at 1 in every meta ring. Three
       reverses, each after a core reset, must end with ``REPLAY_ERROR``: a
       record that reads newer than the one popped before it, once below
       sequence number 256 and once across it, and a newest record that
       reads newer than the newest cycle in a reverse of 256 steps. Each
       bank must restore only the records popped before the failing one. A
       reverse whose records all have bit 1 set must restore normally.
   * - ``test=ring_overwrite``
     - ``RING_OVERWRITE`` at 255, exactly 256 and 257 records in one bank
       and after three cycles of 128 in a bank of another lane, the
       interrupt with its enables, writes of 1, clear, BIST and reverse on a
       full ring, the set against a write of 1 in one clock, an overwriting
       strobe against each start, each reset alone during overwriting
       traffic, and ``ID`` and ``IDCODE``.

``FIGURE write_rate`` is the number of writes whose old word was checked,
divided by the clocks of the sustained window from its first to its last
write, both counted. For ``FIGURE restore_rate`` the records that each bank
restored in a whole reverse are divided by the clocks from its first to its
last restored word, both counted. The figure is 16 times the
smallest of the 16 bank rates. The limits bind both to at least 16.

No port of the block can make a ring hold a bad record or a macro
miscompare in BIST. The three fault runs reach both through the macro models,
which give one read bit a stuck value when the run's ``+macro_fault``
plusargs name the macro (``rtl/models/macro_fault.sv``), and the reference
model predicts the fail flags and the replay error. The lane's own
testbench (``tb/ckpt_lane_tb.sv``) drives the lane partition's ports
directly: it pops more records than a window holds, narrows the window past
the newest record and loads a cycle number that goes backwards, and checks
``rec_error``, the stopped banks and that no failing record is written or
sent east. The same bench reads BIST backgrounds other than the ones written,
which sets the fail flags. It is an extra bench of the lane's sign-off
configuration, so it counts for coverage and mutants but not at a release.
Its ``test=workload`` repeats the traffic that lane 0 sees in the block's
``test=workload`` before the clear cases (writes, macro accesses and data
toggles per clock within 3% per lane, one reverse of about 90 steps).
``test=stress`` writes in every bank in every clock for 800 clocks, and
``test=sustained`` does so in the block's traffic mix for 8,000 of its 8,176
clocks.

The project's own scripts cover what ``signoff`` does not measure: scan shift
through every chain on the final netlists, a four-state reset simulation in
Icarus, flat timing across the levels at the slow and fast corners, and the
targets of utilization, channel width, macro orientation, pin sides, SLVT
share (at most 25% of cells), hold buffer area, skew and chain balance.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Figure
     - First estimate or target
     - Measured
   * - Lane cells, top cells
     - 20,000, 13,000
     - 13,475 and 15,014 routed (runs lane-build-1 and top-build-1)
   * - Lane cell area
     - 2,800 um2
     - 1,966.5 um2 routed (run lane-signoff-3)
   * - Lane core, utilization
     - 196.02 x 78.3 um, 53%
     - 184.46 x 73.98 um, 53.2% at placement (run lane-place-2)
   * - Block outline
     - about 205 x 400 um
     - 196.56 x 381.24 um (e92feba)
   * - Lane setup at SS, hold at FF
     - at least 0
     - +44.2 ps, +4.7 ps, extracted (run lane-signoff-5)
   * - Top setup at SS, hold and removal at FF
     - at least 0
     - -1.0 ps, -22.7 ps (removal in ``capture``), extracted (run
       top-signoff-2)
   * - Lane ``core_clk`` skew, SS and FF
     - at most 100 ps
     - 28.0 ps and 21.6 ps over 2,597 registers (run lane-route)
   * - Lane clock pins, spread at SS and FF
     - within 20 ps
     - 3.8 ps and 16.3 ps (run top-build-1)
   * - Top registers against lane registers
     - within 50 ps
     - +14.9 ps at SS, -14.3 ps at FF (run top-build-1)
   * - BIST run, from the clock that accepts the start to the first clock
       whose writes the port takes
     - 2,560 operation clocks and a clear of 128, within 2,730 in all
     - 2,726 clocks, through ``CONTROL`` and through the TAP alike (RTL
       simulation of ``test=exhaust`` and ``test=tap`` at 100a95c, counted
       at the lanes' port)
   * - ``bench_write_rate``
     - 16 (at least)
     - 16.00 on RTL (run bench-1) and in the lane's sign-off
   * - ``bench_restore_rate``
     - 16 (at least)
     - 16.00 on RTL (run bench-1) and in the lane's sign-off
   * - Lane power, block power at ``test=sustained``
     -
     - 82.3 mW, 344.1 mW (runs lane-signoff-20 and top-signoff-14)
   * - Static drop, top and lane
     - at most 1.8% and 0.6%
     - top 1.691% (VDD) and 1.698% (VSS), lane 0.451% and 0.458% (runs
       top-signoff-14 and lane-signoff-20)

The run names are those of ``runs/index.rst``. Every figure comes from a
routed and extracted database, except the clock tree figures and the BIST
run's length. Paths through the SRAM macros rest on typical-only views, so
every slack is an estimate.
The block holds about 69,000 cells, four routed lanes of 13,475 and the
top's 15,014, against the first estimate of 93,000, with ``WORDS`` at 128,
the largest accepted value.

RTL freeze
----------

Release 1.1's RTL was frozen at aaaf340. Release 1.2's RTL adds the ring
overwrite status and the mended core-reset crossings, and is unchanged
since 1e59bcb, where the TAP's view of the core's readiness came to fall
with the readiness while ``tck`` is stopped. A later RTL change needs a reason from a report, a review or
a failing test, and CI runs the bench, coverage and mutants on every
change.

Release 1.2: ring overwrite status
----------------------------------

Release 1.2 adds one status bit to the top. A full ring overwrites its
oldest record at the next push, and release 1.1 gives no sign of it.
Software learns of the loss only when a reverse that reaches the lost
records stops short with ``HISTORY_EXHAUSTED``. Release 1.2 sets ``STATUS``
bit 8, ``RING_OVERWRITE``, at the cycle end that overwrites a record, with
its own interrupt enable, ``IRQ_ENABLE`` bit 8. ``ID`` reads 0x5C4B0101, with
revision field 0x01, and the TAP's ``IDCODE`` is 0x25C4B001, with version
field 2, so that software and the TAP can tell the releases apart. The
interface document gives the bit's exact behaviour and the outcome wherever
requests meet on it.

The change is in the RTL of the top, with the model, the generator and the
bench, and the top is laid out anew from it together with the mended
core-reset crossings (see Clock-domain crossings). The lanes are not
touched. Earlier builds of release 1.2 made the change as an ECO on release
1.1's routed top instead. That stage (``flow/shiso_ckpt_eco``), its patch
(``eco/ring_overwrite.patch``) and its configuration
(``signoff/shiso_ckpt_eco.toml``) stay in the tree outside the build, run at
389c1d2, and are described in ``runs/release_1_2.rst``.

RTL of the change
~~~~~~~~~~~~~~~~~

The lanes are not touched. The change in the top is small and lies beside
the ring occupancies and the status register.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Change
   * - ``ckpt_cycle_table.sv``
     - Each bank compares its unsaturated occupancy sum with 256
       (``bank_overwrite``). Output ``ring_overwrite`` is the OR of the 16
       compares, qualified exactly as the occupancy addition is:
       ``record_valid`` and neither ``occupancy_clear`` nor
       ``reverse_update``.
   * - ``ckpt_registers.sv``
     - ``status_sticky`` and ``irq_enable`` grow to bits 8:2. The write-1
       clear covers bits 2 to 8, and ``ring_overwrite`` sets bit 8 after the
       clear, so a set wins over a clear in the same clock as for bits 2 to
       7. ``STATUS`` and ``IRQ_ENABLE`` read the new bit, and the interrupt
       keeps its form over the wider fields.
   * - ``shiso_ckpt.sv``
     - Wires ``ring_overwrite`` from the cycle table to the registers.
   * - ``ckpt_ahb_slave.sv``, ``ckpt_tap.sv``
     - ``ID_VALUE`` 0x5C4B0101 and ``IDCODE_VALUE`` 0x25C4B001.

A cycle end adds at most 128 records to an occupancy of at most 256, so the
sum needs no more than the 10 bits that the adder already has.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The model sets ``RING_OVERWRITE`` at a cycle end when a record of that cycle
has displaced a record of an earlier cycle from a bank's ring, which is the
same condition as the RTL's sum above 256. It clears the bit with a core
reset and a write of 1. Every program therefore checks the bit wherever it
reads ``STATUS``, and ``test=workload``, ``test=reset_host`` and
``test=exhaust`` overwrite rings and see it set. The programs that read
``ID`` or ``IDCODE`` expect release 1.2's values.

The set and the write of 1 meet in one clock only at one distance between the
strobe and the register access, and the access crosses from ``hclk``. The
bench therefore starts each trial of ``test=ring_overwrite`` at a fixed
``hclk`` phase of the core clock (opcode ``OP_ALIGN``), after the last
access's handshake has settled. A trial first sweeps the strobe against a
``STATUS`` read and then, at the same phase and distance, against a write of
1 to bit 8. Where the read sees the bit set, the set came before the access
and the write must leave the bit clear. Everywhere else, and so in the trial
whose set falls in the clock of the write, the bit must stay set. In RTL
simulation the set met the access in one clock at one of the ten distances
swept. The trials against a clear, a BIST or a reverse start branch on
``DROPPED_STROBES`` and ``ARMED`` as ``test=arm`` does.

Four faults in ``signoff/shiso_ckpt.toml`` edit the RTL: a set stuck at 0, a
compare of 256 or more, a write of 1 to bit 8 that is lost, and an
interrupt that ignores enable bit 8. Each must fail the bench. Applied by
hand to the RTL of 7fa3e88, each failed ``test=ring_overwrite`` (19, 20, 20
and 7 errors).
