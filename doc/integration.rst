Integration of gemsbok-pcs
==========================

``pcs_top`` is delivered as one hard block for the chip. It contains four
placements of the hardened partition ``pcs_port`` (``u_port0`` to
``u_port3``), each port's transport framing and two packet buffers, and the
configuration decoder. The chip places ``pcs_top`` with its PHY edge (south)
against the four PHYs and its fabric edge (north) towards the fabric. This note
gives what the chip team needs to place, clock, reset, test and power the block.
The ports and registers themselves are specified in *Interface of gemsbok-pcs*.

The partition's figures here are from run ``clean-1``, the ``make signoff``
run of commit 3be8c2f on a clean checkout, in which ``pcs_port`` has SIGNOFF
PASS with 27 checks passed. The top's figures of the same run are still to be
entered, and their table cells are marked as pending. Pin positions, scan
chains and the top's M6 and M7 use are from the first full pass (runs
``port-route-3`` and ``top-eco-1``, on the earlier outlines) and are named
as such. The open items are listed at the end.

Hand-off set
------------

``make handoff`` (``scripts/handoff.sh``) collects the views into
``build/handoff`` from the routed databases of both levels and writes
``build/handoff/MANIFEST``, which names each file's source database, its
sha256, the run and the commit. It also lists the hashes that the last sign-off
run of each level recorded for its inputs, so that a reader can see that the
views are those that were judged. The target fails while any of the three
manufacturability rules counts a violation at either level, and still writes
every file it can.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``pcs_port/pcs_port.lef``
     - abstract of the partition (the one the top is built and signed on)
   * - ``pcs_port/pcs_port_{slow,typical,fast}.lib``
     - timing models of the partition, one corner a file
   * - ``pcs_port/pcs_port_{corner}_insertion.tcl``
     - the partition's insertion delay at that corner
   * - ``pcs_port/pcs_port.gds``, ``pcs_top/pcs_top.gds``
     - layout of each level, with the partition merged into the top
   * - ``pcs_port/pcs_port.v``, ``pcs_top/pcs_top.v``
     - routed netlists (the top's instantiates ``pcs_port``)
   * - ``pcs_port/pcs_port.spef``, ``pcs_top/pcs_top.spef``
     - parasitics, extracted again from the routed database with the kit's
       OpenRCX rules
   * - ``*/LEVEL_func.sdc``, ``*/LEVEL_shift.sdc``
     - constraints of the two modes, as committed
   * - ``pcs_port/pcs_port_rules.rpt``, ``pcs_top/pcs_top_rules.rpt``
     - the three manufacturability rules at each level
   * - ``pcs_port/pcs_port_lef.rpt``
     - the abstract's M6 and M7 against the partition's database
       (``scripts/check_partition_lef.py``)
   * - ``pcs_top/pcs_top_gds.rpt``
     - the partitions inside the top's GDS against the partition's own GDS
       (``scripts/check_gds.py``)

The kit's extraction rules hold a single RC model, so one SPEF per level
serves the slow, typical and fast corners. The register files
(``fakeregfile_64x64``, ``fakeregfile_128x64``) are the kit's abstracts and
have no layout, so their cells are empty in both GDS files. The SDC files
source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, which puts
each port budget against the mean clock arrival at the block's registers. A
chip flow without that command needs the same procedure, or a reference pin
chosen by hand from the clock figures below.

Floorplan
---------

Both levels have their origin at the lower left corner, and the tables give
coordinates for ``R0``, in which the PHY edge is the south edge. Every signal pin of both levels is a 24 x 216 nm rectangle on M5 at the die
edge, on an M5 track. Note that the specification's floorplan puts the top's
pins on M7. The pins were placed on M5 and the tables give what was built.

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Signal layers
     - Supply pins
   * - ``pcs_port``
     - 147.312 x 75.060 µm
     - 145.152 x 72.900 µm, 1.08 µm in from the die
     - M1 to M6
     - VDD and VSS on M8, horizontal
   * - ``pcs_top``
     - 609.120 x 133.920 µm
     - 606.960 x 131.760 µm, 1.08 µm in from the die
     - M1 to M7
     - VDD and VSS on M9, vertical

Partition
~~~~~~~~~

.. list-table:: Pins of ``pcs_port`` (x from the partition's west edge, ``port-route-3``, earlier outline)
   :header-rows: 1

   * - Edge
     - Pins
     - x (µm)
   * - south
     - ``phy_rx_data[19:0]``, ``phy_tx_data[19:0]`` (lane 0)
     - 8.700 to 33.276, 39.084 to 66.588
   * - south
     - ``phy_tx_data[39:20]``, ``phy_rx_data[39:20]`` (lane 1)
     - 78.156 to 105.660, 111.420 to 136.044
   * - north
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 11.580, 13.212 to 24.588, 26.220 to 37.644
   * - north
     - ``tp_link_active``, ``tp_rx_*``
     - 40.524 to 69.468
   * - north
     - ``pcs_clk``, ``pcs_rst_n``
     - 71.628, 73.068
   * - north
     - ``tp_tx_*``
     - 75.276 to 104.220
   * - north
     - ``reg_req_*``, ``reg_rsp_*``
     - 107.100 to 122.604, 123.228 to 133.164

The abstract blocks M1 to M5 and M8 over the whole outline, apart from the
pins. M6 is blocked in bands between the reserved tracks. Every third M6 track
of the partition, counted from its first track at y = 0.016 µm, is reserved
for the top. That is a track every 0.192 µm (383 tracks on the outline of
``port-route-3``). Each band
stops 0.048 µm (half a wire and one spacing) from a reserved track's centre,
so a top wire on the track sees its own spacing to the band. Inside the
partition the reserved tracks carry a routing blockage, and the power grid's
M6 pads sit between them. M7 is open except for the power via pads, which the
abstract carries as obstructions (on ``port-route-3``, 11,448 of them from
5,724 via stacks, each with a 0.032 x 0.032 µm and a 0.032 x 0.054 µm pad).

``scripts/check_partition_lef.py`` holds the abstract to the database it was
written from. It fails on any M6 shape that comes within 0.048 µm of a
reserved track, on any M6 shape of the partition's own that no band covers,
on any M7 shape that is not one of the supply vias' pads, and on any such pad
that the abstract leaves open. On ``port-route-3`` it passes with 383 reserved
tracks and 11,448 pads. ``make check-partition-lef-bad`` plants one fault of
each kind and expects each to fail.

The supply pins are M8 straps 80 nm wide from x = 1.08 to 146.232 µm, in
bundles of four straps 0.192 µm apart, each strap in the gap between two
reserved M6 tracks. VDD bundles repeat every 5.376 µm and the VSS bundles lie
halfway between them (56 VDD and 52 VSS straps).

Top
~~~

.. list-table:: Partitions and packet buffers in ``pcs_top`` (lower left corner)
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - x, y (µm)
   * - ``u_port0`` to ``u_port3``
     - ``pcs_port``
     - ``R0``
     - x = 2.160 + 152.496 N (2.160, 154.656, 307.152 and 459.648), y = 6.912
   * - ``u_transportN/u_rx_buffer``
     - ``fakeregfile_128x64``
     - ``R0``
     - x = 65.301 + 152.496 N, y = 88.560 (lower left)
   * - ``u_transportN/u_tx_buffer``
     - ``fakeregfile_128x64``
     - ``MY``
     - x = 77.989 + 152.496 N, y = 88.560 (lower left of the mirrored macro)

The channels between the partitions are 5.184 µm wide. The partitions sit at
a multiple of the M6 pitch (6.912 µm is 108 pitches), so their reserved tracks
are tracks of the top's own M6 grid.

.. list-table:: Pins of ``pcs_top`` (x from the die's west edge, ``top-eco-1``, earlier outline)
   :header-rows: 1

   * - Edge
     - Pins
     - x (µm)
   * - south
     - ``phyN_rx_data``, ``phyN_tx_data``
     - each bit straight below the same bit of ``u_portN`` (partition x plus
       the partition pin's x), for example 10.860 to 138.204 for port 0
   * - south
     - ``pcs_clk``, ``pcs_rst_n``
     - 298.380, 300.396 (channel between ``u_port1`` and ``u_port2``)
   * - north
     - ``fabN_rx_*``, ``scan_in[8N+7:8N]``, ``scan_out[8N+7:8N]``,
       ``fabN_tx_*``
     - above ``u_portN`` in that order, for example 7.932 to 65.820,
       68.748 to 74.124, 74.892 to 80.316 and 83.196 to 141.084 for port 0
   * - north
     - ``scan_en``, ``scan_in[39:32]``
     - 293.388, 293.916 to 297.900
   * - north
     - ``fab_clk``, ``fab_rst_n``
     - 298.380, 300.396
   * - north
     - ``scan_out[39:32]``
     - 300.876 to 305.388

The top routes its own signals on M1 to M7 and uses the reserved M6 tracks
over the partitions when it needs them. In ``top-eco-1`` it has no wire on M6
or M7 inside any partition outline (its 6,590 µm of M6 and 579 µm of M7 wire
all lie outside them, counted on the routed database), so those tracks and M7
are free there. Note that no abstract of
``pcs_top`` is delivered yet, so the chip cannot route over the block on these
layers until one is written.

Clocks
------

``pcs_clk`` (969.697 ps) enters at the south edge and ``fab_clk`` (1250 ps)
at the north edge. They are asynchronous, and every crossing between them is
inside ``pcs_top``. Each port budget counts from the mean clock arrival at the
registers of its own level, so the chip must drive each clock pin earlier
than the registers outside the block by the block's insertion delay at that
corner.

.. list-table:: Insertion delay of ``pcs_top`` (mean of early and late arrival at its own registers, run ``clean-1``)
   :header-rows: 1

   * - Clock
     - slow, typical, fast
   * - ``pcs_clk``
     - 478.6 ps, 375.7 ps, 315.5 ps (mean over the top's own registers)
   * - ``fab_clk``
     - 233.6 ps, 185.6 ps, 159.1 ps

The PHY's registers must see the ``pcs_clk`` edge that long after the clock
at ``pcs_top``'s pin, so that the 390 ps budgets of the PHY ports hold as
written. In the development build ``pcs_clk`` reaches the top's registers at
491.7 ps at the slow corner, and the skew of ``fab_clk`` is 121.9 ps, with
the fabric input registers (``u_transportN/u_tx_buffer/in_data``) latest.
That skew is a known weakness of the top's tree.

Inside the top, each partition's clock pin is driven earlier than the top's
own registers by the partition's insertion delay, so that registers of both
levels see the edge together. The pins are fed by a trunk from the port (a
BUFx24 at the port for each half of the die), and the top's own tree hangs
off that buffer through a delay chain of BUFx4 stages, 6 of them in the
development build. There the partition pins see the edge at 155.7 to
163.6 ps at the slow corner, 328.1 to 336.0 ps before the top's registers.
The partition's views are written one corner a session, each with that
corner's delay beside it.

.. list-table:: Partition clock pin, wanted and measured
   :header-rows: 1

   * - Corner
     - Partition insertion delay (``clean-1``)
     - Partition port registers against the top's (``make flat-timing``, ``clean-1``)
   * - slow
     - 296.1 ps
     - -13.4 to -0.6 ps
   * - typical
     - 222.1 ps
     - not timed flat
   * - fast
     - 181.1 ps
     - -0.9 to +9.5 ps

The insertion delays are the mean arrival over all the partition's
registers, from its timing views. In ``clean-1`` the partition's clock skew
is 36.7 ps, and its worst clock slew is 22.9 ps at the typical corner. A chip
that places ``pcs_port`` on its own must drive its clock pin early by the
second column.

Port budgets
------------

The budgets below are the SDC's, stated against the mean clock arrival at the
level's registers. Every input is driven by ``BUFx4_ASAP7_75t_L`` in the SDC.
Setup uncertainty is 30 ps on ``pcs_clk`` and 35 ps on ``fab_clk``, hold
uncertainty 8 ps, with 5% derates on cells and nets and 10% on the register
files.

.. list-table:: ``pcs_top``, functional mode (``constraints/pcs_top_func.sdc``)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, max / min
     - Load
   * - ``phyN_rx_data``
     - ``pcs_clk``
     - 390 / 0 ps, input
     -
   * - ``phyN_tx_data``
     - ``pcs_clk``
     - 390 / 0 ps, output
     - 5 fF
   * - ``fabN_tx_valid``, ``fabN_tx_data``, ``fabN_tx_start``,
       ``fabN_tx_end``, ``fabN_rx_ready``
     - ``fab_clk``
     - 600 / 0 ps, input
     -
   * - ``fabN_rx_valid``, ``fabN_rx_data``, ``fabN_rx_start``,
       ``fabN_rx_end``, ``fabN_rx_error``, ``fabN_tx_ready``
     - ``fab_clk``
     - 600 / 0 ps, output
     - 10 fF
   * - ``scan_en``
     - both
     - 388 / 0 ps (``pcs_clk``), 500 / 0 ps (``fab_clk``)
     -
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - ``pcs_clk``
     - 388 / 0 ps
     - 10 fF on outputs
   * - ``scan_in[39:36]``, ``scan_out[39:36]``
     - ``fab_clk``
     - 500 / 0 ps
     - 10 fF on outputs
   * - ``pcs_rst_n``, ``fab_rst_n``
     - none
     - at most 900 ps to the synchronizers' first stage, no hold check
     -

.. list-table:: ``pcs_port``, functional mode (``constraints/pcs_port_func.sdc``)
   :header-rows: 1

   * - Ports
     - Outside delay, max / min
     - Left to the partition
     - Load
   * - ``phy_rx_data``
     - 430 / 0 ps, input
     - 540 ps
     -
   * - ``phy_tx_data``
     - 430 / 0 ps, output
     - 540 ps
     - 5 fF
   * - ``tp_tx_*``, ``reg_req_*``
     - 533 / 0 ps, input
     - 436 ps
     -
   * - ``tp_rx_*``, ``tp_link_active``, ``tp_tx_credit``, ``reg_rsp_*``
     - 533 / 0 ps, output
     - 436 ps
     - 10 fF
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 388 / 0 ps
     -
     - 10 fF on outputs
   * - ``pcs_rst_n``
     - 388 / 0 ps, and at most 900 ps to the synchronizer, no hold check
     -
     -

The partition's PHY budget is the top's 390 ps plus 40 ps for the top's port
buffer and 5 µm of wire, and its bus budgets give each level 45% of the
period with 10% left unassigned (specification, Port budgets). In shift mode
both clocks run at 10 ns, every port at both levels has 4000 / 0 ps and every
output 10 fF (``constraints/*_shift.sdc``).

Resets
------

Each domain has an active-low reset pin, asserted asynchronously. Inside the
block it goes through a synchronizer on its own clock, and every flop has a
synchronous reset from it. ``pcs_top`` routes ``pcs_rst_n`` unchanged to the
four partitions, which synchronize it separately. The partition's own run
checks its synchronizer, so at the top the crossing into each partition's
reset pin is taken by an ``other`` entry with its written reason.

.. list-table:: Minimum assertion (interface document, Clocks and resets)
   :header-rows: 1

   * - Pin
     - At ``pcs_top``
     - At ``pcs_port`` alone
     - Needed (specification, Minimum reset lengths)
   * - ``pcs_rst_n``
     - 64 ``pcs_clk`` cycles
     - 16 ``pcs_clk`` cycles
     - 16 at the top, 6 for the partition alone
   * - ``fab_rst_n``
     - 64 ``fab_clk`` cycles
     -
     - 14

Either reset can be asserted alone, with the other domain running.

.. list-table:: What a reset of one domain does
   :header-rows: 1

   * - Logic
     - ``pcs_rst_n`` alone
     - ``fab_rst_n`` alone
   * - partitions (training, ``CONTROL``, counters, rings, striping buffer)
     - reset, ``tp_link_active`` low, training restarts in lock
     - unchanged
   * - top framing, configuration decoder, response holding register
     - reset
     - held in reset by the buffer handshake
   * - top counters (``0x10`` to ``0x14``), transmit credit counts
     - reset
     - unchanged
   * - packet buffers of all four ports
     - emptied
     - emptied
   * - ``fabN_tx_ready``, ``fabN_rx_valid``
     - 0 during the reset and the handshake
     - 0 during the reset and the handshake

A packet that was being delivered on ``fabN_rx`` stops without an end word,
and the packets lost in the buffers are not counted. A packet that was on the
line loses its end block, and the far end drops it. The register file macros
keep their contents, but nothing reads a word that was not written after the
reset.

The first cycle after a reset is an ordinary cycle. The fabric must wait for
``fabN_tx_ready`` before the first write, which rises at the end of the
handshake, and its first configuration request after that is answered
normally. At a partition alone, a register request or transmit block whose
input register is sampled while the partition is still in reset gets no
response and returns no credit.

Scan
----

All flops are scan flops (``SDFH``), stitched after placement in placement
order. No chain mixes clocks, and the only flops left off the chains are the
first stages of the synchronizers. ``scan_en`` opens every clock gate.

.. list-table:: Chains (``make port-scan``, ``make top-scan`` on ``port-route-3`` and ``top-eco-1``, first full pass)
   :header-rows: 1

   * - Chains (``scan_in`` and ``scan_out`` bits)
     - Clock
     - Flops
     - Output
   * - ``8N`` (partition N's first chain)
     - ``pcs_clk``
     - 610
     - not inverted
   * - ``8N+1`` to ``8N+7``
     - ``pcs_clk``
     - 611 each
     - inverted
   * - 32
     - ``pcs_clk``
     - 552
     - not inverted
   * - 33 to 35
     - ``pcs_clk``
     - 553 each
     - inverted
   * - 36
     - ``fab_clk``
     - 336
     - not inverted
   * - 37 to 39
     - ``fab_clk``
     - 337 each
     - inverted

``pcs_port`` alone has chains 0 to 7 as in the first two rows. An inverted
chain gives the complement of the bit shifted in. The longest chain is 611
flops, so a full load takes 611 shift cycles.

The shift procedure is the one that ``scripts/scan_shift.py`` simulates on
the routed netlists and that ``constraints/*_shift.sdc`` times. Both clocks
run at 10 ns, ``scan_en`` is held at 1, and ``pcs_rst_n`` and ``fab_rst_n``
are held deasserted (1), since a reset during shift would only restart the
pattern. The simulation holds every other input at 0, changes ``scan_in`` on
the falling clock edge and samples ``scan_out`` on it. Capture, and the
register file macros, are not covered by any run. In functional mode
``scan_en`` must be 0.

Power
-----

The block has two supplies, VDD and VSS, with no power domains. At the top
they are M9 straps 1.6 µm wide, one of each rail every 5.648 µm (a 27th of
the 152.496 µm partition pitch), with a VDD and a VSS strap either side of
each partition's vertical centre line. They connect to each partition's M8
straps. Over the top's own rows the grid also has 0.544 µm M8 straps. The 3%
static drop allowed per rail is shared between the levels, 0.5% to the
partition and 2.5% to the top.

The drop at the top is computed with the chip's bumps as the sources. Each
bump pad is modelled as points on every M9 strap of its rail that lies wholly
under it. ``scripts/bump_sources.py`` writes the points into the top's
sign-off configuration from the routed database.

.. list-table:: Bump pads (centres from the die's lower left corner)
   :header-rows: 1

   * - Item
     - Value
   * - pads
     - 16 x 16 µm, 20 columns by 5 rows, centred on the die
   * - pitch
     - 30 µm in x, 25 µm in y
   * - centres
     - x = 19.56 + 30 i µm (i = 0 to 19), y = 16.96 + 25 j µm (j = 0 to 4)
   * - rail
     - VDD where i + j is even, VSS where it is odd, 50 pads each
   * - feed points on M9
     - 625 per rail

.. list-table:: Power and static drop, run ``clean-1`` (estimates, the register files have typical-only views)
   :header-rows: 1

   * - Level
     - Power, workload run
     - VDD drop
     - VSS drop
     - Limit
   * - ``pcs_port``
     - 26.83 mW (6.77 mW clock)
     - 0.340% (2.38 mV)
     - 0.352% (2.46 mV)
     - 0.5%
   * - ``pcs_top``, whole die
     - 134.3 mW (4.13 mW clock)
     - 1.47% (10.3 mV)
     - 1.22% (8.5 mV)
     - 2.5%

Register bus and configuration packets
--------------------------------------

The chip reaches every register through the fabric ports. A configuration
packet (type 2 read, type 3 write) written into ``fabN_tx`` becomes one
request on port N's register bus, or on the top's own registers, and is never
sent on the line. A read is answered by a header-only packet of type 4 on
``fabN_rx``, and a write gets no response. One request may be outstanding per
port.

.. list-table::
   :header-rows: 1

   * - Address
     - Served by
   * - ``0x00`` to ``0x0F``
     - the partition's registers (``ID``, ``CONTROL``, ``STATUS``, counters)
   * - ``0x10`` to ``0x1F``
     - the top's counters of that port (``0x15`` up read as zero)
   * - ``0x20`` and up
     - none (a read is answered with zero data and the error bit set)

For example, a read of ``ID`` on port 0 with tag ``0x0042`` is the single
word ``0x2000000000004268`` (HEC ``0x68``), written with ``fab0_tx_start``
and ``fab0_tx_end`` both 1, and its response on ``fab0_rx`` is
``0x4000007B03004289``. A write of ``0x0001`` to ``CONTROL``
(FEC off, port enabled) with tag ``0x0043`` is ``0x30000100010043B5``. The
header layout, the HEC and the register map are in the interface document
(pcs_top, Transmit and Receive, and pcs_port, Registers), which also bounds
the response time.

What is open
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - clock trunks off their layers, ``pcs_port``
     - 199.4 µm off M5 and M6 on 60 of 63 trunk nets, outside the via-stack
       allowance (0.037 µm on M2 and M3, 0.083 µm on M4)
     - project rule check on ``clean-1``
   * - clock trunks off their layers, ``pcs_top``
     - 221.8 µm off M6 and M7 on 35 of 36 trunk nets, outside the via-stack allowance
     - project rule check on ``clean-1``
   * - ``pcs_top`` sign-off (static drop, clock slew, power-grid DRC, flat
       hold)
     - static drop and power-grid DRC pass; hold -7.8 ps at FF on 36 paths into the packet buffers' write data, clock slew 125.5 ps on 148 pins; flat timing fails on the same hold paths
     - ``clean-1``
   * - ``fab_clk`` skew at the top
     - 121.9 ps, fabric input registers latest
     - development build
   * - top pins on M5
     - the specification asks for M7
     - ``top-eco-1``
   * - abstract of ``pcs_top``
     - not written
     -

Because the trunk rule counts violations at the partition, ``make handoff``
fails while it stays open, although it still writes every file it can. The
rule check of ``clean-1`` counts no padding violation and no partition shape
on a reserved M6 track, and gives the partition's SLVT share as 30.35%.
