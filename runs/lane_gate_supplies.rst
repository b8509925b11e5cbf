Lane gate and unconnected supply pins
=====================================

Run lane-gate, ``ckpt_lane``, 062ca33.

The placed-design gate (``make lane-gate``, ``flow/common/gate.tcl``) fails on
an unconstrained endpoint, an illegal macro or an unconnected supply pin, and
its make rule fails on a constraint that matches nothing. Its first run on the
placed lane found 3,590 supply pins unconnected. They belonged to the buffers
that placement and repair had added (``buffer_ports``, ``repair_design``,
``repair_timing``) after the floorplan stage had connected the supplies, so
their VDD and VSS pins had no net.

``flow/common/place.tcl`` now runs ``global_connect`` after the last repair
and before it writes the database. The placement was run again and the gate
passed::

    gate: placed ckpt_lane is constrained, its macros are legal and every supply pin is connected

``make gate-selftest`` feeds the gate a constraint on a port that the lane
does not have (``tests/cases/gate/unmatched.sdc``). The gate refuses it::

    [WARNING STA-0366] port 'west_parity' not found.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First gate run
     - After ``global_connect``
   * - Unconnected supply pins
     - 3,590
     - 0
   * - Gate
     - fails
     - passes
   * - Cells, cell area
     - not kept
     - 12,070, 1,846 um2

The log of the failing run was replaced by the passing one, so the count of
3,590 comes from the commit message of 062ca33. The cell count and area of
the passing database were read by the physical check's self-test, which
loads that database before it swaps cells. The timing of this placement was
not read again.
