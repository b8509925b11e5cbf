TAP readiness with tck stopped across a core reset
===================================================

IEEE 1149.1 lets ``tck`` stop at 0 in a stable state (Run-Test/Idle,
Shift-DR, Pause-DR and the IR states) for any time. The interface bounds the
TAP's refusal of a ``BIST_CTRL`` request after a core reset by the second
rising edge of ``tck`` after the 105th ``core_clk`` edge that follows the
rise of ``core_rst_n``. With ``tck`` stopped across the reset, a request
updated long after that bound was refused with done and fail set, and a
part with good macros reported a BIST failure. The fault lay in the top
(``ckpt_tap``, with ``ckpt_registers`` waiting on the TAP's echo), not in
the lanes.

Cause
-----

After a core reset the core raises ``tap_ready`` only once it has seen the
TAP's echo of its readiness low. The TAP's view of the readiness (a two-flop
synchronizer) and the echo (one more flop) moved only on ``tck`` edges.
While ``tck`` was stopped, the TAP kept the view that it had before the
reset, the echo stayed high, and the core stayed not ready. When ``tck`` ran
again, the TAP needed about five edges to see the readiness fall, echo it
and see it rise again, and an update at the third or fourth edge met the
Update-DR branch's refusal on the low view.

Change (1e59bcb)
----------------

- Outside test mode ``tap_ready`` clears both flops of the TAP's view
  asynchronously, together with ``trst_n``; the view rises through them as
  through a reset synchronizer. The echo is that view, so it falls with the
  readiness while ``tck`` is stopped, and the core becomes ready at the
  clock that the bound already assumes.
- The view now falls at once, two edges before the acknowledge synchronizer
  can show an acknowledge raised just before the reset acted. A pending
  request therefore ends failed only once the view has been low at two
  rising edges in a row (two more flops), which keeps the documented
  outcome: the run's result when the run ended before the reset acted,
  done and fail otherwise. A view cleared while ``tck`` was stopped is low
  at the first two edges after it runs again, so a request pending across
  the stop still ends.
- In test mode the readiness is sampled as data and only ``trst_n`` clears
  the flops, as before.
- ``signoff/shiso_ckpt.toml`` gives ``tap_ready`` the ``reset`` scheme, and
  the ``synchroniser`` scheme in ``shift`` and ``capture``.

Bench
-----

``OP_TAP_STOP`` holds ``tck`` at 0 after a falling edge in Pause-DR or
Shift-DR of a ``BIST_CTRL`` scan that shifts in the 1, or in Run-Test/Idle,
drives ``core_rst_n`` low for a given number of ``core_clk`` edges while it
is stopped, and lets ``tck`` run again a given number of clocks after the
rise; a scan then updates at the third rising edge. ``test=tap`` gained:

- four cases (Pause-DR with 3 reset edges and 150 clocks, Pause-DR with 13
  and 600, Shift-DR with 3 and 600, Shift-DR with 13 and 150), each of which
  must read ``BIST_STATUS`` done with fail 0 and ``STATUS`` with
  ``BIST_DONE`` and without ``BIST_FAIL`` and ``BUSY``;
- one case with ``tck`` stopped in Run-Test/Idle while a core reset of 3
  edges abandons the TAP's run, which must read done with fail set once
  ``tck`` runs again;
- sweep ``tap_result_reset`` (9262e25, one function with ``bist_reset``
  since cbd5499): 36 passing runs with a core reset from 5 ns to 40 ns after
  the clock edge at which the port reopens, each of which must read done
  with fail 0. At the bench's clock periods a reset that falls up to 4 ns
  after the reopening acts before the run's acknowledge rises (the TAP then
  rightly reports done with fail), so the sweep starts at 5 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Result
   * - bench-tapstop-1
     - cbd5499's bench (``test=tap``) on a98832a's RTL: the four stopped
       cases fail, each with ``BIST_STATUS`` done 1 fail 1 and ``STATUS``
       without ``BIST_DONE`` (16 errors); the Run-Test/Idle case and
       ``tap_result_reset`` (0 of 37 failed) pass.
   * - bench-tapstop-2
     - The same bench on 1e59bcb's RTL: ``make sim`` passes all twelve runs;
       ``tap_result_reset`` 0 of 37, ``bist_reset`` 0 of 37,
       ``write_reset`` 0 of 372, ``read_reset`` 0 of 1,452, ``busy_poll``
       0 of 96 failed.
   * - tapstop-probe-1
     - Two changes to 1e59bcb's TAP, run by hand with the same bench and
       ``+error_limit=100000``: ending a pending request on the first low
       view fails ``tap_result_reset`` in 5 of 37 cases, and on the
       synchronized view as before the change in 26 of 37. Before that
       sweep existed, both passed ``test=tap``, ``test=bist_fault`` and
       ``test=reset_core``: ``bist_reset`` runs on failing macros, where
       both outcomes read fail. A third change, the view without the
       asynchronous clear, fails the four stopped cases.
   * - early-function-1
     - ``signoff run --only design,bench,coverage,mutants`` on 1e59bcb's
       RTL and bench: all four passed; the two surviving mutants are those
       of earlier runs (a macro clock enable stuck at 1 in ``bist_mode``,
       and ``replay_error`` stuck at 0 in ``pop_read``).

Not covered: the AHB-Lite side keeps its readiness view and echo on
``hclk`` edges, and its bound assumes that the fabric clock runs through a
core reset; no case stops ``hclk``. No case stops ``tck`` in an IR state or
lets it run for one edge between two stops. The cases were run on RTL; the
sign-off's gate simulation runs the same programs on the netlists.
