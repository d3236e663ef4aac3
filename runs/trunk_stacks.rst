Clock trunk layers: stacks drawn at the pins, trunks laid as fixed wiring
========================================================================

What the tool reported
----------------------

``make check-layout`` on run clean-4 (commit 5005396):

.. code-block:: text

   pcs_port  clock_trunk_layers  199.40um  0um  FAIL  63 trunk nets of pcs_clk on M5-M6 ... 60 nets off those layers
   pcs_top   clock_trunk_layers  180.30um  0um  FAIL  63 trunk nets of pcs_clk, fab_clk on M6-M7 ... 62 nets off those layers

Cause
-----

The wire off the trunk layers is the detailed router's own: at each trunk
buffer's M1 pin it lays short M2 to M5 runs before it climbs to the trunk
layers, and at the partition also M4 runs under M5-M6 guides. Four earlier
attempts changed what the router was given; the fifth
(``runs/trunk_routing_range.rst``) set its routing range to the trunk layers
and found that the router then reaches no M1 pin. Two more causes showed in
this work's trials: a trunk pin under a power strap (M5) or under the grid's
via stack from the M2 rails to M5 has no straight stack at all (port 62 and
top 25 cells on clean-4's placements), and the router treats a pin as reached
only through one of its access points.

Fix
---

``flow/scripts/trunk_lib.tcl`` draws a trunk pin's stack: at the pin's
preferred access point (or, where that does not fit, at a point where the via
pad lies inside the pin) the vias from M1 up to M4, on M2, M3 and M4 a segment
that brings each landing to the layer's minimum area, on M4 (and at the top on
M5) a step onto a track of the layer above, and the last via onto the lowest
trunk layer. Each stack keeps the layer's spacing from the other stacks and
the technology's wide-shape spacing (0.072 um) from the power grid, and every
segment lies within the rule's allowance (the pin grown by the layer's
minimum-area length).

- After the clock tree (``trunk_place.tcl``, sourced by ``post_cts.tcl``) a
  cell with a trunk pin that takes no stack is moved along its row by whole
  sites to the nearest place where every one of its trunk pins takes one and
  which keeps a site from the trunk cells, taps and macros; the trunk cells
  are held while detailed placement makes room, and stay held (FIRM).
- Before detailed routing (``trunk_route.tcl``, the route step's
  ``PRE_DETAIL_ROUTE_TCL``), two sessions of their own on a copy of the
  database: the router's pin access (``trunk_access.tcl``), then
  ``trunk_pass.tcl``, which places the stacks, makes each stack's top pad a
  pin of its net, takes the other nets off their pins, and routes the trunk
  nets alone with the routing range at the two trunk layers. The result is
  laid into the flow's database as FIXED wiring, which the detailed router
  routes around. The ECO's full reroute and its router-violation moves leave
  fixed nets and held cells alone.

Development runs
----------------

Runs ``trunk-dev-port`` and ``trunk-dev-top``: clean-4's placed databases
(commit 5005396), the clock tree, route, finish and ECO steps of commit
42cf5a6, seven threads each.

.. code-block:: text

   pcs_port  Round 0: trunk cells under the power grid: 74; moved: 74; left: 0
   pcs_port  Trunk pin stacks: 405 (369 at the pin's preferred access point); port stacks: 0; pins without a clear stack: 0
   pcs_port  Trunk pass router violations: 0
   pcs_top   Round 0: trunk cells under the power grid: 34; moved: 34; left: 0
   pcs_top   Trunk pin stacks: 355; port stacks: 2; pins without a clear stack: 0
   pcs_top   Trunk pass router violations: 0
   both      Trunk nets laid as fixed wiring: 63 of 63
   both      [INFO DRT-0199]   Number of violations = 0.

The moves were 0.136 um on average and at most 0.378 um at the partition,
0.149 um and 0.270 um at the top, all within the cell's row.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-4
     - development run
   * - trunk wire off M6-M7, ``pcs_top`` (``make check-layout-top``)
     - 180.3 um on 62 of 63 nets
     - 0.00 um on 63 nets, 1420 via-stack segments at pins allowed
   * - every other layout rule, ``pcs_top``
     - pass
     - pass (padding 0, M6 reservation 0, SLVT 28.77%)
   * - detailed route, ``pcs_port`` / ``pcs_top``
     - 9 min 21 s / 7 min 19 s, 0 violations
     - 13 min 33 s / 10 min 58 s, 0 violations (trunk sessions included)
   * - hold buffers in the top's ECO
     - 736
     - 574, incremental route clean
   * - ``signoff run --only routing,antenna,drc,lvs,slack,clocks,electrical``, ``pcs_top``
     - (whole run PASS)
     - 6 passed, antenna N/A; setup +105.3 ps SS, hold +1.5 ps FF, clock slew 30.4 ps

The partition's ECO in the development run stopped in its incremental route
on DRT-1231 at a data pin (``g_lane[0].u_rx_lane/u_ring/wr_addr[5]$_DFF_P_/D``)
and routed every net but the fixed trunks again, as the ECO does.

Run clean-6
-----------

``make signoff`` from a clean checkout of commit abe84e8 (the stacks' landing
segments included; ``runs/signoff_run.rst``):

.. code-block:: text

   pcs_port  Round 0: trunk cells under the power grid: 74; moved: 74; left: 0
   pcs_port  Trunk pin stacks: 405 (369 at the pin's preferred access point); port stacks: 0; pins without a clear stack: 0
   pcs_top   Round 0: trunk cells under the power grid: 29; moved: 29; left: 0
   pcs_top   Trunk pin stacks: 355 (343 at the pin's preferred access point); port stacks: 2; pins without a clear stack: 0
   pcs_port  clock_trunk_layers  0.00um  0um  PASS  63 trunk nets of pcs_clk on M5-M6, 1215 via stack segments at pins allowed
   pcs_top   clock_trunk_layers  0.00um  0um  PASS  63 trunk nets of pcs_clk, fab_clk on M6-M7, 1420 via stack segments at pins allowed

.. list-table::
   :header-rows: 1

   * - figure
     - clean-4
     - clean-6
   * - trunk wire off the trunk layers, ``pcs_port`` / ``pcs_top``
     - 199.4 / 180.3 um
     - 0.00 / 0.00 um
   * - trunk cells moved after the clock tree, ``pcs_port`` / ``pcs_top``
     - none
     - 74 (mean 0.136 um, at most 0.378 um) / 29 (mean 0.160 um, at most 0.270 um)
   * - detailed route, ``pcs_port`` / ``pcs_top``
     - 9 min 21 s / 7 min 19 s
     - 10 min 9 s / 8 min 10 s (the trunk sessions included), 0 violations
   * - setup SS, ``pcs_port`` / ``pcs_top``
     - +82.9 / +96.1 ps
     - +68.3 / +121.1 ps
   * - hold FF, ``pcs_port`` / ``pcs_top``
     - +5.2 / +0.9 ps
     - +2.0 / +1.9 ps
   * - clock slew at registers (TT), ``pcs_port`` / ``pcs_top``
     - 22.9 / 31.6 ps
     - 23.7 / 38.6 ps
   * - IR drop VDD / VSS, ``pcs_top``
     - 1.30% / 1.31%
     - 1.11% / 1.64%
   * - hold buffers in the ECO, ``pcs_port`` / ``pcs_top``
     - 14 / 736
     - 59 / 818

The partition's ECO stopped in its incremental route on DRT-1231 at a data
pin, as in the development run, and routed every net but the fixed trunks
again: 0 violations, hold +2.0 ps after its first round.
