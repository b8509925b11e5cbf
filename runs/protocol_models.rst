Protocol models and the drained level
=====================================

Run models-1, 22612c9, and the RTL change that followed in aaaf340.

``make model`` ran both Murphi models with two threads, and both finished
within the five-minute limit without an error::

    Status:
            No error found.
    State Space Explored:
            21868824 states, 143881776 rules fired in 207s.
    bank time 207.73 s

    Status:
            No error found.
    State Space Explored:
            3790836 states, 33916092 rules fired in 133s.
    messages time 132.27 s

``make model-selftest`` applied each of the six wrong rules and the checker
reported every one::

    bank mutant 1: caught,  Assertion failed: ...bank-mutant1.m:290.5-39: old word
    bank mutant 2: caught,  Assertion failed: ...bank-mutant2.m:142.5-53: restored data
    bank mutant 3: caught,  Assertion failed: ...bank-mutant3.m:248.5-46: record decision
    messages mutant 1: caught,  Assertion failed: ...messages-mutant1.m:364.5-64: counts row from some lanes only
    messages mutant 2: caught,  Assertion failed: ...messages-mutant2.m:234.5-47: cycle load during pops
    messages mutant 3: caught,  Assertion failed: ...messages-mutant3.m:372.5-40: drained while idle

Mutant 3 of the message model is an operation that ends on a fixed wait
alone. ``rec_drained`` reaches the sequencer through two registers each way,
so a start accepted in the first clocks after such an end still sees the
previous operation's high level, and pops or clears with the port open. The
sequencer of 1b20d7c ended every operation this way (``REOPEN`` left after
three clocks). aaaf340 made ``REOPEN`` also wait until all four
``rec_drained`` inputs are low, and the interface lists the rule among the
sequencer's three. The bench passed after the change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before aaaf340
     - After aaaf340
   * - End of an operation in ``REOPEN``
     - after 3 clocks
     - after 3 clocks and every ``rec_drained`` low
   * - Bank model
     - 21,868,824 states, no error
     - unchanged (a protocol model, not the RTL)
   * - Message model
     - 3,790,836 states, no error
     - unchanged
   * - Testbench
     - 9 of 9 pass
     - 9 of 9 pass

The models check the protocol as written in the specification, not the RTL,
so the RTL change rests on the bench alone. ``doc/protocol_model.rst`` gives
the bench case derived from mutant 3 and lists what the models leave out.
Whether the nine bench programs contain that exact case was not checked for
this record. Neither model runs in CI.
