Top clock tree and routing (top-cts, top-global-route, top-route-1)
===================================================================

The top level was taken from placement (top-place-6) through its clock tree,
global route and a first detailed route with the stages that 6ae6802
commits. The runs read lane views written from the routed lane of
lane-route. The top is not routed yet, so it has no GDS, no ``signoff`` run
and no flat timing run. Every top figure here comes from the clock tree and
global route stages, with placement or global-route parasitics.

Clock tree
----------

The lanes' clock pins and the two cycle-table macros are taken off the
``core_clk`` net before the tree is built. A root buffer at the port feeds a
spine that runs down the column of the lane clock pins, with one buffer in
the channel above each lane pin. Each lane pin is driven only by its own tap
buffer, behind whole delay buffers that make up for the spine buffers that
the lower lanes pass through, and a trim cell whose size gives the least
spread over SS and FF. The same root feeds the top's register tree through a
delay chain, so that the top's registers arrive with the lanes' mean register
arrival, which the lane views now record for each corner.

.. code-block:: text

   SS: lane pins 338.8 340.5 341.5 337.7 ps, spread 3.8 ps; top registers 538.8 ps, lane registers 524.3 ps, difference 14.5 ps
   FF: lane pins 163.0 167.8 172.9 179.4 ps, spread 16.3 ps; top registers 273.7 ps, lane registers 288.4 ps, difference -14.6 ps
   cts: setup at SS, WNS 1.8 ps, TNS 0.0 ps; hold at FF, WNS 10.2 ps, TNS 0.0 ps

The specification asks for lane pins within 20 ps of one another and for the
top's registers within the 50 ps that the lane budgets carry, and both hold
at SS and FF. The spread is larger at FF because the spine's long wires slow
less than its cells from FF to SS. After the tree the top has 13,969 cells,
202 of them hold buffers with 14.7 um2, 0.8% of its 1,823.5 um2 of cell area.

Global route
------------

Signals at the top stop at M7, because M8 and M9 carry the supply mesh. With
M7 as its top layer, the global router blocked M7 over the lanes, since it
removes a layer over a macro where the layers on both sides of it cannot be
used there. That is where the nets of lanes 1 to 3 cross the lanes
above them to reach their north pins. The figures of that run were not
kept. The global router now gets M2 to M8 with M8 at an adjustment of 1.0,
which leaves M8 no capacity, and the detailed router stops at M7. The lanes'
north pins lie in a 40 um band, and the router is run with
``-allow_congestion`` because it can leave an overflow of one track there
that the detailed router clears. The run ended with none:

.. code-block:: text

   M7         Vertical      1035032        834333          19.39%
   M8         Horizontal    1090054             0          100.00%
   Total          2939369        325980           11.09%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 215932 um
   route: before repair, setup WNS -69.6 ps at SS, hold WNS -3.0 ps at FF
   global_route: setup at SS, WNS -14.1 ps, TNS -20.6 ps; hold at FF, WNS 10.0 ps, TNS 0.0 ps

Repair on global-route parasitics inserted 1,203 buffers for long wires and
slew and 9 hold buffers, which brings the top to 15,147 cells and
1,979.2 um2. It could not close three setup paths, all from north scan inputs
outside ``shift`` into the scan inputs of the southern lanes
(``scan_in[31]`` into ``u_lane3`` at -14.08 ps, ``scan_in[23]`` into
``u_lane2`` at -5.41 ps and ``scan_in[30]`` into ``u_lane3`` at -1.11 ps).
These paths cross most of the block's height against the 375 ps that the
scan inputs are held to outside ``shift``. They are open.

First detailed route
--------------------

Detailed route started from 3,633 markers and reached one after 64
iterations, where it stayed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3633.
   violation type: Short
           srcs: inst:u_lane0 net:net7542
           bbox = (6.0480, 291.5840) - (6.1230, 291.6160) on Layer M6
   route: 1 DRC markers after detailed route

A top wire on M6 ended at the west side edge of lane 0 (x = 6.05 um) and
shorted the lane's M6 obstruction, and the router put it back on every
iteration. The global-route stage now places an M6 blockage 0.3 um wide along
both side edges of every lane, so that no top wire ends against them, and
the route stage routes the nets of any remaining markers again, twice at
most. A run with these changes was in progress when this record was written
and has no result here.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-6
     - top-cts
     - top-global-route
     - top-route-1
   * - Cells
     - 12,809
     - 13,969
     - 15,147
     - 15,147
   * - Setup WNS at SS
     - +0.9 ps (ideal clocks)
     - +1.8 ps
     - -14.1 ps (TNS -20.6 ps)
     - not timed
   * - Hold WNS at FF
     - not timed
     - +10.2 ps
     - +10.0 ps
     - not timed
   * - Global route overflow
     - not routed
     - not routed
     - 0
     - 0
   * - Detailed route markers
     - not routed
     - not routed
     - not routed
     - 3,633 first, 1 after 64 iterations

Second route (top-route-2)
--------------------------

With the M6 blockages along the lanes' side edges (6ae6802), ``make
top-route`` rebuilt the tree and global route (setup +2.8 ps at SS and hold
+10.0 ps at FF after repair, overflow 0) and detailed routing ended clean
after 1,475 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   route: 0 DRC markers after detailed route

``flow/shiso_ckpt/finish.tcl`` then filled and extracted the routed top
(top-final), run by hand on that ``route.odb`` because the next ``make``
had begun to rebuild every stage after a9dd68a changed the constraints that
the stages hash:

.. code-block:: text

   final: setup at SS, WNS 1.2 ps, TNS 0.0 ps; hold at FF, WNS -10.2 ps, TNS -10.2 ps

The one hold miss runs from ``scan_in[34]`` (minimum input delay 0 from the
mean clock arrival) to the SI pin of ``u_registers.strobe_dropped``, whose
clock arrives 37 ps after the port's reference; it needs a hold buffer. The
electrical report lists 22 pins over the 320 ps slew limit by up to 34 ps.
Both are for an ECO stage on the routed database, which does not exist yet.

Not yet run at the top: the ``signoff`` run, the flat timing script, and
scan shift and BIST on its final netlist. The lane's +4.7 ps of hold is what
the flat timing run must confirm across the boundary.
