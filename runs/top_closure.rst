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
