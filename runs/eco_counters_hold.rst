Functional ECO of revision 0x7B04 (counter hold)
================================================

Revision ``0x7B04`` of ``pcs_port`` adds ``CONTROL.counters_hold`` (bit 3)
and reads ``0x7B04`` from ``ID``. It is made as an ECO on release 1.2's
routed partition, which ``make signoff`` rebuilds in the same run, and it
leaves the top's own netlist and database as they are. The RTL, bench and
model changes are the patches in ``eco/``, which ``make eco-src`` applies to
a copy under ``build/eco/src``. This record gives the change as the ECO made
it in run clean-12 (commit b0d918a).

Changed registers and their cones
---------------------------------

The RTL patch (``eco/rtl.patch``) gates the events where they are captured:
each of the 13 event capture registers of ``port_regs`` takes 0 while the
hold is on. The counters themselves (``event_counter``) are untouched. Beside
those, only the new ``counters_hold`` register and the read path of
``rsp_rdata[3:0]`` (``ID`` and ``CONTROL`` bit 3) change. ``u_port_regs``
holds 172 registers and 1,517 cells in release 1.2.

The patched partition is synthesised as the flow's variant ``eco``.
``eco/cone_patch.py`` compares the new ``port_regs`` with release 1.2's and
lists, for each changed register, its next-state cone in the new netlist back
to registers, module ports and submodule outputs. Yosys restructures the
whole module when one line changes (466 against 469 cells, with most gate
names new), so no cone of the old netlist is reused and the changed
registers are named by pattern (``ECO_REGISTERS`` in ``eco/eco.mk``).

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Register
     - Change
     - Next state in revision 0x7B04
   * - ``cw_corrected_event[1:0]``, ``cw_uncorrectable_event[1:0]``,
       ``symbols_corrected_event[2:0]``, ``marker_mismatch_event[1:0]``,
       ``lock_loss_event[1:0]``, ``error_block_event``,
       ``train_restart_event`` (13)
     - D cone
     - 0 in reset or while held, else the event input
   * - ``rsp_rdata[3:0]`` (4)
     - D cone
     - read data of the request, with ``ID`` = ``0x7B04`` and ``CONTROL``
       bit 3 = ``counters_hold``
   * - ``counters_hold`` (new)
     - added
     - 0 in reset, ``req_wdata[3]`` on a write of ``CONTROL``, else held

The patch synthesises to 133 cells in the 18 cones, 31 of them synthesis
buffers, and the new register: 134 cells against the ``cells_added`` goal
of 154, which allows 20 hold buffers for the new paths. Release 1.2's cones
of the 17 changed registers leave 64 gates with nothing to drive, and those
are removed. No cell outside the patch is resized or moved.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Cells
     - Count
     - Types
   * - added
     - 134
     - BUFx2 20, AND3x1 18, INVx1 15, AND2x2 14, BUFx3 10, AO21x1 7,
       NAND2x1 6, OA211x2 5, NOR2x1 5, AO32x1 5, OA21x2 4, NOR3x1 4,
       AO22x1 3, OR5x1 2, OAI22x1 2, OA31x2 2, AO221x1 2, SDFHx1 1, OR4x1 1,
       OR2x2 1, OAI21x1 1, INVx2 1, BUFx6f 1, AOI21x1 1, AO33x2 1,
       AO222x2 1, AND3x2 1
   * - removed
     - 64
     - AND2x2 21, AO21x1 14, OA21x2 6, AND3x1 6, AO32x1 4, AO22x1 4,
       AOI21x1 2, AO221x1 2, OA22x2 1, NOR2x1 1, INVx1 1, AO222x2 1, AND4x1 1
   * - resized, moved
     - 0, 0
     -

The first attempt (``dev-eco-1``) left the synthesis buffers out of the
cones, as the flow's floorplan stage does, and relied on the wiring to stay
within the slew limit. The inverted reset of the new cones then drove 15
loads from one ``INVx1``, the reset net took further loads, and 41 pins
passed the 320 ps limit at SS (worst 423 ps). With the
buffers kept (``dev-eco-2``) no pin is over the limit, so the ECO needs no
repair of its own beyond hold.

The ECO (``eco/pcs_port_eco.tcl``)
----------------------------------

The ECO works on release 1.2's ``6_final.odb`` with its ``6_final.spef`` at
the slow and the fast corner, and writes ``6_1_fill.odb`` of the variant
``eco``. The flow's final stage (``do-6_report do-gds``) then writes the
final database, netlist, DEF, SPEF and GDS, and the views are written one
corner a session with ``flow/scripts/write_abstract.tcl``. Release 1.2's
results folder is only read.

1. Each cone source is found in the database: a register's ``QN`` net, or for
   a port or submodule output the net at a release 1.2 load of it, traced
   back through buffers that the flow added.
2. The changed registers' ``D`` pins are disconnected, the cones' cells and
   nets are created under ``u_port_regs/eco*``, and the new register is
   created as ``SDFHx1_ASAP7_75t_L`` on the clock and scan-enable nets of
   ``fec_enable``.
3. Gates of the old cones that drive nothing any more are removed, following
   the nets back from the disconnected ``D`` pins.
4. The new register goes into the scan chain just ahead of the nearest flop
   of ``u_port_regs`` whose scan input comes from another flop, so that no
   chain's first or last flop changes. The scan-shift simulation passes on
   all eight chains (chain 7 now has 612 flops).
5. New cells start at the mean of the pins they join, and are legalized with
   every start cell locked and the padding of ``flow/scripts/padding.tcl``.
6. Hold is repaired at both corners with a 5 ps margin.
7. Every net whose pins changed or moved loses its wiring. The global route
   runs incrementally and the detailed route follows. If the router stops
   on DRT-1231, the wiring of the net at the named pin is taken out and the
   route runs again, up to eight times. Nothing else is rerouted.
8. Fill and decap are placed again.

Results
-------

Run clean-12 made the ECO in 577 s of its ``make signoff``, beside the top's
build, on release 1.2's partition as rebuilt in the same run (digests equal
to clean-10's). Its ``6_final.odb`` is byte for byte that of the development
run ``dev-eco-2``.

.. code-block:: text

   Scan: u_port_regs/counters_hold$_SDFFE_PP0P_ goes ahead of u_port_regs/u_error_blocks/count\[8\]$_SDFFE_PP0P_
   ECO patch: 134 cells added (1 flops), 64 removed
   [INFO RSZ-0033] No hold violations found.
   ECO: 237 nets with changed pins lose their wires
   [INFO DRT-0199]   Number of violations = 694.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 0.
   ECO route: 0 violations, 0 nets taken out on DRT-1231

Hold repair found nothing under its 5 ps margin, so no hold buffer was
added, and the router did not stop on DRT-1231. The frozen check of
``signoff/pcs_port_eco.toml`` compares the result with the start:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - clean-12
     - Goal
   * - ``cells_added``
     - 134
     - at most 154
   * - ``cells_removed``
     - 64
     - each named under ``except``
   * - ``cells_resized``
     - 0
     -
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 327
     - at most 600

Of the 327 rerouted nets, 134 are new and 237 had their wiring taken out
because their pins changed (the cones' sources, the old ``D`` nets, the scan
link and the leaf clock net ``clknet_leaf_48_pcs_clk_regs`` of the new
register). Comparing the final DEF with release 1.2's, 129 nets that exist
in both differ in their wiring, and 26 of those were not taken out by the
ECO: the router moved them to clear its own violations around the new cells.
They include one more leaf clock net, ``clknet_leaf_49_pcs_clk_regs``. No
trunk net lost its fixed wiring. The layout rules hold on the result
(``make eco-check-layout-port``): padding 0, M6 reservation 0, trunk layers
0.00 um off, utilization 51.86% (release 1.2: 51.80%), SLVT 30.53%.

Timing before and after
-----------------------

All figures are from run clean-12: release 1.2 rebuilt (left) and revision
``0x7B04`` (right), setup at SS and hold at FF in func mode, in ps. The top's
own sign-off reads the partition's views; flat timing reads both netlists
and their SPEF. Power is the workload run at the typical corner, an estimate
because the register files have typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - setup, 1.2
     - setup, 0x7B04
     - hold, 1.2
     - hold, 0x7B04
   * - ``pcs_port``
     - +50.6
     - +45.7
     - +8.0
     - +8.0
   * - ``pcs_top``
     - +110.1
     - +110.1
     - +6.8
     - +6.8
   * - flat
     - +104.1
     - +103.8
     - +4.8
     - +4.7

The partition's worst hold endpoint moved from
``g_lane[1].u_rx_lane/u_regroup/active`` to ``u_tx_stripe/entry_data[7][12]``
(both scan inputs, both +8.0 ps), and the flat worst hold stays on the
bond's ``hold_data[40]`` inside the partitions. Power rose from 21.83 to
21.87 mW at the partition and from 113.58 to 113.75 mW for the die. The four
sign-off runs passed with 27, 28, 28 and 29 checks.


Views
-----

``make eco-views`` compares the ECO partition's views with release 1.2's:

.. code-block:: text

   corner   item                               base        eco   change  limit
   slow     mean clock arrival                381.0      381.1    +0.10    1.0 pass
   slow     worst clock tree path                                 +0.08    1.0 pass (pcs_clk min_clock_tree_path cell_rise)
   slow     worst boundary arc                                    +2.93    2.0 FAIL (scan_in[7] setup_rising rise_constraint)
   typical  mean clock arrival                282.4      282.5    +0.10    1.0 pass
   typical  worst clock tree path                                 +0.06    1.0 pass (pcs_clk min_clock_tree_path cell_rise)
   typical  worst boundary arc                                    +1.59    2.0 pass (scan_in[7] setup_rising rise_constraint)
   fast     mean clock arrival                227.4      227.4    +0.00    1.0 pass
   fast     worst clock tree path                                 +0.48    1.0 pass (pcs_clk max_clock_tree_path cell_fall)
   fast     worst boundary arc                                    +1.10    2.0 pass (scan_in[7] setup_rising rise_constraint)
   VIEWS FAIL

The setup arc of ``scan_in[7]`` at the slow corner is 0.93 ps over the
2 ps bound. Its data path (four hold buffers into the scan input of
``u_port_regs/u_train_restarts/count[6]``) and its capture clock
(``clknet_leaf_53``) are unchanged. The arc moves because the partition's
SDC counts each port budget from ``at_mean_arrival``, the register whose
clock arrival is nearest the mean. With the slow libraries, each
database's SPEF and the SDC read as the views are written (``TIMING_VIEW``
set), the mean is 381.039 ps before the ECO and 381.125 ps after it, and in
both the five nearest registers lie within 5 fs (0.005 ps) of the mean, so the pick
is a matter of rounding: it moved from
``g_lane[0].u_tx_lane/u_fec_insert/window[19]`` to
``u_tx_stripe/entry_kind[7][0]``. In a session with the drivers set, as
sign-off reads the SDC, the pick moved from ``tx_data[41]`` to
``g_lane[0].u_rx_lane/u_packer/seq[8]``, whose late clock path in
``report_checks -from scan_in[7]`` is 4.85 ps longer. No fix was tried, since the pick is made by the
locked SDC and any change to the clock tree can move it. The miss stands in
``signoff/pending``, and the top signs off with these views.

The partition's worst setup path (the reset pin into its synchronizer,
whose budget counts from the same register) loses 4.8 ps for the same
reason: +50.6 ps before, +45.7 ps after.

What was not checked
--------------------

- The new paths' own hold slack was read only through the sign-off's worst
  paths, which lie elsewhere; the ECO's hold repair saw none under 5 ps on
  estimated wiring.
- The boundary shown above for ``ERROR_BLOCKS`` is tested in the bench on
  the RTL and the netlists (``gatesim``), not in a timed simulation.

