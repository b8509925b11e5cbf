Replay protocol models
======================

The replay protocol is checked by two Murphi models, run with Rumur by
``make model`` (``make model-bank`` and ``make model-messages`` run one each).
Both are synchronous: one rule is one ``core_clk`` edge, and the west inputs of
that clock are chosen freely. A register-port start (reverse with ``N`` steps,
clear, BIST) can arrive between any two clocks while the sequencer is idle.
Outputs go to ``build/model/``. Neither model is run in CI.

Bank pipeline model
-------------------

``model/murphi/bank.m`` holds one bank with its state bank, history flags,
the forward stages S1 to S3, the bypass (address compare in S1, old-word
select in S2), the value and meta ring as one ring of records, the open
record count, the lane's cycle number and the pop stages R0 and R1. Beside
it sits an ideal sequencer with the cycle table, table occupancy and ring
occupancy, which answers in the next clock.

The state bank reads before it writes when S1 reads and S2 writes one address
at one edge, as the project's macro model does. The strobe clears the flags
at the end of S1 after its own write has looked them up, and closes the count
and advances the cycle number in S3 after its own write is stamped. The
reverse arms the port, the next accepted strobe closes it from the clock
after, and the pops start once S1 to S3 and the row in flight are empty.

A reference memory is updated when a write is accepted, with a snapshot at
every accepted strobe. The model asserts:

* the old word of every write at S3 (east word and ring value) against the
  reference, and the record decision in S1 against a reference history;
* after a reverse of ``S`` steps, every state-bank word equal to the snapshot
  taken at the start of the oldest undone cycle, no flag set and an open count
  of zero, which also checks that an address's oldest value lands last;
* every popped record valid, within the ``S`` cycles, and no newer than the
  one before (the lane's own replay check, which must never fire here);
* one owner per resource and clock: no ring push and pop together, no state
  bank write from S2 and R1 together, no east load from S3 and R1 together,
  and no table row write during pops;
* a bound of 10 clocks from the port closing to the end of any operation
  (deadlock), and a read of any stale ring entry or table row (Rumur stops on
  a read of an undefined value).

Message model
-------------

``model/murphi/messages.m`` holds the sequencer and two lanes with one bank
each, joined by the north ports with two registers in each direction. The
lane sends ``rec_valid`` with the counts and its cycle number, ``rec_drained``
and ``rec_busy``. The sequencer drives ``seq_arm``, ``seq_close``,
``seq_clear``, ``seq_pop`` with the totals and ``S``, ``seq_cycle_load`` and
``bist_mode``. It writes the counts rows, reads one table row a clock to find
``S``, sends one total a bank, waits for busy to fall, loads the cycle number
and reopens the port. Clear and BIST close the port, wait for the drain,
empty the flags, counts and occupancies and reopen the port. A core reset can
arrive in any clock.

Every message is checked against the receiver's state, and an unexpected one
is an error:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Message
     - Error when
   * - ``seq_pop``, ``seq_clear``
     - the lane's port is open, its pipeline is not empty or it is busy
   * - ``bist_mode``
     - the port is not closed by ``seq_close`` and drained
   * - ``seq_cycle_load``
     - the lane is popping
   * - ``seq_arm`` and ``seq_close`` both low
     - the lane is popping or clearing
   * - ``seq_arm`` with ``seq_close`` or ``bist_mode``
     - always
   * - ``rec_valid``
     - not from every lane in the same clock, during row reads, pops or a
       clear, or with a cycle number other than the top's counter
   * - ``rec_busy``, ``rec_drained``
     - seen while the sequencer is idle

At the moment the totals are sent the model also asserts that each bank's
total equals the records of the ``S`` cycles in its ring and that no such
record has been overwritten. The lane checks each popped record as in the
bank model, and a bound of 14 clocks applies from the drain to the end of the
operation.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Size
     - ``bank.m``
     - ``messages.m``
   * - Lanes, banks
     - 1 bank
     - 2 lanes of 1 bank
   * - Addresses, data
     - 2 addresses, 1 bit
     - none (records only)
   * - Records a bank a cycle
     - up to 2 (one an address)
     - up to 2
   * - Ring, table
     - 2 records, 2 rows, ``N`` of 1 to 3
     - 2 records, 2 rows, ``N`` of 1 to 3
   * - Sequence numbers
     - modulo 3
     - offsets from the top's counter
   * - Forward stages modelled
     - S1, S2, S3
     - one stage
   * - States
     - 21,868,824
     - 3,790,836
   * - Run time, 2 threads
     - 208 s
     - 135 s
   * - Result
     - no error found
     - no error found

Two rings of two records are the smallest at which a release is cut short by
ring occupancy, and two rows with ``N`` up to 3 the smallest at which a
reverse crosses a step boundary and also runs out of history.

``make model-selftest`` applies each mutation below to a copy under
``build/model/selftest/`` and passes only if the checker reports an error for
every one:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Wrong rule
     - Failure reported
   * - bank 1
     - no bypass
     - old word (4,803 states)
   * - bank 2
     - port closes one clock after the closing strobe
     - restored data (43,262 states)
   * - bank 3
     - flag set wins over the strobe's clear
     - record decision (250 states)
   * - messages 1
     - lane 1 sees ``seq_arm`` one clock late
     - counts row from some lanes only (625,383 states)
   * - messages 2
     - sequencer reads ``rec_busy`` at once after ``seq_pop``
     - cycle load during pops (1,619,875 states)
   * - messages 3
     - operation ends before ``rec_drained`` falls
     - drained while idle (1,569,502 states)

What the models leave out
-------------------------

* The bank model does not keep S0 and S4 as registers. Both are plain port
  registers, so S0 is reduced to the accept or drop decision at the west input
  and the east word is checked when S3 loads it.
* Every write inverts its word, so one data bit shows any wrong old word.
  Writes that leave a word unchanged are not generated.
* The bank model keeps sequence numbers relative to the top's counter, so it
  has no absolute cycle number. This is exact because the replay check uses
  only differences modulo 2^24. The message model goes further and uses exact
  offsets, and so it does not check the modular distance at all.
* The message model has one forward stage between the port and the push.
  With two stages it did not finish within four minutes. The exact stage
  timing is covered by the bank model.
* The rows are read in one clock in the bank model. The row reads one a clock
  and the table port are covered by the message model.
* No ring is corrupted, so ``REPLAY_ERROR`` and its recovery path are never
  reached. Both models assert that the replay check never fires.
* BIST is modelled as a closed port of fixed length with the flags, counts
  and occupancies emptied. The March sequence, the TAP and the register port
  handshakes (``hclk``, ``tck``) are not modelled, nor are the resets of
  ``hclk`` and ``tck``. A core reset is modelled as one clock in which every
  core flop returns to its reset value.
* Drop counters, status bits and the interrupt are not modelled.

Decisions and findings
----------------------

The models follow the settled rules and found no fault in them. The decisions
below were needed to write them, and the three message findings are rules that
the top's sequencer must follow.

* The sequencer must ignore ``rec_busy`` for the round trip after it drives
  ``seq_pop`` or ``seq_clear``. With two registers each way it acts on
  ``rec_busy`` from the fourth clock after the one in which it decided to send
  the pulse. Without this wait it sees a stale low level, loads the cycle
  number and reopens the port while the lanes are still popping (mutant
  messages 2).
* ``BUSY`` must stay set until ``rec_drained`` has fallen in every lane.
  ``rec_drained`` is a level seen four clocks late, so a start accepted earlier
  sees the previous operation's level and pops or clears with the port open
  (mutant messages 3).
* ``seq_arm`` must reach every lane in the same clock as the strobe that it
  races. A lane that sees it one clock later closes after a different strobe,
  and the lanes' counts rows stop arriving together (mutant messages 1).
* A lane can be several strobes ahead of the top's cycle counter, one for
  each register between S3 and the row write when strobes come in consecutive
  clocks. The lane's cycle number and each record's stamp therefore match the
  counter as it will be once those rows are written, not as it is.
* The cycle that the closing strobe ends is the newest undone cycle. A
  reverse of one step asked for while the stream is idle therefore undoes the
  empty cycle that the required strobe ends.
* After a clear the open cycle starts from the zeroed state, because the
  clear empties the flags and the open count. A reverse can never cross a
  clear, since the table occupancy is zero after it.
* A pop with a total of zero still raises ``rec_busy`` for one clock in the
  model. The sequencer does not depend on this because it waits for the
  round trip first.

Testbench cases
---------------

Each mutant's counterexample is a case for the testbench (clock by clock,
one bank, the address and strobe of each clock):

* bank 1: writes to address 0 in two consecutive clocks. The second east word
  must carry the first write's data.
* bank 2: writes to 0, none, 1, then 0 with a strobe. A reverse of one step is
  started, a lone strobe follows in the next sampled clock, then writes to 0 in
  each of the following clocks. The writes after the strobe must be dropped
  and the state bank must read back as before the lone strobe's cycle.
* bank 3: a write to 0 with a strobe, then writes to 0 in the next two clocks.
  The first of them must make a record in the new cycle.
* messages 1: a write in lane 1, then a write in lanes 0 and 1, a reverse of
  one step, then strobes in the second and third clocks after the start. Every lane must close after
  the same strobe, and no lane may accept a write or strobe after it.
* messages 2: any reverse that pops records in one lane only. No west write
  may be accepted before the last restored word has left east.
* messages 3: a write with a strobe, a BIST run, then a clear or reverse
  started in the first ``hclk`` cycle in which ``BUSY`` reads 0. It must not
  start its pops or clear before the port has reopened and closed again.

Running the models
------------------

``make model`` needs ``rumur`` (Debian package ``rumur``) and a C compiler.
The generated verifier is compiled with ``-O2 -mcx16`` and runs with two
threads. A verifier that runs past five minutes, exits with an error or prints
no verdict fails the target.
