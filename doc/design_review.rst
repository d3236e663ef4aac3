Design review
=============

The plan was reviewed against the requirements before design work began, by
readers who had no part in it. Each finding below was shown with a concrete
failing case. R1 to R10 and m1 to m2 are from the first review, R11 to R13
from a second review of the corrected plan. Every fix is part of the
specification, and each row names the run that must cover it. Bench runs are
selected with ``+test=`` on the partition bench (``pcs_port_tb``) or the top
bench (``pcs_top_tb``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A codeword with three symbol errors is found uncorrectable only when
       its Chien pass ends, about 67 cycles into the read, after blocks 1 to
       22 had left unmarked. The descrambler also carries the last 58 bits of
       a bad codeword into the next codeword's first block.
     - serious
     - ``tp_rx`` carries a verdict per codeword pair after the pair's last
       block, and the top commits a packet only when every pair it touched
       is good. The partition marks the first block after a bad codeword and
       the first block after lock is regained.
     - Error runs of both benches (``+test=...``): three and more symbol
       errors that the decoder reports, and errors in the last 58 bits of
       block 23. No packet that touches them reaches the fabric, and each is
       counted. About 30% of random three-symbol patterns decode to another
       codeword and cannot be seen by any two-error decoder, so the runs
       check those only for consistent counts.
   * - R2
     - One correctable error in a marker byte (symbols 190 to 193) made the
       two lanes' sequence numbers disagree, because the marker is corrected
       only about 64 cycles into the read that the comparison starts. With FEC
       off every marker bit error did the same.
     - serious
     - Codeword lock and lane alignment run from predicted markers and are
       dropped only after consecutive mismatches (the count is in the
       interface document).
     - Marker run of the partition bench: one symbol error in each marker
       field at 0 and 32 cycles of skew, FEC on and off. No block is lost,
       no relock occurs, and ``MARKER_MISMATCH`` counts each error.
   * - R3
     - Counted in whole cycles the worst block took 98 to 100 cycles against
       the 96.2 planned: a codeword at word offsets 17 to 19 ends in the
       81st PHY word, a burst-fed syndrome unit drained for three cycles, and
       lane 1's first block leaves a cycle after lane 0's.
     - serious
     - The syndromes take the aligned stream as it arrives and the first
       SRAM read is issued during the key equation. The latency table gives
       98 cycles with two to spare.
     - Latency run of the partition bench: all five word phases, both lanes,
       FEC on, 0 and 32 cycles of skew, printing ``FIGURE
       rx_latency_cycles``.
   * - R4
     - A registered valid and ready on ``tp_tx`` took two cycles to stop the
       top and one more for its valid, so three blocks reached a full
       striping buffer. The line takes only 0.58 blocks per cycle, so this
       happens in ordinary traffic.
     - serious
     - ``tp_tx`` runs on credits, one per freed striping entry, with eight
       initial credits against a four-cycle round trip.
     - Workload runs of both benches at full fabric rate over many
       codewords. Every block reaches the line in order and ``FIGURE
       line_bits_per_cycle`` reads 40.
   * - R5
     - Committing a 33-word packet moved a published Gray pointer by 33 (three
       bits at once), so the fabric side could read stale words. A reset of
       one side cleared a published pointer that the other side still used.
     - serious
     - The published commit pointer walks one step per cycle. Pointers that
       cross hold through their own reset until the other side acknowledges.
       An RTL assertion checks one bit of change per cycle.
     - Top bench: maximum-length packets back to back, and each reset alone
       at its minimum length in each cycle of a transfer between the
       clocks. The assertion is active in every run.
   * - R6
     - With FEC off or a port disabled at reset, gated flops saw no edge and
       kept unknown state. FEC switched on mid-codeword decoded from a partial
       syndrome and could flip two good symbols. Checking with FEC off was
       impossible with the whole decoder gated.
     - serious
     - Every gate enable is ORed with reset. FEC changes only at a codeword
       pair boundary and travels with the codeword. A port disable acts at
       once and drops the link (see R12). The syndrome unit is never gated.
     - Four-state reset simulation with FEC off and ports disabled
       (``make reset-x``, both levels and the partition's netlist: no
       unknown control output), gate-level bench runs from random starts
       (gatesim in each level's whole sign-off run, passed at both levels
       in ``clean-3``), and a run that toggles FEC under traffic with errors
       injected (``fec_toggle``).
   * - R7
     - Register access depended on the port state. With the framing gated the
       enabling write could not be read back, and with a lane that never
       locks, link packets filled the transmit buffer and configuration
       packets waited behind them.
     - serious
     - The configuration path works in every port state, and link packets
       are discarded and counted while the link is not active.
     - Register run of the top bench with the port disabled, with a lane
       that never locks, and with the transmit buffer full of link packets.
       Each request is answered within the bound of the interface document.
   * - R8
     - The partition's own clock tree (about 200 ps) was missing from the
       boundary budgets. A PHY output path could pass the partition's
       sign-off with 530 ps while the top leaves about 320 ps, and the PHY and
       transport inputs missed hold at the top at FF.
     - serious
     - The top's tree drives each partition's clock pin early by the
       partition's insertion delay, and the partition's budgets are derived
       against the clock at its registers.
     - Flat timing across both levels (``make flat-timing``), slow and fast
       corners, listing the clock arrival at the port registers. In
       ``clean-3`` the partition's views give 296.1 ps at the slow corner and
       181.1 ps at the fast corner, and the partition meets hold by +15.6,
       +12.5 and +5.2 ps at SS, TT and FF. The flat figures of ``clean-3``
       are tabled in the integration note (Clocks).
   * - R9
     - Each M5 to M8 crossing needs a via stack with pads on M6 and M7. A
       1.6 µm M8 strap covers 25 M6 tracks, 8 of them reserved, so partition
       metal sat on reserved tracks and M7 was not open.
     - serious
     - M6 pads only between reserved tracks, more crossings to carry the
       current, and the M7 pads carried as obstructions in the abstract.
       The rule script counts any partition shape on a reserved track.
     - Rule script on the routed partition (``make check-layout-port``),
       seen to fail on a copy with a via on a reserved track (``make
       check-layout-bad``). In ``clean-3`` it counts no shape on a reserved
       track.
   * - R10
     - Fed from one point per bump at 50 µm, a die of about 75 mW (28 mW of
       it SRAM) reads about 2.2% at the top against 2% planned, while the
       partition needs only about 0.3% of its 1%.
     - serious
     - The drop is split 0.5% to the partition and 2.5% to the top. Bumps are
       modelled as points on the M9 straps under each 16 µm pad, and M9 is
       sized from the first power figure.
     - ``signoff run`` IR step at both levels. In ``clean-3`` the partition
       drops 0.340% on VDD and 0.352% on VSS. The top's M9 is now sized
       (1.6 µm straps every 27th of the partition pitch, fed from an array
       of 16 µm bump pads at 30 x 25 µm pitch), and drops 1.30% on VDD and
       1.31% on VSS in ``clean-3`` (integration note, Power). The first full pass dropped 5.97% on VSS at the top.
   * - m1
     - The fabric headroom was stated as 1.38. 51.2 Gb/s against 38.3 Gb/s
       is 1.34.
     - minor
     - Corrected in the plan and derived in the specification.
     - No run. The figure is arithmetic.
   * - m2
     - The 126 x 63 µm outline gave 53.1% with the plan's own figures,
       before the swap to scan flops added 0.073 µm² per flop.
     - minor
     - The core is sized from the cell area after the scan swap, with
       127 x 64 µm as the first figure.
     - Utilization measured by the floorplan check script on the first
       placed partition. The core is now sized from the scan netlist's cell
       area times the routed growth of 1.040, and in ``clean-3`` the routed
       partition reads 51.56% on a die of 11,057 µm², inside the locked
       outline goal of 10,500 to 11,500 µm².
   * - R11
     - A bad verdict on a link packet rewound the receive buffer and also
       deleted the configuration read response written behind it, so the
       read was never answered.
     - serious
     - The response stays in a holding register until the commit point
       passes its copy, and is written again after a rewind. It commits at
       once when nothing is uncommitted.
     - The top's unit bench (``tests/unit/top_units_tb.sv``) writes a
       response behind a packet, gives that pair a bad verdict and requires
       the response exactly once. The top bench's ``bad_pairs`` run issues
       reads while packets touching uncorrectable codewords are in flight;
       it cannot see whether a response was queued behind a dropped packet,
       so it covers the case only statistically.
   * - R12
     - Disabling a port in mid-packet left the top waiting for a verdict and
       for credits that never came.
     - serious
     - ``tp_link_active`` is registered at the partition. When it falls, the
       top drops its uncommitted receive packets and the rest of an open
       transmit packet, and the partition flushes the striping buffer and
       returns every credit.
     - Top bench ``link_drop``: a port disabled in mid-packet by a
       configuration write and enabled again. Nothing hangs, the drops are
       counted, and the next packet passes. Partition bench ``credits``:
       the link dropped with blocks in the striping buffer returns every
       credit, and blocks given while ``tp_link_active`` is low never reach
       the line.
   * - R13
     - The asynchronous assertion of reset reached the synchronous-reset
       flops untimed, so flops of one domain could leave their state in
       different cycles.
     - serious
     - The reset synchronizer asserts and releases on its domain's clock, so
       the whole internal reset net is timed. The added cycles are counted
       in the minimum reset lengths.
     - Reset runs of both benches (``resets``, ``pcs_reset``,
       ``fab_reset``, ``both_resets``) at the minimum lengths, alone and
       together. In static timing the reset pins reach only the first
       synchronizer stages, under the 0.9 ns bound, and every internal reset
       net is an ordinary timed path (``signoff run --early``: constrained
       and exceptions pass at both levels). The four-state reset simulation
       (``make reset-x``) passes at both levels. The partition's own run
       (``clean-3``) checks its reset synchronizer, and at the top the
       crossing into each partition's reset pin is taken by an ``other``
       entry with its written reason, so crossings pass at the top.

Revision 0x7B04
---------------

The work order for revision ``0x7B04`` (``CONTROL.counters_hold``, made as an
ECO on release 1.2's routed partition) was read for faults against the
requirements before it was issued. E1 to E5 are its serious findings and e1
to e4 minor ones, each folded into the order. Runs are named as in
``runs/runs.csv``, and ``runs/eco_counters_hold.rst`` records the ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A rebuild of release 1.2 on another machine gives clean-10's digests
       for the databases, final netlists and views, but not for the GDS
       (date records) or the synthesis netlists (source paths in
       attributes), so an ECO could not show that it starts from the
       released design.
     - serious
     - The GDS is compared with its BGNLIB and BGNSTR dates zeroed and the
       synthesis netlists without their source attributes, and the ECO starts
       from the database that the same run rebuilt.
     - ``make release-digests`` (a step of ``make signoff``) against
       clean-10's records in ``runs/digests.csv`` and
       ``runs/release_digests.csv``, and ``make release-digests-bad``, which
       must name a GDS changed outside its dates and a netlist with one gate
       changed. The ECO configuration's ``[frozen]`` start is that run's
       database.
   * - E2
     - Copying the hold into each ``event_counter`` would bring the cones of
       all 112 counter bits into the patch, past the 200 cells allowed.
     - serious
     - The events are gated at the 13 event capture registers of
       ``port_regs``, so only those, the new register and ``rsp_rdata[3:0]``
       change.
     - ``eco/cone_patch.py`` report (18 registers, 133 cone cells) and the
       ``cells_added`` goal of ``signoff/pcs_port_eco.toml`` (at most 154).
   * - E3
     - The route of ``flow/scripts/eco_slew.tcl`` destroys every unfixed
       wire on DRT-1231, which reroutes the whole partition.
     - serious
     - The ECO has its own route (``eco/pcs_port_eco.tcl``): on DRT-1231
       only the wiring of the named pin's net is taken out.
     - ``nets_rerouted`` goal of ``signoff/pcs_port_eco.toml`` (at most
       600) in every ``make signoff`` run.
   * - E4
     - For five of the seven counters the hold's first and last cycle
       cannot be seen at the pins, so a bench cannot check the boundary.
     - serious
     - The interface document defines the boundary at the register block's
       event inputs and gives it at the pins for ``ERROR_BLOCKS``, as a
       number of cycles after the request of the write of ``CONTROL``.
     - Partition bench ``+test=counters_hold``: errored blocks in the cycle
       before, at and after both boundaries, and the other six counters over
       the whole hold.
   * - E5
     - The top's tree is balanced to the partition's insertion delay and
       its hold at FF is +6.8 ps, so a partition whose views move could not
       be fixed at the top under the top's target of no change.
     - serious
     - The partition's ECO must keep the insertion delay in its views within
       1 ps and its boundary arcs within 2 ps of release 1.2's at each
       corner. A change still needed at the top becomes a scripted top ECO
       with its own goals.
     - ``make eco-views`` and ``make eco-views-bad``, the sign-off of
       ``signoff/pcs_top_eco.toml`` and the flat timing with the ECO
       partition (``make eco-flat-timing``).
   * - e1
     - A write of ``CONTROL`` also sets ``port_enable`` and ``fec_enable``,
       so setting the hold with ``0x0008`` disables the port.
     - minor
     - The interface document gives the read-modify-write procedure.
     - Partition bench ``+test=counters_hold``: writes of ``CONTROL`` that
       change ``fec_enable`` and ``port_enable`` with the hold on.
   * - e2
     - A fabric reset does not reach the partitions, so a hold could be
       thought cleared by it.
     - minor
     - The interface document states that only ``pcs_rst_n`` clears the
       hold.
     - Partition bench ``+test=counters_hold`` (port reset while held), top
       bench ``+test=pcs_reset``, ``fab_reset`` and ``both_resets`` (every
       port held through the reset rounds, ``CONTROL`` read after them).
   * - e3
     - The top's own counters (``0x10`` to ``0x14``) keep counting during a
       hold, so a bad pair shows in ``RX_DROPPED`` but not in
       ``CW_UNCORRECTABLE``.
     - minor
     - The interface document says so, with that example.
     - Top bench ``+test=bad_pairs`` with ports 1 and 3 held.
   * - e4
     - ``ID`` must tell the revisions apart.
     - minor
     - ``ID`` reads ``0x7B04`` in the new revision.
     - ``ID`` reads in the partition bench (``+test=registers``, ``resets``)
       and in the top bench (``+test=config``, ``response_bound``).

Release 1.4
-----------

The work order for release 1.4 (revision ``0x7B04`` built again from its RTL
as the next base, with spare cells, revision straps and rebalanced clock
trees) was read for faults against the requirements before it was issued. B1
to B4 are its serious findings and b1 to b5 minor ones, each folded into the
order.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Spare flops with SI and SE tied are on no chain, so ``port-scan``,
       ``top-scan`` and the floorplan check's scan items fail.
     - serious
     - Spare flops are stitched into the chains with SE on ``scan_en`` and
       D tied, before the chains are made (``flow/scripts/post_global_place.tcl``).
     - ``make port-scan`` and ``make top-scan`` (every chain shifted, spare
       flops included), ``scripts/check_floorplan.py`` in CI and
       ``make check-spares-port`` / ``check-spares-top`` (each spare flop on
       a chain, SE on ``scan_en``, CLK on a clock net).
   * - B2
     - A port budget reference taken as one number (``mean_clock_arrival``)
       is right at one corner only. The flow reads the SDC with both corners
       loaded, where a figure taken at SS is about 154 ps off at FF, which
       hides the port inputs' hold from repair.
     - serious
     - Each budget counts from the registers' mean late or early arrival,
       through a named register and its distance from the mean
       (``constraints/port_reference.tcl``, the specification's Port
       budgets). With one corner loaded it is exact, and with both it is
       exact where the check binds.
     - ``make port-reference`` (slow, fast, and both corners loaded, each
       check within 0.5 ps of the mean where it binds) and
       ``make port-reference-bad``, and the one-sink comparison in
       ``runs/port_reference.rst``.
   * - B3
     - Hold-buffer targets were set without the classes, and chain order
       reaches only the buffers on scan inputs (116 of the partition's
       2,484 before its hold ECO).
     - serious
     - Targets are read from the class table with a lever named for each
       class, and the flat hold margin at FF is kept.
     - ``make hold-classes`` (every buffer in one class) and
       ``make clock-targets`` (hold-buffer counts and flat hold against
       their targets), ``runs/clock_balance.rst``.
   * - B4
     - Release 1.3's ECO path adds, removes and legalizes cells and places
       fill again, so it can't make a metal-only change.
     - serious
     - A strap-flip trial on a scratch copy of the routed partition passes
       ``[frozen]`` with ``base_layers`` and ``placement`` kept. The mapping
       of a change onto spares is left to the next change.
     - ``make metal-trial`` and ``runs/metal_trial.rst``.
   * - b1
     - Groups placed only over the partitions' rows would leave the top's
       south strip of PHY buffers out of reach.
     - minor
     - The top's grid covers its own logic, the south strip included.
     - ``make check-spares-top`` (largest distance from a cell to a group).
   * - b2
     - Removing an interior group leaves every cell within reach of
       another, so such a bad input can pass.
     - minor
     - The bad input removes a corner group.
     - ``make check-spares-bad``.
   * - b3
     - A group with fewer than four flops can't hold a 4-bit counter.
     - minor
     - Each group holds four scan flops and the gates for a 4-bit counter
       with enable and clear.
     - ``make check-spares-port`` / ``check-spares-top`` (each group's
       contents).
   * - b4
     - A bench that signoff counts only for coverage and mutants would not
       stop a release when it fails.
     - minor
     - The FEC request bench is also a project step, on the RTL and on the
       partition's final netlist.
     - ``make fec-request-bench``, ``fec-request-bench-gates`` and
       ``fec-request-bench-bad``.
   * - b5
     - A simulation build that reads the RTL without the tie cells' models
       fails to elaborate, or reads ``ID`` as unknown.
     - minor
     - Every build that reads the RTL takes the tie cells' models.
     - ``make reset-x``, the unit tests, ``make fec-request-bench`` and the
       bench's ``+test=registers``.

Release 1.5
-----------

The work order for release 1.5 (revision ``0x7B05``, ``STATUS.lock_lost`` from
spare cells and ``ID`` bit 0 by strap, made in metal alone on release 1.4's
routed partition) was read for faults against the requirements before it was
issued. F1 to F5 are its serious findings and f1 to f5 minor ones, each folded
into the order.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A flag set from the counted event misses a loss during the counter
       hold, and one bit of ``lock_loss_step`` misses a loss on both lanes
       in the same cycle, since the step is the sum of the two lanes.
     - serious
     - The flag is set by ``lock_loss_step`` not zero, ahead of the hold
       gating (one NOR2 of both step bits in the gate list).
     - Partition bench ``+test=lock_lost`` (a loss while ``counters_hold``
       is 1 sets the flag and is not counted), and the equivalence check of
       ``pcs_port_eco`` against the synthesized patch.
   * - F2
     - Synthesis of the patched ``port_regs`` restructures the whole block,
       so it gives no separate term to map, and the change counted by hand
       needs more NAND, NOR, AOI and OAI gates than one spare group holds.
     - serious
     - The change is a gate list on release 1.4's own nets in the spare
       types (``eco/lock_lost_gates.tcl``), which reuses three decode nets of
       the base and is proved by equivalence. Each gate is mapped onto the
       nearest free spare of its type, and the new paths are timed by the
       sign-off run.
     - ``signoff/pcs_port_eco.toml`` (equiv, rtl, slack), and the cells
       taken and groups used in ``runs/eco_lock_lost.rst``.
   * - F3
     - A loss has no cycle at the pins, so a test one cycle before, at and
       after the clearing read's boundary can't be written there.
     - serious
     - The boundary is defined at the register block (*Interface of
       gemsbok-pcs*, Lock loss flag). At the pins, the read is swept across
       a loss one cycle at a time, and exactly one of the clearing read and
       the next read returns 1 in every step.
     - Partition bench ``+test=lock_lost`` (the sweep, with the flip of the
       outcome asserted).
   * - F4
     - The router moves neighbours and clock trunks on a routed database
       whatever their wire type, and neither ``[frozen]`` nor the
       trunk-layer rule would see a trunk moved within its layers.
     - serious
     - The ECO stage compares every net's wiring with release 1.4's, fails
       on any change to a trunk, and lists every other net that changed,
       clock nets included.
     - ``eco/wire_compare.py`` in ``make eco-port``, and
       ``make eco-wires-bad`` (a copy with one trunk's wires taken out must
       fail).
   * - F5
     - A reset of the top's ``fab_clk`` domain can drop the only response
       that reports a loss, after the read has cleared the flag.
     - serious
     - The interface document states the case and that firmware reads
       ``LOCK_LOSS`` after a fabric reset.
     - Top bench ``+test=fab_reset`` (a dropped response with bit 11 set,
       then ``STATUS`` reads 0 and ``LOCK_LOSS`` holds the loss).
   * - f1
     - The kit has no antenna rules.
     - minor
     - The ECO has no antenna step.
     - The sign-off's antenna check, N/A for the kit.
   * - f2
     - ``ID`` comes from ``PORT_ID_VALUE`` in ``pcs_pkg``, which the top's
       file list also reads.
     - minor
     - The RTL patch changes ``pcs_pkg``, and both ECO designs read the
       patched copy.
     - ``eco/pcs_port.json`` and ``eco/pcs_top.json``, ``ID`` tests at both
       levels.
   * - f3
     - Spare gates, tie nets and straps are dont_touch, so odb refuses to
       reconnect them.
     - minor
     - The ECO lifts the flag on the cells and nets it reconnects and sets
       it again.
     - ``eco/spare_eco.tcl``.
   * - f4
     - New loads on a chain's last flop would move that port's arc.
     - minor
     - The spare flop taken is one whose output feeds another flop's
       ``SI``.
     - ``make eco-port-scan`` and ``make eco-views`` (every boundary arc
       within 2 ps).
   * - f5
     - The metal-only trial covered bit 0 alone.
     - minor
     - The trial moves all eight straps on release 1.4's partition.
     - ``make metal-trial`` (``ID`` reads ``0x7BFB``), ``runs/metal_trial.rst``.

Release 1.6
-----------

Release 1.5 (commit 07ad7c5) showed five defects, each with a failing case:
four in the function and one in the hand-off. Release 1.6 repairs them in the
RTL of both levels and in the hand-off, and both levels are laid out again.
D1 to D5 are those defects. d1 to d4 are hazards of the repairs themselves,
found by working cases through the new response path and handshake.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With ``pcs_rst_n`` falling 30 to 66 ns after ``fab_rst_n``, the
       ``pcs_clk`` side waits in exit through its own reset, and
       ``fabN_tx_ready`` is 1 for about three ``fab_clk`` cycles while
       ``pcs_rst_n`` is low. A side that powers up in exit facing a peer in
       cleared never clears its pointers, and stale buffer words are read
       and carried out.
     - serious
     - Exit goes back to cleared on its own reset or when the peer is in
       hold, and runs only once the peer has left cleared. Run goes to hold
       on any flush of the peer. The reset sets the flush bit in every state,
       so a start from any power-up value passes through cleared and
       resolves in four-state logic.
     - ``make defect-tests`` (``d1_overlap``: the pcs pin 24 to 66 ns behind
       the fabric pin; ``d1_start``: all 16 pairs of start states, both pins
       at their minimum, both release orders, with stale pointers and a
       stale write in the buffer), ``make reset-x-gates`` (the top's
       netlist).
   * - D2
     - A fabric reset during transmission costs every port one transmit
       credit for good, because the first cycle of the flush masks the send
       but not its credit. After about 28 resets a port sends nothing.
     - serious
     - A send masked by the flush costs no credit. The same pattern in the
       configuration decoder (a top-counter write accepted in the flush's
       first cycle) is closed too.
     - ``make defect-tests`` (``d2_credits``: 40 fabric resets under full
       load, no idle slot while packets wait), unit bench of the top (credits
       after every reset).
   * - D3
     - A far end that leaves a packet open holds a read response back for
       ever, because the response went into the receive buffer only between
       packets on the line, and the port's transmit path waits behind the
       read.
     - serious
     - Responses have their own path to ``fabN_rx``, put into the output
       register between committed packets, which always end. The response
       bound is counted from the pins and holds whatever the far end sends.
     - ``make defect-tests`` (``d3_open_1`` to ``_6``, ``d3_start_alone``,
       ``d3_start_inside``), top bench ``+test=response_bound``.
   * - D4
     - ``TRAIN_TIMEOUT`` written below the time already spent in training
       stops the timer until its 16-bit count wraps (about 16.8 million
       cycles).
     - serious
     - The timeout compares the count with ``>=``, so training restarts
       within one unit of the write.
     - ``make defect-tests`` (``d4_timeout``).
   * - D5
     - The partition's SDC files in the hand-off source
       ``constraints/port_reference.tcl``, which is not delivered, so they
       stop at their seventh line and every port budget is missing.
     - serious
     - The reference file is delivered beside the SDC files, which source
       it from their own folder.
     - ``make handoff`` (each delivered SDC read in a fresh session from
       outside the repository), ``make handoff-bad`` (fails without the
       reference file).
   * - d1
     - The response's header crosses from ``pcs_clk`` registers into the
       ``fab_clk`` output register.
     - minor
     - The fields are held from before the request until the acknowledge
       has fallen, and the output register loads them only behind the
       synchronized request. The paths are bounded to 0.9 ns like the
       pointers'.
     - Sign-off's crossings check (qualified entry) and slack, unit bench
       assertions (header unchanged while busy, a take only while busy).
   * - d2
     - A reset of one domain in the middle of the four-phase handshake can
       leave request and acknowledge out of step.
     - minor
     - Both sides' flushes clear their own flop, and neither side runs again
       before the other has passed through cleared, so both start from zero.
     - Top bench ``+test=fab_reset`` (a response dropped by a fabric reset,
       then reads answered) and ``+test=pcs_reset``.
   * - d3
     - A response no longer keeps its place among the packets from the line.
     - minor
     - Responses keep request order among themselves and never split a
       packet. The interface states where a response goes: between two
       packets, ahead of every committed packet that has not begun.
     - Top bench (responses matched by tag).
   * - d4
     - Synthesis merged equal registers (``s1_length`` with bits of
       ``s1_data``), which equivalence then has to recover.
     - minor
     - ``s1_length`` is gone from the RTL. The top's Gray pointers still
       share their top bit with the binary count after synthesis.
     - Sign-off's rtl and equiv checks.
