pcs_top power grid and bump array
=================================

The whole sign-off run of ``top-eco-1`` failed the top's static drop on VSS
and two DRC rules of the top's grid:

.. code-block:: text

   fail drop/VSS: 5.9744 % (at most 2.5), 41.8 mV at u_port0 (74.52, 43.792)
   fail rule/M6.W.2: 760 of 'Max. vertical width of M6 : 640nm' at (249.78, 88.48) in pcs_top ...
   fail rule/V8.AUX.1: 14 of 'V8 must be inside M8 and M9' at (1.10, 29.94) in pcs_top ...

The analysis sees each partition as one node joined to the middle of each of
its M8 pins, so a partition's current runs along its 80 nm pins from the
nearest M9 straps to their middle (in the run's current file the current
along a pin of ``u_port0`` rises towards x = 74.52). The VSS pads sat 25 µm
off the VDD pads, had only two rows on the 132 µm die, and fed straps 5 to
15 µm from the partitions' centre lines, so VSS dropped 28 to 42 mV at the
partitions. The M6 markers are the pads that the M5 to M8 via stacks leave
under the 0.8 µm M8 straps. The V8 markers are cuts under a 40 nm M9 strap
that pdngen's channel repair added in the 1.08 µm strip between ``u_port0``
and the core edge.

The grid now has a VDD and a VSS M9 strap (1.6 µm) either side of each
partition's centre line, one of each net every 5.552 µm, 0.544 µm M8 straps,
every M9 strap inside the core, and a partition halo of 1.08 µm at the sides.
The bumps are one array of 16 µm pads, 30 by 25 µm apart, with the rails
alternating along rows and columns (the specification, Power grid and IR
drop). The derivation is there too.

How it was run
--------------

The full flow was not run again. The grid was rebuilt on copies of the
floorplan database (``2_3_floorplan_tapcell.odb``) and of the routed
``6_final.odb`` of ``top-eco-1``, with ``pdngen -ripup`` and then
``flow/pcs_top/pdn.tcl``. Both gave the same supply shapes, and
``check_power_grid`` passes on both nets of the routed copy, as on the
original. ``scripts/bump_sources.py`` wrote the 650 feed points of each rail
into a scratch copy of the top's sign-off configuration that names the copy,
and ``signoff run --only ir`` judged it, with the power of the same netlist
and workload (135.8 mW):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 538 s
     drop/VDD: 1.6987 % (at most 2.5), 11.9 mV at clkbuf_macro_15 (537.732, 108.27)
     drop/VSS: 1.3121 % (at most 2.5), 9.19 mV at clkbuf_macro_4 (210.6, 106.38)

For DRC, the supply wires and vias of both grids and the macros' supply pins
were written as a flat GDS from the floorplan databases, and the flow's
KLayout deck (``asap7.lydrc``, tiled, 4 threads) ran on M4 and above over the
whole die. The shapes below M4 are the same in both grids.

.. list-table:: Before and after (power and drop are estimates, typical-only SRAM views)
   :header-rows: 1

   * - Figure
     - ``top-eco-1``
     - This grid
   * - feed points VDD, VSS
     - 54, 34
     - 650, 650 (50 pads each)
   * - static drop VDD
     - 2.49% (17.4 mV, ``u_port0``)
     - 1.70% (11.9 mV, clock buffer)
   * - static drop VSS
     - 5.97% (41.8 mV, ``u_port0``)
     - 1.31% (9.2 mV, clock buffer)
   * - partitions VDD, VSS
     - 10.8 to 17.4 mV, 28.4 to 41.8 mV
     - 4.4 to 6.4 mV, 4.2 to 6.6 mV
   * - M6.W.2 (grid GDS, whole die)
     - 2461
     - 0
   * - V8.AUX.1 (grid GDS, whole die)
     - 112
     - 0
   * - M8.S.7, M8.S.8, M9.S.6, M9.S.8 (stock)
     - 62, 1654, 2, 230
     - 0, 1476, 0, 0
   * - V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2 (stock)
     - 42092, 23466, 23466
     - 42092, 16338, 16338

No other rule of the deck has a marker in either grid. The 1476 M8.S.8
markers left all lie in the partitions' pin bundles, whose 80 nm pins are
0.112 µm apart. All 112 V8.AUX.1 markers of the old grid were at x = 1.1 µm.

``runs/pcs_top_ir_before.png`` and ``runs/pcs_top_ir_after.png`` are the drop
maps of the two runs, drawn by ``scripts/ir_map.py`` from the runs'
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` on one scale (0 to 45 mV),
with the feed points as white dots. A partition is one node in the analysis,
so its outline is filled with that node's drop.

The worst pins are now BUFx24 clock buffers beside the packet buffers, where
an M1 rail between two M5 straps carries their current. Cells around them
drop about 2 mV.

Not done: the flow from floorplan to GDS with this grid, so routing around
the smaller M6 and M7 pads, the whole-GDS DRC and LVS of sign-off, and the
timing are unchecked. The top's sign-off configuration keeps the feed points
of ``top-eco-1`` until ``scripts/bump_sources.py`` runs on the rebuilt
``6_final.odb``.
