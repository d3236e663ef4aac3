Spare cells and revision straps (release 1.4)
=============================================

Release 1.4 is the base for later metal-only changes, so both levels carry
spare groups and the partition carries revision straps. This record gives
how they are built and what the checks measured.

Spare groups
------------

A group makes a small change alone. It holds 27 cells: four scan flops
(``SDFHx1_ASAP7_75t_L``), four XOR2, four NAND2, four NOR2, two AOI21, two
OAI21, four inverters and two buffers (gates in RVT), and one ``TIELOx1`` that
ties every gate input and each flop's D. A 4-bit counter with enable and
synchronous clear takes 4 XOR2 and 4 NOR2 for toggle and clear, 2 NAND2, one
AOI21 and 4 inverters for the carry, and the two buffers for the enable's and
clear's fan-out (``flow/scripts/spare_cells.tcl``). A group's area is
3.689 µm².

The groups are added after global placement (``post_global_place.tcl``) on a
grid laid out for 22.5 µm of reach, which leaves 2.5 µm of the 25 µm target
for legalization. The grid is chosen for each band of rows at least 10 µm
high. In the partition it covers the core. At the top it covers the rows
above the partitions and the south strip of PHY port buffers, and not the
partitions or the packet buffers; a cell still out of reach after global
placement gets a group beside it. Gates, ties and tie nets are dont_touch.
The flops are not (a dont_touch flop stops the tree builder), are stitched
into the chains with SE on ``scan_en``, and take their clock from the
domain that most of the 16 nearest registers use. The partition's core is
sized with the groups' area (``size_core.tcl``).

Two things had to follow at the top:

- The strip is 80 µm from the rows above. Its spare flops' chain and
  ``scan_en`` nets first made repair drop a ``BUFx16f`` into a 1 µm channel.
  Each such net now crosses on a dont_touch wire between two buffers at the
  facing band edges (``spare_bridge_bands``), taken out and laid again when
  the chains are reordered after the tree.
- With the strip's flops on the tree, the tree builder ran branches across
  the partitions (80 trunk nets), and the trunk pass ran out of memory at 37
  GB in a development run. A spare flop with no design register within 30
  µm is now taken off before the tree, and its group is hung on a leaf
  buffer of its own beside the nearest leaf (``pre_cts.tcl``,
  ``post_cts.tcl``): 80 flops in 20 groups, 70 trunk nets, and the trunk pass
  routed them with no violation.

Revision straps
---------------

``ID[7:0]`` comes from eight pairs of kit tie cells (``TIEHIx1_ASAP7_75t_R``
and ``TIELOx1_ASAP7_75t_R``, ``rtl/port/revision_strap.sv``). The bit's net is
on the cell that gives ``0x04``'s bit, and the other cell drives a net of its
own with no load (``u_port_regs/revision_open[N]``), so that a metal-only
change swaps two nets within a pair and leaves every other connection as it
was. The cells and nets are dont_touch from the end of synthesis
(``scan_swap.tcl``), ahead of the floorplan's tie repair, which otherwise
replaced the loaded cells. After global placement each pair is placed
abutting in one row at the centroid of its bit's loads and set FIRM.

Checks
------

``make check-spares-port`` and ``check-spares-top`` (``scripts/check_spares.py``)
count the spares by type and group, their share of the placed standard
cells (fill, taps, decap and ties not counted), the largest Manhattan
distance from a standard cell to a group's centre, and each spare flop's
chain, scan enable and clock, and check the eight strap pairs. ``make
check-spares-bad`` removes the group at the core's lower left corner and must
fail on the distance (30.77 µm), and fails a second copy with an open input,
a missing gate and a strap cell moved 5 µm.

Run clean-13
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pcs_port``
     - ``pcs_top``
   * - groups
     - 24 (6 x 4)
     - 82
   * - spare cells, share of placed standard cells
     - 624, 1.72% (1.75% by area)
     - 2,132, 7.63% (7.97% by area)
   * - largest distance from a standard cell to a group centre
     - 21.16 µm
     - 22.29 µm
   * - spare flops' clocks
     - 96 on ``pcs_clk``
     - 200 on ``pcs_clk``, 128 on ``fab_clk``
   * - strap pairs
     - 8, cells 0.162 µm apart, FIRM and dont_touch
     - none

Spares grew the partition's core from 145.152 to 145.584 µm wide (die
147.744 x 75.060 µm, 11,090 µm²) at 51.90% utilization, and the top's die to
610.848 x 133.920 µm (81,805 µm²). Every spare flop is on a chain (``make
port-scan`` 8 of 8 chains, ``top-scan`` 40 of 40) and the layout rules hold
for the spares as for every cell (``make check-layout-port`` and
``check-layout-top``).
