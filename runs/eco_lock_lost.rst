Metal-only ECO of revision 0x7B05 (release 1.5)
================================================

Revision ``0x7B05`` adds ``STATUS.lock_lost`` and sets ``ID`` bit 0 on release
1.4's routed partition in metal alone (*Specification of gemsbok-pcs*,
Revision 0x7B05 in metal). This record gives the cells that the patch took,
the nets whose wiring changed, the masks, and timing before and after. The
figures are from run clean-17 (commit 07ad7c5), in which ``make signoff``
rebuilt release 1.4 and made the ECO on that run's own routed partition. A
development run of the same scripts on clean-15's build (commit b9eadbc) gave
the same cells, nets, masks and new-path slacks.

Patch and cells
---------------

The gate list (``eco/lock_lost_gates.tcl``) has ten gates and one flop. Nine
gates and the flop took spares of group 023, whose centre is 8 µm from
``u_port_regs/rsp_rdata[11]``. The lock loss gate reads the lanes' step nets,
whose drivers lie about 45 µm away beside the bonding logic, and took group
010 next to them.

.. list-table::
   :header-rows: 1

   * - Gate
     - Type
     - Spare cell
     - Function
   * - ``lock_lost``
     - scan flop
     - ``spare_023_flop3`` (``SDFHx1_ASAP7_75t_L``)
     - the flag; ``QN`` is ``!lock_lost``
   * - ``rdata_11_old_n``
     - INV
     - ``spare_023_inv1``
     - ``!old``, the old next state of ``rsp_rdata[11]``
   * - ``rdata_11``
     - OAI21
     - ``spare_023_oai0``
     - new ``D`` of ``rsp_rdata[11]``: ``old | (lock_lost & status_read)``
   * - ``lock_d``
     - NOR2
     - ``spare_023_nor3``
     - flop ``D``: ``!rst & lock_next``
   * - ``status_address``
     - NAND2
     - ``spare_023_nand3``
     - ``req_addr != STATUS``
   * - ``read_n``
     - INV
     - ``spare_023_inv0``
     - not a read out of reset
   * - ``status_read``
     - NOR2
     - ``spare_023_nor2``
     - a read of ``STATUS`` out of reset
   * - ``status_read_n``
     - INV
     - ``spare_023_inv3``
     - its inverse
   * - ``lock_next_n``
     - INV
     - ``spare_023_inv2``
     - ``!lock_next``
   * - ``lock_next``
     - OAI21
     - ``spare_023_oai1``
     - ``loss | (lock_lost & !status_read)``
   * - ``no_loss``
     - NOR2
     - ``spare_010_nor1``
     - ``lock_loss_step == 0``

By type that is one NAND2, three NOR2, two OAI21, four inverters and one scan
flop. Group 023 keeps four XOR2, three NAND2, two NOR2, two AOI21, two
buffers and three flops free, and group 010 all but one NOR2. The flop
keeps its clock (``clknet_leaf_56_pcs_clk_regs``), ``SE`` and ``SI``, and its
``QN`` still feeds ``spare_023_flop2``'s ``SI``, so the chains are unchanged
(``make eco-port-scan``: 8 of 8 chains of 623 flops).

Nets
----

The ECO destroyed the wiring of the 22 nets whose pins changed and routed
them again (0 violations, no DRT-1231 stop). Ten are the patch's own nets.
Seven are release 1.4's nets that the gate list reads and that gained a pin
(``u_port_regs/_206_``, ``_252_``, ``_296_``, ``net2217`` and
``lock_loss_step[1:0]``), and ``u_port_regs/_095_``, which lost the cut pin of
``rsp_rdata[11]`` and gained the inverter. The
other five are the flop's ``QN`` net (``spare_023_flop3_scan_q``), the two
groups' tie nets (``spare_023_low``, ``spare_010_low``), and bit 0's strap
nets, ``u_port_regs/revision[0]`` and ``revision_open[0]``, of which the
open one has no wiring. So 21 nets have new wiring.

One net that the ECO did not take out changed its wiring:
``u_port_regs/_172_``, a signal net of the register block beside group 023,
which the router moved on M1 to M4 to make room. No clock net changed, and
none of the 115 clock trunks (``eco/wire_compare.py``, ``WIRE CHECK PASS``).
Release 1.3's ECO moved 26 nets that it had not taken out, a leaf clock net
among them. Sign-off counts 22 nets rerouted against a goal of 100.

.. code-block:: text

   ECO: 22 nets with changed pins lose their wires
   ECO guides on layers M1 M2 M3 M4
   ECO route: 0 violations, 22 nets with changed pins, 0 taken out on DRT-1231
   masks changed: M1 V1 M2 V2 M3 V3 M4 V4 M5
   WIRES 22 nets changed: 22 signal, 0 clock, 0 trunk; 21 routed again, 1 moved by the router
   WIRE CHECK PASS: no trunk net changed

Masks
-----

The change touches M1 to M4 and V1 to V3, and V4 and M5 for one net.
``eco_no_loss`` runs about 60 µm from group 010 to group 023, and the
detailed router took one M5 segment for it although its global route guides
lie on M2 to M4. M6, V5 and everything above are unchanged, so the M6
reservation and the trunks' masks are untouched. The detailed router can't
be held below M5 here: with its top layer at M4 it stops on the clock
trunks' fixed wiring (DRT-0415, ``Net pcs_clk already has routes``), which
is why the global route alone is given no M5 and M6 capacity.

Timing
------

The new paths, from ``make eco-new-paths`` with the ECO's own parasitics:

.. code-block:: text

   NEW PATH slow setup spare_023_flop3/D slack 372.9 ps from lane_rst$_DFF_P_/QN
   NEW PATH slow setup u_port_regs/rsp_rdata\[11\]$_SDFF_PP0_/D slack 464.4 ps from req_addr[0]$_DFF_P_/QN
   NEW PATH fast hold spare_023_flop3/D slack 44.3 ps from spare_023_flop3/QN
   NEW PATH fast hold u_port_regs/rsp_rdata\[11\]$_SDFF_PP0_/D slack 32.6 ps from spare_023_flop3/QN

No hold repair was needed, so the ECO used no spare buffer.

Sign-off in run clean-17, release 1.4 as rebuilt (before) and revision
``0x7B05`` (after):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func, SS (ps)
     - Hold, func, FF (ps)
     - Power (mW, estimate)
   * - partition, before / after
     - +78.8 / +78.8
     - +5.4 / +5.5
     - 21.72 / 21.72
   * - top, before / after
     - +155.7 / +155.7
     - +8.7 / +8.7
     - 114.13 / 114.13
   * - flat, before / after
     - +77.1 / +77.1
     - +5.4 / +5.5
     -

The worst endpoints are the same before and after (``runs/paths/clean-17``).
Partition hold at FF moved by +0.05 ps at the same endpoint, a scan hop
inside lane 1's delay ring, far from the change. Its cause was not traced;
the extraction of the rerouted region is the likeliest.

The views of the ECO partition are within 0.05 ps of release 1.4's on every
boundary arc, and the mean clock arrival and the clock tree paths are
unchanged at each corner (``make eco-views``).

Frozen check
------------

``signoff/pcs_port_eco.toml`` keeps base layers, placement, clock tree,
ports, pins, pin order and outline against the rebuilt release 1.4 database,
and V6 to V9 and M7 to M9. ``signoff/pcs_top_eco.toml`` keeps every item and
every layer against the rebuilt top's DEF.

.. code-block:: text

   pcs_port_eco  PASS frozen 14 of 14 items passed
                 cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22
   pcs_top_eco   PASS frozen 29 of 29 items passed
                 cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

What was not done
-----------------

- The top has no metal-only change of its own, so its database, netlist and
  wiring are release 1.4's, and its ``[frozen]`` check keeps every item and
  every layer.
- The ECO was judged at the slow and fast corners only, as every release is.
  Power and IR drop rest on the register files' typical-only views, so they
  are estimates.
- The nearest-first mapping works in the gate list's order, so the list's
  order is part of the patch. Another order can take other groups.
