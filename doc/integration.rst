Integration of gemsbok-pcs
==========================

``pcs_top`` is delivered as one hard block for the chip. It contains four
placements of the hardened partition ``pcs_port`` (``u_port0`` to
``u_port3``), each port's transport framing and two packet buffers, and the
configuration decoder. The chip places ``pcs_top`` with its PHY edge (south)
against the four PHYs and its fabric edge (north) towards the fabric. This note
gives what the chip team needs to place, clock, reset, test and power the block.
The ports and registers themselves are specified in *Interface of gemsbok-pcs*.

The figures here are from the first full pass, the runs ``port-route-3``
(``pcs_port``) and ``top-eco-1`` (``pcs_top``) of ``runs/runs.csv``. They will
be replaced by those of the rebuild. ``pcs_port`` has SIGNOFF PASS on
``port-route-3``. Nothing is signed off at ``pcs_top`` yet: its last whole run
ended SIGNOFF OPEN, and the open items are listed at the end.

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
     - 144.72 x 73.44 µm
     - 142.56 x 71.28 µm, 1.08 µm in from the die
     - M1 to M6
     - VDD and VSS on M8, horizontal
   * - ``pcs_top``
     - 598.752 x 132.30 µm
     - 596.592 x 130.14 µm, 1.08 µm in from the die
     - M1 to M7
     - VDD and VSS on M9, vertical

Partition
~~~~~~~~~

.. list-table:: Pins of ``pcs_port`` (x from the partition's west edge)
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
for the top. That is a track every 0.192 µm, 383 tracks in all. Each band
stops 0.048 µm (half a wire and one spacing) from a reserved track's centre,
so a top wire on the track sees its own spacing to the band. Inside the
partition the reserved tracks carry a routing blockage, and the power grid's
M6 pads sit between them. M7 is open except for the power via pads, which the
abstract carries as 11,448 obstructions (5,724 via stacks, each with a
0.032 x 0.032 µm and a 0.032 x 0.054 µm pad).

``scripts/check_partition_lef.py`` holds the abstract to the database it was
written from. It fails on any M6 shape that comes within 0.048 µm of a
reserved track, on any M6 shape of the partition's own that no band covers,
on any M7 shape that is not one of the supply vias' pads, and on any such pad
that the abstract leaves open. On ``port-route-3`` it passes with 383 reserved
tracks and 11,448 pads. ``make check-partition-lef-bad`` plants one fault of
each kind and expects each to fail.

The supply pins are M8 straps 80 nm wide from x = 1.08 to 143.64 µm, in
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
     - x = 2.160, 152.064, 301.968 and 451.872, y = 6.912
   * - ``u_transportN/u_rx_buffer``
     - ``fakeregfile_128x64``
     - ``R0``
     - 64.005 + 149.904 N, 86.976
   * - ``u_transportN/u_tx_buffer``
     - ``fakeregfile_128x64``
     - ``MY``
     - 76.693 + 149.904 N, 86.976

The channels between the partitions are 5.184 µm wide. The partitions sit at
a multiple of the M6 pitch (6.912 µm is 108 pitches), so their reserved tracks
are tracks of the top's own M6 grid.

.. list-table:: Pins of ``pcs_top`` (x from the die's west edge)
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

.. list-table:: Insertion delay of ``pcs_top`` (mean of early and late arrival at its own registers, sign-off run of ``top-eco-1``)
   :header-rows: 1

   * - Clock
     - slow
     - typical
     - fast
   * - ``pcs_clk``
     - 528.8 ps
     - 404.1 ps
     - 331.3 ps
   * - ``fab_clk``
     - 248.3 ps
     - 200.5 ps
     - 174.4 ps

For ``pcs_clk`` at the slow corner the PHY's registers must therefore see the
edge 528.8 ps after the clock at ``pcs_top``'s pin, so that the 390 ps
budgets of the PHY ports hold as written. In the same run the skew of
``pcs_clk`` over the top's own registers is 75.0 ps, and the clock slew misses
its 60 ps limit on one leaf (see the open items).

Inside the top, each partition's clock pin is driven earlier than the top's
own registers by the partition's insertion delay, so that registers of both
levels see the edge together. The partition's views are written one corner a
session, each with that corner's delay beside it.

.. list-table:: Partition clock pin, wanted and measured
   :header-rows: 1

   * - Corner
     - Partition insertion delay (``port-route-3``)
     - Pin earlier than the top's registers (``top-eco-1``)
     - Partition port registers against the top's (``top-eco-1``)
   * - slow
     - 324.9 ps
     - 342.2 to 343.3 ps (pins 185.5 to 186.6 ps, top 528.8 ps)
     - +22.0 to +24.0 ps
   * - typical
     - 242.2 ps
     - not measured
     - not measured
   * - fast
     - 196.4 ps
     - 193.6 to 194.7 ps (pins 136.6 to 137.7 ps, top 331.3 ps)
     - +37.9 to +39.2 ps

The insertion delays are the mean arrival over all the partition's registers,
while the last column is from ``make flat-timing`` on the port registers
alone, which are clocked later than that mean. A chip that places
``pcs_port`` on its own must drive its clock pin early by the second column.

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
four partitions, which synchronize it separately.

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

.. list-table:: Chains (``make port-scan``, ``make top-scan`` on ``port-route-3`` and ``top-eco-1``)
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
they are the M9 straps (1.6 µm wide, a VDD and VSS pair every 10.8 µm), which
also connect to each partition's M8 straps. The 3% static drop allowed per
rail is shared between the levels, 0.5% to the partition and 2.5% to the top.

The drop at the top is computed with the chip's bumps as the sources. Each
bump pad is modelled as points on every M9 strap of its rail that runs under
it. ``scripts/bump_sources.py`` writes the points into the top's sign-off
configuration. The array is being redesigned, so the table below gives the
array of the current run and is to be replaced, with the drop figures, by the
one of the rebuild.

.. list-table:: Feed points of ``top-eco-1`` (pads 16 µm across, 50 µm pitch per rail)
   :header-rows: 1

   * - Rail
     - Pads (columns x rows)
     - Pad centres (µm)
     - Feed points on M9
   * - VDD
     - 36 (12 x 3)
     - x = 24.376 + 50 i, y = 16.15, 66.15, 116.15
     - 54
   * - VSS
     - 24 (12 x 2)
     - x = 36.876 + 50 i, y = 53.65, 103.65
     - 34

.. list-table:: Power and static drop (estimates, the register files have typical-only views)
   :header-rows: 1

   * - Level
     - Power, workload run
     - VDD drop
     - VSS drop
     - Limit
     - Run
   * - ``pcs_port``
     - 27.0 mW
     - 0.334% (2.34 mV)
     - 0.310% (2.17 mV)
     - 0.5%
     - ``port-route-3``
   * - ``pcs_top``, whole die
     - 135.8 mW
     - 2.49% (17.4 mV)
     - **5.97% (41.8 mV)** at ``u_port0``
     - 2.5%
     - ``top-eco-1``

The plan assumed 75 mW for the die. The VSS rail has fewer feed points than
VDD and misses its share, and M9 has not yet been sized from the measured
power.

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
   * - clock trunks off their layers
     - 258.23 µm off M5 and M6 (pcs_port), 918.59 µm off M6 and M7 (pcs_top,
       mostly on the partition clock trunk)
     - ``make handoff`` on ``port-route-3``, ``top-eco-1``
   * - cell padding in the partition
     - 3 cells closer than one site, left by the slew ECO
     - ``make handoff`` on ``port-route-3``
   * - partition utilization
     - 54.75% against 52%
     - ``port-route-3``
   * - VSS drop at the top
     - 5.97% against 2.5%
     - ``top-eco-1``
   * - clock slew at the top
     - 93.9 ps on 12 register clock pins of one leaf, limit 60 ps
     - ``top-eco-1``
   * - DRC of the top's power grid
     - M6.W.2 (760 markers), V8.AUX.1 (14 markers)
     - ``top-eco-1``
   * - flat hold
     - -1.6 ps at the fast corner on 8 endpoints inside the partitions
     - ``make flat-timing`` on ``port-route-3``, ``top-eco-1``
   * - reset pin into the partitions
     - not followed by the sign-off command's reset check
     - ``top-eco-1``
   * - top pins on M5
     - the specification asks for M7
     - ``top-eco-1``
   * - abstract of ``pcs_top``
     - not written
     -

The top was synthesized before the partition's views were written again after
the partition's slew ECO, so its netlist was mapped against the earlier copy.
Its own sign-off run read the views that are handed off.
