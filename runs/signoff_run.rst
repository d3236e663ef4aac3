Clean make signoff, run clean-1
===============================

``make signoff NUM_CORES=10`` ran on a clean clone of commit 0408013 with an
empty ``build/``, started at 07:06. The partition built in 34 minutes and
passed sign-off. The top's ECO stopped on DRT-1231 and the run was stopped
there:

.. code-block:: text

   [ERROR DRT-1231] Pin u_transport3/u_tx_buffer/u_read_sync/binary\[6\]$_SDFF_PP0_/SI does not have access point
   Error: eco_slew.tcl, 42 DRT-1231
   FAIL top_build (2208 s)

Commit 3be8c2f gave the ECO a way past it (every signal net routed again on
its guides), read its SPEF before its SDC and added the port buffer repair
(``runs/top_closure.rst``), and fixed the LEF check's bad case, whose single
removed M6 band lay over no partition wire (``partition_lef_bad`` had
failed). The clone was brought to 3be8c2f and ``make signoff`` run again at
08:22; every partition stage and the top up to its ECO were current and were
not run again. The flow files at 3be8c2f are those of the later commits. Run
time: 34 minutes for the partition, 37 for the top up to the ECO's stop,
and 73 minutes from the restart to the end (the top's ECO and final stage,
both sign-off runs and every check), 2 hours 24 minutes of runs in all.

.. code-block:: text

   first run, stopped after the top's build:
   PASS port_build (2057 s)
   PASS signoff_pcs_port (1162 s)
   FAIL layout_port (35 s)
   PASS scan_port, scan_port_bad, reset_x, reset_x_bad, partition_lef
   FAIL partition_lef_bad (38 s)
   FAIL top_build (2208 s)

   resumed at 3be8c2f:
   PASS port_build (11 s)
   PASS top_build (1568 s)
   PASS signoff_pcs_port (1717 s)
   FAIL layout_port (45 s)
   PASS scan_port (56 s)
   PASS scan_port_bad (50 s)
   PASS reset_x (39 s)
   PASS reset_x_bad (10 s)
   PASS partition_lef (14 s)
   PASS partition_lef_bad (38 s)
   FAIL signoff_pcs_top (1291 s)
   PASS reset_x_gates (65 s)
   FAIL layout_top (21 s)
   PASS layout_bad (118 s)
   PASS scan_top (238 s)
   FAIL flat_timing (403 s)
   PASS flat_timing_bad (287 s)
   PASS gds_bad (4 s)
   SIGNOFF SCRIPTS: 14 passed, 4 failed

``pcs_port``
------------

.. code-block:: text

   SIGNOFF PASS pcs_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +82.9 / +233.0 / +288.6
     - +15.6 / +12.5 / +5.2
   * - shift
     - +5,678 / +5,765 / +5,813
     - +15.6 / +12.5 / +5.2

IR drop VDD 0.340%, VSS 0.352%; power 26.8 mW on the workload (estimate,
typical-only SRAM views); DRC and LVS pass, 0 router violations; clock slew
22.9 ps at TT. Die 147.312 x 75.060 um, core 145.152 x 72.900 um, 51.56%
routed, 34,848 cells after synthesis and 35,560 placed. The ECO added 15
hold buffers and buffered one net over the slew limit. The layout check fails
only the trunk rule (199.4 um off M5-M6 on 60 of 63 nets).

``pcs_top``
-----------

.. code-block:: text

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.007835 ns (at least 0), u_transport3/u_tx_buffer/in_data[33]$_DFF_P_/QN to u_transport3/u_tx_buffer/u_sram/u_macro/wdata_in[33]; 36 of 8320 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 125.45 ps (at most 60), u_transport2/u_rx_framing/write_pointer[1]$_SDFF_PP0_/CLK; 148 of 3692 pins over
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL pcs_top (not signed off): 26 passed; failed: slack, clocks

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +91.9 / +262.8 / +322.6
     - +24.1 / +7.1 / -7.8
   * - shift
     - +535.9 / +651.8 / +712.4
     - +24.1 / +7.1 / -7.8

IR drop VDD 1.47% (10.3 mV), VSS 1.22% (8.5 mV), against 2.49% and 5.97%
in the first pass; DRC passes with no class beyond a stock block's (the
first pass failed M6.W.2 and V8.AUX.1); LVS, crossings and electrical pass.
Power 134.3 mW on the workload (estimate). Die 609.120 x 133.920 um, core
606.960 x 131.760 um, 28,268 cells placed, SLVT 28.25%, padding 0. Trunk
wire off M6-M7: 221.8 um on 35 of 36 nets. ``pcs_clk`` reaches the
partitions' clock pins at 155.7 to 164.1 ps and the top's registers at
511.8 ps on average (slow corner); ``fab_clk`` skew 53.3 ps.

The ECO's route report listed 72 violations at its last iteration. A second
detailed route of the finished top (by hand, the same commands at five
threads) started from 0 violations and left every slack as it was, and
sign-off's DRC, LVS and routing checks pass on the top as the ECO left it,
so that stage was not kept.

The two open sign-off items and the trunk rules stand in ``signoff/pending``.
``make handoff`` in the same clone afterwards wrote every view and report into
``build/handoff`` and failed, as it must, on the trunk rule alone:

.. code-block:: text

   partition_geometry   PASS  pcs_port: 363293 shapes of its own, 505163 cell instances, extent 147.312 x 75.060 um
   partition_instances  PASS  4 of pcs_port in pcs_top against 4 in the netlist
   clock_trunk_layers   trunk wire of pcs_clk off M5-M6 (um)              199.40      0  FAIL
   clock_trunk_layers   trunk wire of pcs_clk and fab_clk off M6-M7 (um)  221.80      0  FAIL
   HANDOFF FAIL: pcs_port:clock_trunk_layers pcs_top:clock_trunk_layers

Not run: ``signoff run --release`` at either level, since the top does not
pass, so release 1.0 is not cut.
