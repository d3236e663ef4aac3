Integration of gemsbok-pcs
==========================

``pcs_top`` is delivered as one hard block for the chip. It contains four
placements of the hardened partition ``pcs_port`` (``u_port0`` to
``u_port3``), each port's transport framing and two packet buffers, and the
configuration decoder. The chip places ``pcs_top`` with its PHY edge (south)
against the four PHYs and its fabric edge (north) towards the fabric. This note
gives what the chip team needs to place, clock, reset, test and power the block.
The ports and registers themselves are specified in *Interface of gemsbok-pcs*.

The measured figures here are from run ``clean-24``, the ``make signoff`` run
of commit 2e0a38b on a clean checkout (release 1.6), where a table or sentence
says so, and otherwise from the earlier runs named there: ``clean-15``
(commit 032e293, release 1.4), ``clean-10`` (commit ba7c053, release 1.2),
``clean-6`` (commit abe84e8, release 1.1) and ``clean-3`` (commit 0b4999b).
Run ``clean-24`` gives SIGNOFF PASS at both levels (28 checks passed at
``pcs_port``, 29 at ``pcs_top``) with every project check passing, flat
timing included, and the three layout rules at zero at both levels.
``scripts/integration_tables.py`` writes the tables that name a run from that
run's routed databases, LEF, reports and sign-off results. Release 1.6 lays
out both levels anew from the RTL with five defects of release 1.5 repaired.
Release 1.4 added spare groups at both levels and revision straps in the
partition, rebalanced the clock trees and counted the partition's port
budgets from its registers' mean arrivals. Release 1.2 added register clock
gates inside the lanes and a clock tree of small buffers
(``runs/power_recovery.rst``). Between ``clean-3`` and ``clean-6`` only the
clock trunks changed: they are laid as fixed wiring before detailed routing
(``runs/trunk_stacks.rst``). The open items are listed at the end.

Hand-off set
------------

The hand-off is release 1.6 (commit 2e0a38b, run ``clean-24``): revision
``0x7B05`` of the partition (``STATUS.lock_lost`` and ``ID`` = ``0x7B05``,
*Interface of gemsbok-pcs*, Lock loss flag) built from its RTL at both levels
and laid out anew, with five defects of release 1.5 repaired in the RTL and in
the hand-off (the design review, rows D1 to D5). The partition's SDC files
now find the port budget procedures beside them. The partition keeps its spare
groups and its revision straps for ``ID[7:0]`` (*Interface of gemsbok-pcs*,
Revision straps), so later revisions can again be made in the metal layers
alone: a strap's net moves to the other cell of its pair, and a small logic
change is wired from the spare gates and flops of the nearest groups. Release
1.5 made revision ``0x7B05`` that way from eleven such cells; release 1.6
builds the same function from its RTL. The tables below are from
``clean-24``'s databases. Run ``local-185f61aca8c4``, a ``make signoff``
without a run name of commit 185f61a (release 1.6, with the design,
constraint and flow files of 2e0a38b), gives the same verdicts, figures and
worst paths, and a plain ``make handoff`` of its build gives HANDOFF PASS.

``make handoff`` (``scripts/handoff.sh``) collects the views into
``build/handoff`` from the routed databases of both levels and writes
``build/handoff/MANIFEST``, which names the revision and each file's source
database, its sha256, the run and the commit. It hands off revision ``0x7B05``
as built for release 1.6, from the flow's ``base`` results of both levels.
``make signoff`` records the digests of both levels' files in
``runs/digests.csv`` under the run's name and writes that name into the build,
to ``build/orfs/signoff_run``. ``make handoff`` checks the build against the
digests of the run that the build names (``PORT_RUN`` and ``TOP_RUN`` name
other runs of ``runs/digests.csv``), and refuses a build that names no run or
whose files differ from those of its run. Releases 1.5 and 1.4 are handed off
by ``make handoff`` at their own commits, 07ad7c5 and 032e293. The manifest also lists the
hashes that the last sign-off run of each level recorded for its inputs, so
that a reader can see that the views are those that were judged. The target
fails while any of the three manufacturability rules counts a violation at
either level, or while a delivered SDC file does not load on its own, and
still writes every file it can.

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
   * - ``pcs_port/port_reference.tcl``
     - the port budget procedures that the partition's SDC files source
       (``constraints/port_reference.tcl``)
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
have no layout, so their cells are empty in both GDS files.

The partition's SDC files source ``port_reference.tcl`` from their own folder.
It defines ``port_reference``, ``port_input_delay`` and ``port_output_delay``,
which set every port budget of the partition. That file and the top's SDC
files source the sign-off command's ``/opt/signoff/sdc.tcl`` by its absolute
path, for ``at_mean_arrival``, which puts each port budget against the mean
clock arrival at the level's registers. The SDC files load as delivered only
where that command is installed. A chip flow without it needs the same
procedures, or a reference pin chosen by hand from the clock figures below.
On the routed netlist, the Tcl variable ``clock_tree_built`` must be set to 1
before the SDC files are read, so that the budgets take their reference
register. Without it they count from the ideal clock edge.
``make handoff`` reads each delivered SDC file in a fresh OpenROAD session,
from a working folder outside the project, on the delivered netlist and views
with the kit's slow corner, and fails on any error or warning while it is
read.

Floorplan
---------

Both levels have their origin at the lower left corner, and the tables give
coordinates for ``R0``, in which the PHY edge is the south edge. Every signal pin of both levels is a 24 x 216 nm rectangle on M5 at the die
edge, on an M5 track.

.. generated by scripts/integration_tables.py: outlines

.. list-table:: Outlines (run ``clean-24``)
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Signal layers
     - Supply pins
   * - ``pcs_port``
     - 147.744 x 75.060 µm
     - 145.584 x 72.900 µm, 1.08 µm in from the die
     - M1 to M6
     - VDD and VSS on M8, horizontal
   * - ``pcs_top``
     - 610.848 x 133.920 µm
     - 608.688 x 131.760 µm, 1.08 µm in from the die
     - M1 to M7
     - VDD and VSS on M9, vertical

.. end of generated table outlines

Partition
~~~~~~~~~

.. generated by scripts/integration_tables.py: port-pins

.. list-table:: Pins of ``pcs_port`` (pin centres, x from the partition's west edge, run ``clean-24``)
   :header-rows: 1

   * - Edge
     - Pins
     - x (µm)
     - Layer
   * - south
     - ``phy_rx_data[19:0]``, ``phy_tx_data[19:0]`` (lane 0)
     - 8.844 to 33.996, 39.900 to 67.980
     - M5
   * - south
     - ``phy_tx_data[39:20]``, ``phy_rx_data[39:20]`` (lane 1)
     - 79.788 to 107.868, 113.772 to 138.876
     - M5
   * - north
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 11.820, 13.500 to 25.116, 26.796 to 38.412
     - M5
   * - north
     - ``tp_link_active``, ``tp_rx_*``
     - 41.388, 41.820 to 70.908
     - M5
   * - north
     - ``pcs_clk``, ``pcs_rst_n``
     - 73.116, 74.604
     - M5
   * - north
     - ``tp_tx_*``
     - 76.812 to 106.380
     - M5
   * - north
     - ``reg_req_*``, ``reg_rsp_*``
     - 109.308 to 125.148, 125.772 to 135.948
     - M5

.. end of generated table port-pins

The abstract blocks M1 to M5 and M8 over the whole outline, apart from the
pins. M6 is blocked in bands between the reserved tracks. Every third M6 track
of the partition, counted from its first track, is reserved for the top. That
is a track every 0.192 µm. Each band stops 0.048 µm (half a wire and one
spacing) from a reserved track's centre, so a top wire on the track sees its
own spacing to the band. Inside the partition the reserved tracks carry a
routing blockage, and the power grid's M6 pads sit between them. M7 is open
except for the power via pads, which the abstract carries as obstructions.

.. generated by scripts/integration_tables.py: port-abstract

.. list-table:: Abstract of ``pcs_port`` (``pcs_port.lef``, run ``clean-24``)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - layers blocked over the whole outline
     - M1 to M5 and M8
   * - M6 obstruction bands
     - 391, each across the whole width
   * - reserved M6 tracks
     - 391 of 1,173, the first at y = 0.016 µm
   * - M7 obstructions (power via pads)
     - 11,664 (5,832 of 0.032 x 0.032 µm and 5,832 of 0.032 x 0.054 µm)
       from 5,832 supply via stacks through M7

.. end of generated table port-abstract

``scripts/check_partition_lef.py`` holds the abstract to the database it was
written from. It fails on any M6 shape that comes within 0.048 µm of a
reserved track, on any M6 shape of the partition's own that no band covers,
on any M7 shape that is not one of the supply vias' pads, and on any such pad
that the abstract leaves open. On ``clean-15`` it passes with the counts of
the table above. ``make check-partition-lef-bad`` plants one fault of each kind
and expects each to fail.

The supply pins are M8 straps 80 nm wide from x = 1.08 to 146.664 µm, in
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
     - x = 2.160 + 152.928 N (2.160, 155.088, 308.016 and 460.944), y = 6.912
   * - ``u_transportN/u_rx_buffer``
     - ``fakeregfile_128x64``
     - ``R0``
     - x = 65.517 + 152.928 N, y = 88.560 (lower left)
   * - ``u_transportN/u_tx_buffer``
     - ``fakeregfile_128x64``
     - ``MY``
     - x = 78.205 + 152.928 N, y = 88.560 (lower left of the mirrored macro)

The channels between the partitions are 5.184 µm wide. The partitions sit at
a multiple of the M6 pitch (6.912 µm is 108 pitches), so their reserved tracks
are tracks of the top's own M6 grid.

.. generated by scripts/integration_tables.py: top-pins

.. list-table:: Pins of ``pcs_top`` (pin centres, x from the die's west edge, run ``clean-24``)
   :header-rows: 1

   * - Edge
     - Pins
     - x (µm)
     - Layer
   * - south
     - ``phy0_rx_data[19:0]``, ``phy0_tx_data[39:0]``,
       ``phy0_rx_data[39:20]`` (port 0)
     - 11.004 to 36.156, 42.060 to 110.028, 115.932 to 141.036
     - M5
   * - south
     - ``phy1_rx_data[19:0]``, ``phy1_tx_data[39:0]``,
       ``phy1_rx_data[39:20]`` (port 1)
     - 163.932 to 189.084, 194.988 to 262.956, 268.860 to 293.964
     - M5
   * - south
     - ``pcs_clk``, ``pcs_rst_n``
     - 304.428, 306.444
     - M5
   * - south
     - ``phy2_rx_data[19:0]``, ``phy2_tx_data[39:0]``,
       ``phy2_rx_data[39:20]`` (port 2)
     - 316.860 to 342.012, 347.916 to 415.884, 421.788 to 446.892
     - M5
   * - south
     - ``phy3_rx_data[19:0]``, ``phy3_tx_data[39:0]``,
       ``phy3_rx_data[39:20]`` (port 3)
     - 469.788 to 494.940, 500.844 to 568.812, 574.716 to 599.820
     - M5
   * - north
     - ``fab0_rx_*``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``fab0_tx_*``
       (port 0)
     - 8.076 to 67.164, 70.140 to 75.660, 76.428 to 81.948, 84.876 to
       144.012
     - M5
   * - north
     - ``fab1_rx_*``, ``scan_in[15:8]``, ``scan_out[15:8]``,
       ``fab1_tx_*`` (port 1)
     - 161.004 to 220.092, 223.068 to 228.588, 229.356 to 234.876,
       237.804 to 296.940
     - M5
   * - north
     - ``scan_en``, ``scan_in[39:32]``
     - 299.436, 299.964 to 303.948
     - M5
   * - north
     - ``fab_clk``, ``fab_rst_n``
     - 304.428, 306.444
     - M5
   * - north
     - ``scan_out[39:32]``
     - 306.924 to 311.436
     - M5
   * - north
     - ``fab2_rx_*``, ``scan_in[23:16]``, ``scan_out[23:16]``,
       ``fab2_tx_*`` (port 2)
     - 313.932 to 373.020, 375.996 to 381.516, 382.284 to 387.804,
       390.732 to 449.868
     - M5
   * - north
     - ``fab3_rx_*``, ``scan_in[31:24]``, ``scan_out[31:24]``,
       ``fab3_tx_*`` (port 3)
     - 466.860 to 525.948, 528.924 to 534.444, 535.212 to 540.732,
       543.660 to 602.796
     - M5

.. end of generated table top-pins


Each ``phyN`` bit sits straight below the same bit of ``u_portN``.
The top routes its own signals on M1 to M7 and may use the reserved M6
tracks over the partitions. In ``clean-3`` it has no wire on M6 or M7 inside
any partition outline, so those tracks and M7 are free there. Note that no
abstract of ``pcs_top`` is delivered yet, so the chip cannot route over the
block on these layers until one is written.

.. generated by scripts/integration_tables.py: top-wire

.. list-table:: Wire of ``pcs_top`` on M6 and M7 over the partitions (run ``clean-24``)
   :header-rows: 1

   * - Over
     - M6 (µm)
     - M7 (µm)
   * - ``u_port0``
     - 0.0
     - 600.5
   * - ``u_port1``
     - 0.0
     - 450.4
   * - ``u_port2``
     - 0.0
     - 600.5
   * - ``u_port3``
     - 0.0
     - 300.2
   * - whole die
     - 33,666.8
     - 5,406.6

.. end of generated table top-wire

Clocks
------

``pcs_clk`` (969.697 ps) enters at the south edge and ``fab_clk`` (1250 ps)
at the north edge. They are asynchronous, and every crossing between them is
inside ``pcs_top``. Each port budget counts from the mean clock arrival at the
registers of its own level, so the chip must drive each clock pin earlier
than the registers outside the block by the block's insertion delay at that
corner.

.. generated by scripts/integration_tables.py: top-insertion

.. list-table:: Insertion delay of ``pcs_top`` (mean of early and late arrival at its own registers, run ``clean-24``)
   :header-rows: 1

   * - Clock
     - slow, typical, fast
   * - ``pcs_clk``
     - 485.5 ps, 387.3 ps, 332.7 ps (mean over the top's own registers)
   * - ``fab_clk``
     - 256.4 ps, 198.4 ps, 164.9 ps

.. end of generated table top-insertion

The PHY's registers must see the ``pcs_clk`` edge that long after the clock
at ``pcs_top``'s pin, so that the 390 ps budgets of the PHY ports hold as
written. In ``clean-3`` the layout check (``make check-layout-top``) reads
the late arrival of ``pcs_clk`` at the top's registers as 517.5 ps on average
at the slow corner (499.6 to 541.3 ps). The skew there, taken as the spread
of late arrivals, is 41.7 ps on ``pcs_clk`` and 36.9 ps on ``fab_clk``. The
worst clock slew at the top is 31.6 ps at the typical corner. In ``clean-6``
the mean arrivals are 485.8, 382.1 and 321.2 ps (``pcs_clk``) and 246.3, 193.5
and 163.6 ps (``fab_clk``), the skews 43.1 and 43.9 ps, and the worst slew
38.6 ps. ``clean-15``'s figures are in the tables above and in the
specification's top clock table: the layout check reads 512.5 ps on average
(493.0 to 536.4 ps) and skews of 43.4 ps (``pcs_clk``) and 40.6 ps
(``fab_clk``), and the worst slew at the top is 44.7 ps (sign-off).

Inside the top, each partition's clock pin is driven earlier than the top's
own registers by the partition's insertion delay, so that registers of both
levels see the edge together. The pins are fed by a trunk from the port (a
BUFx24 at the port for each half of the die), and the top's own tree hangs
off that buffer through a delay chain, 6 ``BUFx4`` stages in ``clean-3``
and 10 ``BUFx24`` stages since release 1.2 (``clean-10``), whose cells carry
trunk via stacks at both pins. In ``clean-3`` the partition pins see the edge
at 172.8 to 175.1 ps at the slow corner, 342.4 to 344.7 ps before the mean
late arrival at the top's registers. The partition's views are written one corner a session, each
with that corner's delay beside it.

.. generated by scripts/integration_tables.py: partition-clock-pin

.. list-table:: Partition clock pin, wanted and measured (run ``clean-24``)
   :header-rows: 1

   * - Corner
     - Partition insertion delay
     - Partition registers against the top's (``make flat-timing``)
   * - slow
     - 295.1 ps
     - 6.3 to 11.2 ps
   * - typical
     - 224.8 ps
     - not timed flat
   * - fast
     - 185.0 ps
     - 1.2 to 5.3 ps

.. end of generated table partition-clock-pin

The insertion delays are the mean arrival over all the partition's
registers, from its timing views. In ``clean-15`` the partition's clock
skew is 32.2 ps at the slow corner, and its worst clock slew is 40.9 ps, both
from sign-off (``clean-10``: 64.5 ps and 44.4 ps). The partitions' registers
run 7 to 14 ps ahead of the top's own (second column), against 11 to 15 ps in
release 1.2, where the top's delay chain moved in whole ``BUFx24`` stages; it
now ends in finer steps of Vt flavour (``runs/clock_balance.rst``). A chip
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
   * - top framing, configuration decoder, held read response
     - reset
     - held in reset by the buffer handshake
   * - top counters (``0x10`` to ``0x14``), transmit credit counts
     - reset
     - unchanged
   * - packet buffers of all four ports
     - emptied
     - emptied
   * - ``fabN_tx_ready``, ``fabN_rx_valid``
     - 0 from at most 5 ``pcs_clk`` plus 4 ``fab_clk`` cycles after the pin
       falls until the handshake ends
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

.. generated by scripts/integration_tables.py: chains

.. list-table:: Chains (``make port-scan`` and ``make top-scan``, run ``clean-24``)
   :header-rows: 1

   * - Chains (``scan_in`` and ``scan_out`` bits)
     - Clock
     - Flops
     - Output
   * - ``8N`` to ``8N+6`` (partition N's first chain)
     - ``pcs_clk``
     - 623 each
     - inverted
   * - ``8N+7``
     - ``pcs_clk``
     - 624
     - not inverted
   * - 32
     - ``pcs_clk``
     - 605
     - inverted
   * - 33 to 35
     - ``pcs_clk``
     - 606 each
     - not inverted
   * - 36
     - ``fab_clk``
     - 372
     - not inverted
   * - 37 to 39
     - ``fab_clk``
     - 373 each
     - inverted

.. end of generated table chains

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
they are M9 straps 1.6 µm wide, one of each rail every 5.664 µm (a 27th of
the 152.928 µm partition pitch; 5.648 µm before release 1.4), with a VDD and a VSS strap either side of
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
     - x = 20.424 + 30 i µm (i = 0 to 19), y = 16.96 + 25 j µm (j = 0 to 4)
   * - rail
     - VDD where i + j is even, VSS where it is odd, 50 pads each
   * - feed points on M9
     - 630 on VDD, 640 on VSS (run ``clean-15``)

.. generated by scripts/integration_tables.py: power

.. list-table:: Power and static drop, run ``clean-24`` (estimates, the register files have typical-only views)
   :header-rows: 1

   * - Level
     - Power, workload run
     - VDD drop
     - VSS drop
     - Limit
   * - ``pcs_port``
     - 21.71 mW (3.16 mW clock)
     - 0.266% (1.86 mV)
     - 0.246% (1.72 mV)
     - 0.5%
   * - ``pcs_top``, whole die
     - 114.4 mW (4.42 mW clock)
     - 0.902% (6.31 mV)
     - 0.971% (6.80 mV)
     - 2.5%

.. end of generated table power

The top's power counts each partition at the 21.72 mW of the partition's own
run. In ``clean-3`` the drops were 0.340% / 0.352% and 1.30% / 1.31%.

Register bus and configuration packets
--------------------------------------

The chip reaches every register through the fabric ports. A configuration
packet (type 2 read, type 3 write) written into ``fabN_tx`` becomes one
request on port N's register bus, or on the top's own registers, and is never
sent on the line. A read is answered by a header-only packet of type 4 on
``fabN_rx``, and a write gets no response. The fabric may write requests back
to back. They are carried out in order, and a read waits, with the link
packets behind it, while the previous response is held.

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
``0x4000007B050042F4`` (``ID`` = ``0x7B05`` in the data field, HEC ``0xF4``).
A write of ``0x0001`` to ``CONTROL``
(FEC off, port enabled) with tag ``0x0043`` is ``0x30000100010043B5``. The
header layout, the HEC and the register map are in the interface document
(pcs_top, Transmit and Receive, and pcs_port, Registers), which also bounds
the response time.

What is open
------------

Nothing is in ``signoff/pending``. Thin places:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - hold at FF, ``pcs_port`` / ``pcs_top`` / flat
     - +5.4 / +8.7 / +5.4 ps (release 1.2: +8.0 / +6.8 / +4.8 ps)
     - ``clean-15``
   * - setup at SS, ``pcs_port`` / ``pcs_top`` / flat
     - +78.8 / +155.7 / +77.1 ps (release 1.2: +50.6 / +110.1 / +104.1 ps)
     - ``clean-15``
   * - abstract of ``pcs_top``
     - not written
     -

The rule check of ``clean-15`` counts no trunk wire off its layers (115 trunk
nets at the partition, 70 at the top) and no padding violation at either
level. It finds no partition shape on a reserved M6 track, and at the top
every reserved track of the four partitions is open with its clearance. It
gives SLVT shares of 30.83% for the partition and 27.76% for the top
(``clean-10``: 30.48% and 28.83%).
