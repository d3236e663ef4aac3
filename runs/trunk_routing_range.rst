Clock trunk layers: the routing range at the trunk layers
=========================================================

The trunk rule's remaining wire at both levels is the detailed router's own
choice: short M2 to M5 runs between a trunk buffer's M1 pin and the trunk
layers at the top, and at the partition also M4 runs of up to 20 um under
guides on M5-M6. Earlier attempts changed what the router was given (the
trunks routed first and alone, the root rule removed, the guides moved onto
the trunk layers, CUGR guides; ``runs/port_closure.rst`` and
``runs/top_closure.rst``). This attempt takes the choice away from the router:
with its routing range set to the two trunk layers, the router's grid has no
wire edges below them, only via edges, so every connection from a pin would be
a via stack and every run would lie on the trunk layers.

Method
------

``scripts/trunk_range_trial.tcl`` on run clean-4's globally routed databases
(``5_1_grt.odb``, commit 5005396), eight threads: the trunk nets, counted as
``scripts/check_layout.py`` counts them, are routed alone (the other nets are
taken off their pins in the trial's copy), each trunk guide is copied onto both
trunk layers, and ``set_routing_layers -signal`` is set to those layers before
``detailed_route``.

.. code-block:: text

   pcs_port, range M5-M6:
   Trunk nets: 63; pins taken off other nets: 126166; port-net guides set aside: 1749; trunk guides added on M5 and M6: 5804
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_3_0__leaf_pcs_clk_regs in worker of routeBox ( 15960 0 ) ( 19950 3990 ).
   Failed to find a path between pin clkbuf_leaf_70_lane_clk\[1\]_regs/A and source aps:
   ( 154 316 5 ) (Idx) / ( 103740 9488 ) (coords)

   pcs_top, range M6-M7:
   Trunk nets: 63; pins taken off other nets: 85640; port-net guides set aside: 6178; trunk guides added on M6 and M7: 5342
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_4_1_0_pcs_clk in worker of routeBox ( 55860 87780 ) ( 59850 91770 ).

Result
------

.. list-table::
   :header-rows: 1

   * - level, routing range
     - workers that found no path (DRT-0255) in the first iteration
   * - ``pcs_port``, M5-M6
     - 67 (of the 66 paths it printed, 39 start at a cell pin's access points
       on M1 and 24 end at a named cell pin)
   * - ``pcs_port``, M4-M6
     - 66
   * - ``pcs_port``, M3-M6
     - 2
   * - ``pcs_top``, M6-M7
     - 46 (of 45 printed paths, 19 start on M1 and 19 end at a named cell pin)

The router stops on the first failing iteration, so no database came out of
the trial and no trunk figure was measured. The failures are at cell pins:
from an access point on a buffer's M1 pin the router found no legal stack of
vias to the first layer where it may run wire, and it fails already with one
layer (M2) of stacking only. The router's own cost and rule model for stacked
vias at ASAP7 pins was not read further; the deck (``asap7.lydrc``) has no rule
against stacked vias, so the limit is the router's, not the process's.

Conclusion: the detailed router needs short wire on the layers below the trunk
layers to reach an M1 pin, and the trunk rule's allowance (the via stack and
its minimum-area pad, ``doc/specification.rst``) is shorter than what it lays.
The next attempt drew the trunk pins' via stacks with the project's own code
and laid the trunks as fixed wiring before the router runs; it meets the rule
(``runs/trunk_stacks.rst``).
