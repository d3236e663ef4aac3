Top closure on the rebuilt partition
====================================

The top was rebuilt on the partition views of the rebuilt ``pcs_port``, first
in a development build and then in the clean ``make signoff`` run
(``runs/signoff_run.rst``). This record gives what each class of fix did at
the top, with the development build's findings where the clean run does not
repeat them.

Clock tree
----------

The first pass's slew miss came from one leaf whose registers lay 156 um
apart (``clknet_leaf_35_pcs_clk``, from x = 347 to 503 um, right after the
tree stage). The tree now takes leaf clusters of at most 30 um
(``-sink_clustering_max_diameter 30`` in ``CTS_ARGS``) and no double-width
root rule. The partitions' clock trunk now starts at a buffer beside the port
that also feeds the delay chain at the root of the top's own tree, so the
port's wire and that buffer are common to both:

.. code-block:: text

   Partition clock, 0 delay stages: pins 240.1 ps, top registers 288.2 ps, wanted 536.3 ps
   Partition clock, 1 delay stages: pins 203.9 ps, top registers 378.6 ps, wanted 500.1 ps
   ...
   Partition clock, 6 delay stages: pins 203.9 ps, top registers 500.6 ps, wanted 500.1 ps

The chain fell from 11 to 6 stages, because the partition's insertion delay
fell from 325 to 296 ps at the slow corner and the chain's first stage now
follows the trunk buffer. The leaf limit did not hold everywhere. In the
development build one ``fab_clk`` leaf still drove registers from x = 358 to
567 um (``clknet_leaf_26_fab_clk``, the synchronizers of ``u_transport2`` and
``u_transport3``), and sign-off measured 112 ps of slew on 140 register clock
pins there:

.. code-block:: text

   fail slew/func/TT: 111.96 ps (at most 60), u_transport2/u_rx_buffer/u_commit_sync/u_sync/q[6]$_DFF_P_/CLK; 140 of 3692 pins over

The same build measured 121.9 ps of ``fab_clk`` skew at SS, with the fabric
input registers (``u_transportN/u_tx_buffer/in_data``) the latest. Why the
tree builder merged those sinks despite the diameter limit was not found.

Hold repair and the ECO
-----------------------

The first pass added 4,963 hold buffers at the top, 3,070 of them in an ECO
after routing. By class (``scripts/hold_classes.py`` on the routed top):

.. list-table:: Hold buffers at the top
   :header-rows: 1

   * - Class
     - ``top-eco-1``
     - clean run, before its ECO
   * - flip-flop to scan input
     - 2,696 (196.5 um2)
     - 1,268 (92.4 um2)
   * - fabric inputs
     - 1,116 (81.4 um2)
     - 0
   * - PHY inputs
     - 716 (52.2 um2)
     - 0
   * - partition outputs
     - 174 (12.7 um2)
     - 788 (57.5 um2)
   * - scan input ports and other
     - 261 (19.0 um2)
     - 67 (4.9 um2)
   * - total
     - 4,963 (361.8 um2)
     - 2,123 (154.8 um2)

The shift class fell with the repair by mode (10 ps for shift paths at the
top, since those into the partitions' scan pins are timed on the views).
Fabric and PHY inputs took no buffer in the main flow, and that is the
remaining problem: the ECO on the routed top still found about 1,000
endpoints, most of them fabric inputs, and sign-off of the development build
failed hold there by 10.8 ps after an ECO at a 10 ps margin. The cause is the
order in which the ECO read its constraints. The port budgets count from the
register nearest the mean clock arrival, and with ``fab_clk``'s registers
spread over 122 ps that choice moves with the wires. Read before the SPEF,
the SDC picked a late register:

.. code-block:: text

   SDC then SPEF:  u_transport1/u_tx_buffer/in_data[9]$_DFF_P_/D  ...  10.49 (MET)
   SPEF then SDC:  u_transport1/u_tx_buffer/in_data[9]$_DFF_P_/D  ... -10.76 (VIOLATED)

The second is sign-off's figure. ``eco_slew.tcl`` now reads the SPEF first.
The flow's own stages choose the reference at the clock-tree stage on
placement estimates, which is why their repair left the fabric inputs to the
ECO. The ECO also puts a buffer back on an input port whose only load is
logic (repair had taken the one on ``scan_in[36]``, and sign-off failed
``port_buffers``), and when its incremental route stops on DRT-1231, as the
clean run's first pass did on
``u_transport3/u_tx_buffer/u_read_sync/binary[6]$_SDFF_PP0_/SI``, it routes
every signal net again on its guides.

Clock trunk layers
------------------

At the via-stack allowance the top read 968 um off M6-M7 in ``top-eco-1``,
295 um of it on M4 on the partitions' trunk. The global router gives the
partitions' clock nets M3 to M5 guides, since their pins are on the
partitions' M5. The development build read 505 um on 36 of 38 trunk nets,
with ``clknet_3_0_0_pcs_clk`` the worst (119 um on M4).

Clock leaves: the cluster diameter
----------------------------------

Sign-off of ``clean-1`` read 125.5 ps of clock slew at TT on 148 register
clock pins (limit 60), worst on
``u_transport2/u_rx_framing/write_pointer[1]$_SDFF_PP0_/CLK``. Its leaf,
``clknet_leaf_27_pcs_clk``, drove 30 registers 200.3 um apart in x and 3.8 um
in y. The tree step's log shows why the 30 um limit of ``CTS_ARGS`` did not
hold:

.. code-block:: text

   [INFO CTS-0029]  Register sinks will be clustered in groups of up to 20 and with maximum cluster diameter of 30.0 um.
   [INFO CTS-0204] A clustering solution was found from clustering size of 30 and clustering diameter of 30.
   [INFO CTS-0016]     Fanout distribution for the current clock = 7:2, 9:2, 10:1, 11:2, 12:1, 28:1, 30:75..

Given a diameter alone, the tree builder tries cluster sizes of 10, 20 and 30
and keeps one (here 30). Its clustering (``SinkClustering::normalizePoints``
in the OpenROAD source) scales the sinks' x and y each to the span of the sink
region and divides the diameter by the shorter span, so on this die, whose
registers lie in strips about nine times wider than they are high, a
diameter of 30 allows several hundred um in x. The leaf limit is now given as
a cluster size and a diameter in those units.

Each trial below ran the flow's clock-tree step (``do-4_1_cts``, four threads)
on ``clean-1``'s placed top with only ``CTS_ARGS`` changed. Spans are of the
leaf nets' sink cells; hold is read at FF on placement estimates with the SDC
read again after the step, so that the port budgets count from the new tree's
mean arrival.

.. list-table::
   :header-rows: 1

   * - trial
     - leaf clusters (pcs_clk + fab_clk)
     - widest leaf (x by y, um)
     - leaves over 60 um half-perimeter
     - FF hold after the step
   * - diameter 30 (clean-1)
     - 76 + 48
     - 200.3 by 3.8
     - 33
     - -64.2 ps, 541 endpoints
   * - size 20, diameter 30
     - 114 + 71
     - 148.4 by 4.6
     - 22
     -
   * - size 20, diameter 8
     - 119 + 77
     - 76.5 by 3.5
     - 11
     -
   * - size 12, diameter 8
     - 193 + 123
     - 76.5 by 3.8
     - 9
     -
   * - size 20, diameter 4
     - 138 + 92
     - 53.6 by 3.0
     - 2
     -
   * - **size 20, diameter 5 (kept)**
     - 122 + 86
     - 57.8 by 1.6
     - 2
     - -43.5 ps, 398 endpoints
   * - size 16, diameter 3
     - 188 + 124
     - 43.3 by 0.8
     - 0
     -
   * - diameter 5 and ``-num_static_layers 4``
     - 122 + 86
     -
     -
     - -73.9 ps, 466 endpoints
   * - diameter 5 and ``-distance_between_buffers 60``
     - 122 + 86
     -
     -
     - -46.2 ps, 464 endpoints

Size 20 with diameter 5 keeps the leaf count near the old one's 1.7 times and
the leaves to about 58 um; diameter 3 halves the widest leaf again for 50%
more leaf buffers (BUFx24 each). More static levels or buffers along the
branches made the fabric clock's skew worse, not better: the last branch
level still fans out to 10 to 13 leaf buffers over about 100 um
(``clknet_3_7_1_fab_clk``: 109 um), which is the larger part of the fabric
registers' remaining skew.

A second try at the reference register, reading the SDC again at the global
route stage before repair, crashed the global route step (signal 11 in
``sta::ArrivalVisitor::enqueueRefPinInputDelays``) and was taken out.

The ECO in rounds
-----------------

In ``clean-1`` the top's ECO repaired hold at 10 ps on its parasitics, then
its route stopped on DRT-1231 and every net, the clock nets too, was routed
again, which left -7.8 ps at FF on 36 packet buffer write data pins at
sign-off. ``eco_slew.tcl`` now keeps the clock nets' wires when it routes the
signal nets again, and ends each round by extracting the block, reading the
SDC again and reading the worst hold slack; while that misses, another round
repairs hold on the new parasitics (at most three rounds).

Run ``top-eco-2`` (development build, commit 5a9baf8): the top rebuilt from
``clean-1``'s placed database with the new leaf clusters and the round-based
ECO, on eight threads. The clock-tree step added 1,832 hold buffers (2,388
in ``clean-1``) and global routing 869 (850). The ECO's first round found 922
hold endpoints on the routed parasitics (worst -52.7 ps, fabric inputs
again), its route stopped on DRT-1231 at
``u_transport1/u_rx_buffer/fab_rx_data[50]$_DFFE_PP_/SE``, and after the
signal nets were routed again it read -1.1 ps; the second round read +5.9 ps.
``signoff run --only corners,parasitics,slack,clocks,electrical,routing`` on
that database (own ``--out``):

.. code-block:: text

   PASS  slack    hold/func/FF 0.005867 ns, u_transport1/u_tx_buffer/in_data[0]$_DFF_P_/QN to .../u_macro/wdata_in[0]
                  setup/func/SS 0.12114 ns; hold SS +29.3 ps, TT +17.3 ps
   PASS  clocks   slew/func/TT 32.488 ps (at most 60); 0 of 3692 pins over
   FAIL  routing  Min_Area/M2: 16472 ... "no wire has a patch: extract_parasitics drops them"
                  Corner_Spacing/M3: 1003, and 47 router violations (38 shorts) left by the ECO

The clock slew and hold items are met on this database; the routing failure
is the ECO's own: its in-session extraction dropped the router's patches from
the database that it wrote, and the signal nets routed again round the kept
clock wires left 47 violations. Both are fixed in commit 270fc76 (hold read on
a copy in a session of its own, ``hold_check.tcl``, which read 5.9 ps on this
database; the nets of any router violation routed again, clock nets
included, ``route_drc.tcl``).

Run ``top-eco-3`` (commit 270fc76) ran that ECO again on the same routed
database. Its first round went as in ``top-eco-2`` (DRT-1231 on the same pin,
signal nets routed again round the kept clock wires), and three passes of
``route_drc.tcl`` over the 79 nets of the router's report left the same 47
violations each time (``Number of violations = 47``), 38 of them shorts
between signal nets in ``u_transport3/u_tx_buffer``, 10 involving clock nets.
The run was stopped there, with no database or sign-off. ``clean-1``'s full
reroute, clock nets included, had left no router violation, so the ECO now
routes the clock nets again with the rest after DRT-1231 and relies on its
next round to read and repair the hold that the new clock wires move;
``route_drc.tcl`` stops once a pass does not shrink the report. That version
has not been run.

Router violations: the ECO's placement
--------------------------------------

Run ``top-eco-4`` (commit 521b117, development build, five threads) ran that
version on the same routed top. Round 0 found 922 hold endpoints, inserted 122
hold buffers in its first pass, and its route stopped on DRT-1231 at the same
pin. With every signal and clock net taken out and routed anew the router
still ended at 47 violations, and one ``route_drc.tcl`` pass over the 79 nets
left 47 again. Round 0 read -1.9 ps, round 1 (96 more hold buffers) +5.6 ps,
and the database kept the 47 violations. Since the same 47 stay through every
way of routing again (clock wires kept, every net anew, the named nets
again), the wires are not the cause. Listing the cells under each marker
(a one-off script on ``7_eco.odb``, which read 43 of the 47 markers: the
four ``Metal Spacing`` entries escaped its pattern) showed an ECO hold buffer
under 37 of those 43, most of them in the row above or below a scan flop or another buffer at
the same x, with the M2 short at the pin access next to the shared rail:

.. code-block:: text

   Short M2 (98.4910,131.9760) net7471 / net7488 :: hold7489 BUFx2 @98.388,131.76; hold7474 BUFx2 @98.334,132.03
   Short M2 (114.5470,131.2560) clknet_leaf_20_fab_clk / net7795 :: in_data[42] SDFHx1 @114.426,130.95; hold7796 BUFx2 @114.48,131.22
   Short M2 (554.6470,107.6760) clknet_leaf_62_fab_clk / net7970 :: u_read_sync/binary[1] SDFHx1 @553.878,107.73; hold7971 BUFx2 @554.472,107.46

``route_drc.tcl`` (commit ec068f8) now moves, at each marker, the smallest
movable cell under it two sites aside, legalizes, and routes the nets of the
report and of every cell that moved again. On ``top-eco-4``'s routed database
one pass (39 cells moved, 29 placed anew after legalization, 120 nets routed
again) took the router from 47 violations to 377, 10, 2 and 0 in its first
four iterations: ``Number of violations = 0``. The report reader stops with
FLW-0932 when it parses fewer violations than the report holds; it did so
once, on the ``Metal Spacing`` entries, whose type has a space, before the
pattern was mended.

Router violations: stale access points in the incremental route
---------------------------------------------------------------

The clean run ``clean-2`` (commit ec068f8, ten threads, ``runs/signoff_run.rst``)
did not repeat ``top-eco-4``'s result. Its top ECO repaired 909 hold endpoints
(about 2,060 hold buffers; the resizer's buffer column restarts between its
passes, so its last line is not the total), and the incremental route stopped
on DRT-1231 at ``u_transport2/u_tx_buffer/end_marks[27]$_DFFE_PP_/SI``. The
full detailed reroute ended at 113 violations (57 shorts, 36 end-of-line
keep-outs, 88 of them on M2), and the pass of ``route_drc.tcl`` moved 67 cells
(83 placed anew after legalization) and ended at 113 again:

.. code-block:: text

   Router violations: 113 in pass 0; 67 cells moved 2.0 sites, 83 cells placed anew, 253 nets routed again
   [INFO DRT-0199]   Number of violations = 113.
   ECO round 0: worst hold slack 4.6 ps after routing

So moving cells was not the cure, and the run was stopped before its top
sign-off. What the ECO's routes have in common, and the main flow's route
(0 violations with 2,700 hold buffers from the clock-tree and global-route
steps) does not, is that they never run pin access or a full global route:
the incremental global route and detailed route keep the access points and
guides that the main flow stored for the cells beside the new buffers. A trial
on ``clean-2``'s ECO database (every wire taken out, ``pin_access``,
``global_route -congestion_iterations 30`` with the flow's layer ranges,
``detailed_route``) gave no overflow and

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5856.   (first iteration)
   ... 478, 242, 4, 1, 1
   [INFO DRT-0199]   Number of violations = 0.

Commit d4facde routes every net again in that way whenever the ECO's
incremental route stops or leaves violations; ``route_drc.tcl`` handles what
is left after it. The hold that the new wires move is read and repaired by
the ECO's next round.

Clock trunk layers: the global router's layer range
---------------------------------------------------

``clean-2``'s top read 539.0 um of trunk wire off M6-M7 after its ECO and
534.2 um already on the main flow's routed database (``5_route.odb``), so the
ECO was not the cause. The guides that the detailed router followed were the
cause. Read on ``clean-2``'s ``5_1_grt.odb``, 415.5 um of the trunk nets'
guides ran off M6-M7 (runs longer than one routing cell), worst
``clknet_3_0_1_fab_clk`` (137 um), ``clknet_4_0_0_pcs_clk`` (68 um) and
``clknet_4_12_0_pcs_clk`` (51 um). Two causes:

1. Two branch nets clocked a register as well as the next level's buffers:
   ``u_transport2/u_rx_framing/s1_data[1]$_DFF_P_`` on
   ``clknet_4_12_0_pcs_clk`` (the pin of clean-2's 74.0 ps clock slew) and
   ``u_transport1/u_rx_buffer/remaining[1]$_SDFFE_PN0P_`` on
   ``clknet_3_0_1_fab_clk``, both already so in ``4_cts.odb``. The global
   router applies the clock layer range only to clock nets that clock no
   register (``GlobalRouter::isNonLeafClock`` in the OpenROAD source), so these
   two branches got the signal layers and ran on M2 to M4.
2. On a branch net that clocks only buffers, FastRoute still laid long M4
   runs. A global route alone on ``clean-2``'s ``4_cts.odb``, with the flow's
   ``set_routing_layers -signal M2-M7 -clock M6-M7``, gave these guide lengths
   (um, by layer):

   .. list-table::
      :header-rows: 1

      * - net
        - FastRoute (``global_route``)
        - CUGR (``global_route -use_cugr``)
      * - ``clknet_4_0_0_pcs_clk`` (10 buffers)
        - M4 59, M5 10, M6 3, M7 2
        - M6 62, M7 11
      * - ``clknet_0_pcs_clk``
        - M6 70, M7 1
        - M6 70
      * - ``clknet_4_12_0_pcs_clk`` (with the register)
        - M3 31, M4 17, M6 27
        - M3 26, M4 10, M6 38

   FastRoute takes the range as a preference; CUGR keeps a net that clocks no
   register within it. CUGR cannot serve the repairs of the global-route step:
   with it as the step's router, ``repair_design`` stopped on RSZ-0074 ("Failed
   to build tree from global routes", partition trial below).

Fixes (commit 0b4999b): ``post_cts.tcl`` moves a register found on a branch
net to the nearest leaf net below that branch (two at the top, none in the
partition), before the port budgets are read and timing is repaired; and
``post_global_route.tcl`` routes the top again with CUGR after the step's
repairs, so that the guides written into ``5_1_grt.odb`` come from CUGR. The
ECO's full reroute uses CUGR too. An incremental FastRoute route after a CUGR
route in the same session (one buffer inserted on the partition's routed
database) ran without error.

Trial ``cugr-trial-top``: ``clean-2``'s placed top, the tree step and the
route step of commit 0b4999b, eight threads.

.. code-block:: text

   Register u_transport2/u_rx_framing/s1_data\[1\]$_DFF_P_ moved from branch net clknet_4_12_0_pcs_clk to leaf net clknet_leaf_96_pcs_clk (3.038 um away)
   Register u_transport1/u_rx_buffer/remaining\[1\]$_SDFFE_PN0P_ moved from branch net clknet_3_0_1_fab_clk to leaf net clknet_leaf_22_fab_clk (7.816 um away)
   Registers moved off branch nets: 2
   global_route -use_cugr -verbose
   Total wire overflow:   0
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - top, main flow
     - clean-2
     - cugr-trial-top
   * - trunk guide runs off M6-M7
     - 415.5 um
     - 0.5 um
   * - routed trunk wire off M6-M7 (``5_route.odb``)
     - 534.2 um on 61 of 63 nets
     - 180.3 um on 62 of 63 nets
   * - worst net
     - ``clknet_3_0_1_fab_clk`` 140.3 um
     - ``clknet_3_3_1_fab_clk`` 11.7 um
   * - detailed route
     - 0 violations
     - 0 violations, 8 min 47 s

What is left is short runs on M2 to M5 at the trunk buffers' pins, longer
than the via stack that the check allows there, on nearly every trunk net.

Trial ``cugr-trial-port``: the same CUGR pass on ``clean-2``'s partition
(route step only, six threads) gave 45 units of overflow (FastRoute: none), no
router violation after 11 min 56 s, trunk guide runs off M5-M6 of 0.0 um
(26.8 um before) and 217.5 um of routed trunk wire off M5-M6 (199.4 um
before). The partition's detailed router laid M6 guides on M4 below them: on
``clknet_0_lane_clk[1]_regs`` the M6 guide from x 63.84 to 83.22 um at
y 47.31 to 47.88 um was routed as M4 from x 64.33 to 82.92 um at y 47.33 to
47.98 um. Why the router left M6 there was not found (the partition's M6
keeps one track in three for the top, which is one candidate, not checked).
The partition keeps FastRoute.

The flow's finish stage and the ECO (commit 0b4999b, four threads) on
``cugr-trial-top``'s routed database: 982 hold endpoints, 736 hold buffers,
and the incremental route ended clean, so the full reroute was not needed.

.. code-block:: text

   [INFO RSZ-0046] Found 982 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 736 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   ECO round 0: worst hold slack 0.9 ps after routing

Trunk wire off M6-M7 on the ECO's database stayed at 180.3 um. Neither
sign-off nor the layout check was run on this trial database.
