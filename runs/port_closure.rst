Partition closure at the outline
================================

Run port-route-4 rebuilt ``pcs_port`` from synthesis at the locked outline,
with the hold repair split by mode, the clock tree's root rule removed and the
core sized for the routed area. Each class of fix is below with the tool's
lines, the cause, the fix and the figures before (run port-route-3, the first
full pass) and after.

Hold repair by class
--------------------

``scripts/hold_classes.py`` sorts the hold buffers of a routed database by
where each chain starts and which pin it ends on. In port-route-3 more than
half of them sat on shift paths between neighbouring flops of one chain:

.. code-block:: text

    buffers  area um2  from -> to
       1197     87.26  flip-flop -> scan input (SI)
        327     23.84  flip-flop -> logic + scan input (SI)
        253     18.44  port tp_tx_data -> logic
        192     14.00  port tp_tx_data -> flip-flop D
        ...
       2743    199.96  total

Removing the hold buffers from the routed partition and timing it at FF
showed the cause. Only about 80 scan inputs missed hold at all, while 2,781
had between 10 and 20 ps: the flow's 15 ps hold margin, which is there for
the flat timing across the partition's edge, was applied to every shift path
because ``scan_en`` is left free in the flow. A shift path between two
registers of one chain never leaves the partition. ``repair_modes.tcl`` now
repairs with hold from registers to scan inputs set aside at the flow's
margins, then repairs hold everywhere at ``SHIFT_HOLD_SLACK_MARGIN`` (5 ps in
the partition). The scan input ports keep the full margin, since they cross
the edge.

The second class, the port input registers, came from the clock tree. At FF
the ungated register branch (1,350 registers, the input registers among them)
arrived 40 ps after the lanes' gated branches in the routed partition, though
the tree builder had balanced them to 2 ps at its own estimate. Its root nets
took the tree builder's double-width, double-spacing rule, which does not fit
between the reserved M6 tracks, so the router took those trunks onto M4 (43 um
on ``clknet_0_lane_clk[0]_regs`` alone), and the longer, more resistive wire
made the branch late (395 ps at SS against 358 and 370 ps for the lanes). With
the rule removed (``-apply_ndr none``) the ungated branch lands at 348 ps at SS,
level with lane 0 and 14 ps after lane 1, and 12 to 22 ps after the lanes at
FF. The port inputs still take about 770 buffers, because their budgets count from the mean
arrival with a minimum input delay of 0 and 5% of on-chip variation on each
side of an uncommon path of about 300 ps.

.. list-table:: Hold buffers of the routed partition
   :header-rows: 1

   * - Class
     - port-route-3
     - port-route-4
   * - flip-flop to scan input
     - 1,524 (111.1 um2)
     - 144 (10.5 um2)
   * - scan input ports
     - 46 (3.4 um2)
     - 32 (2.3 um2)
   * - transport, PHY and register bus inputs
     - 962 (70.1 um2)
     - 774 (56.4 um2)
   * - other logic
     - 211 (15.4 um2)
     - 68 (5.0 um2)
   * - total
     - 2,743 (200.0 um2)
     - 1,018 (74.2 um2)

Outline and utilization
-----------------------

The locked outline asks for 10,500 to 11,500 um2 of die at 52% routed
utilization. The first pass sized the core from the scan netlist and routed
at 54.75%. ``size_core.tcl`` now scales the scan netlist's cells by the growth
that routing added (``PORT_ROUTED_GROWTH`` = 1.040 in the Makefile, from
port-route-3 less the shift-path buffers above):

.. code-block:: text

   # cells 4999.5 um2 (scan netlist times 1.040), macros 468.2 um2, utilization 0.5167
   export DIE_AREA = 0 0 147.312 75.060
   export CORE_AREA = 1.08 1.08 146.232 73.980

   utilization  51.54%  cells 4952.0, taps 34.0, macros 468.2 um2 over core 145.152 x 72.900 um
   cell_padding      0  9218 cells with five or more signal pins need 0.054 um to every neighbour but fill

The layout check now holds the partition to 51.5% to 52.5%. The die is
147.312 x 75.060 um (11,057 um2).

Clock trunk layers
------------------

The trunk rule still fails. Three causes were tried in turn:

1. Routing the trunk nets alone first, every other net held out, with their
   guides on M5 and M6: on port-route-3's global route they still took 244 um
   off those layers, so competition with the signal nets is not the cause.
   (A first version that held the other nets as special nets crashed the
   router while it wrote access points, signal 11 in
   ``odb::dbITerm::setAccessPoint``.)
2. Removing the root nets' double-width rule, which the reserved M6 tracks
   cannot take: 258 um to 124 um at the old allowance. This stays in the flow.
3. Moving every trunk guide off M5 and M6 onto them after global routing
   (the global router gave some trunk nets M4 guides although they carry the
   clock layer range) and routing the trunks alone: 103 um. Most of the rest
   is the detailed router's pin access, so this was not kept.

The check's allowance at a buffer pin was 0.5 um. It is now the via stack
itself, a segment within the pin grown by the layer's minimum-area pad
(0.037 um on M2 and M3, 0.083 um on M4), as the specification states it. At
that allowance the partition reads 361 um (port-route-3) and 214 um on 60 of
63 nets (port-route-4), the top 968 um before its rebuild.

What was not run
----------------

The whole sign-off run on port-route-4 before its hold ECO failed only hold at
FF, by 0.007 ps on ``scan_in[5]`` (the scan input ports had the 5 ps shift
margin then; they now keep the full margin), and the record check against the
first pass's figures. The ECO now repairs hold under 5 ps on the routed
partition (20 endpoints in a trial on port-route-4). The figures of the final
partition come from the clean ``make signoff`` run (``runs/signoff_run.rst``).
