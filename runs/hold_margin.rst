Hold margin lost in the routed ECO
==================================

Release 1.1 (run clean-6) signed off with thin hold at the fast corner: +2.0 ps
in ``pcs_port``, +1.9 ps in ``pcs_top`` and +1.4 ps in flat timing, after 8 ps
of hold uncertainty. The ECO on the routed block (``eco_slew.tcl``) had
repaired hold to 5.0 ps at the partition and to 10.0 ps at the top, by its own
reading, and its reading after routing (``hold_check.tcl``) equals sign-off's.
So the loss lies between repair and the routed result. This record gives where
it comes from and what a routed target in the ECO did.

The figures below come from the project's own OpenSTA sessions on copies of clean-6's
databases, with ``eco_libs.tcl``, ``setRC.tcl`` and the functional SDC read
with ``::clock_tree_built 1``, as ``hold_check.tcl`` does. The database the ECO
started from is ``5_route.odb``. The finish stage copies it to ``6_1_fill.odb``
and writes it out unchanged as ``6_final.odb``, which the ECO reads, so
``6_1_fill.odb`` and ``6_final.odb`` in the results folder now hold the ECO's
result. ``5_route.odb`` was extracted again with ``hold_check.tcl``, which gave
the same starting hold as the ECO log (-11.8 ps at the partition, -55.2 ps at
the top), so this extraction stands in for the ``6_final.spef`` the ECO read.

Partition: the clock tree routed again
--------------------------------------

The incremental route after the repair stopped on DRT-1231, so every net was
routed again, clock nets included. None of the 20 endpoints that end up worst
was under the 5 ps margin before the ECO. They had 5.0 to 9.2 ps of slack (one
of them more), so repair had no reason to touch them.
For the 20 worst endpoints after the ECO, on average:

.. list-table:: Change over the ECO at the partition (FF, 20 worst endpoints)
   :header-rows: 1

   * - Term
     - Mean change
   * - launch clock arrival
     - +3.6 ps
   * - data path delay
     - -0.3 ps
   * - capture clock arrival
     - +6.2 ps
   * - clock reconvergence pessimism
     - -0.2 ps
   * - slack
     - -3.1 ps

The data paths barely moved, but the capture clock now arrives later than the
launch clock by about 2.6 ps more than before. The clock nets' total
capacitance is unchanged (1.237 and 1.240 pF) but it moved between branches.
The nets that feed the leaf buffers grew by 15 to 30 % (``clknet_3_0__leaf_pcs_clk_regs``
15.4 to 18.5 fF, ``clknet_3_5__leaf_lane_clk[1]_regs`` 11.0 to 13.2 fF), so
the skew between branches changed. The worst path is a plain scan shift
without any buffer:

.. code-block:: text

   Endpoint g_lane[1].u_rx_lane/u_ring/wr_data[18]$_DFF_P_/SI      before    after
   launch  .../wr_data[0]$_DFF_P_/CLK (clkbuf_leaf_56)              172.60   175.26
   capture .../wr_data[18]$_DFF_P_/CLK (clkbuf_leaf_55)             205.32   210.38
   slack                                                              5.77     1.97

Top: repair's wire estimate
---------------------------

At the top the incremental route went through, and the clock arrivals moved by
about 1 ps in step. The 40 worst endpoints after the ECO are nearly all
``wdata_in`` pins of the transmit buffers' register files. Repair left them at
10.2 to 15.6 ps and routing took 3 to 10 ps of data path delay back:

.. code-block:: text

   u_transport2/u_tx_buffer/u_sram/u_macro/wdata_in[0]   before -6.12  repaired 10.79  routed 1.94
   u_transport2/u_tx_buffer/u_sram/u_macro/wdata_in[13]  before -3.65  repaired 11.98  routed 3.06
   u_transport2/u_tx_buffer/u_sram/u_macro/wdata_in[39]  before 12.06  repaired 12.06  routed 3.20

Most of this loss is capacitance. There is no estimate source in the ECO
session (EST-0027 in the log), so repair times every net it creates or
reconnects on its own wire estimate, built on the layer values of
``setRC.tcl``, and that estimate is higher than the routed extraction. The
first example gained no buffer on its path. Repair re-timed the register's
output net (``u_transport2/u_tx_buffer/_0192_``) on its estimate although the
net kept its pins, at 9.4 fF of wire where the extraction before had 5.0 fF
and the routed net has 6.9 fF. Over the 89 nets of those worst paths that
gained a hold buffer, repair's figures came to 253.6 fF against 189.5 fF
routed (1.34 times). Nets that repair did not touch changed as well.
``_0177_`` (third example) kept exactly the same wire (834 ohm in 10
segments), but its coupling capacitance fell from 3.9 to 0.9 fF as its
neighbours were routed again. Since OpenSTA counts coupling capacitance as
ground in this analysis, every such loss makes the fast paths faster.

Fix: a routed target
--------------------

Neither cause can be taken out in the ECO alone. Keeping the clock wires
through the full route would leave the clock pins of the registers that
detailed placement moved without wires. The OpenROAD build offers only
placement and global routing as estimate sources (``estimate_parasitics``),
both on the ``setRC.tcl`` values, so repair cannot time its new nets on
extracted wires either. Scaling those values down in the ECO session alone
was not tried.

The ECO therefore has a routed target. Its rounds now go on until the routed
reading reaches ``HOLD_TARGET`` (at most three), each repairing on the
extraction of the round before and logging both readings. After the third
round, a reading still under the target gives FLW-933 as a warning and
sign-off judges the result. The Makefile sets a 5 ps target for both blocks,
and 8 ps of repair margin at the partition (5 ps plus the 3 ps measured
above). The ECO ran as ``port-eco`` runs it, on 4 threads, on a copy of
clean-6's partition before its ECO (``HOLD_MARGIN=8 HOLD_TARGET=5``):

.. code-block:: text

   ECO round 0: worst hold slack 8.0 ps after repair, 2.1 ps after routing (target 5.0 ps)
   ECO round 1: worst hold slack 8.0 ps after repair, 1.4 ps after routing (target 5.0 ps)
   ECO round 2: worst hold slack 8.0 ps after repair, 8.0 ps after routing (target 5.0 ps)

.. list-table:: Partition ECO, clean-6 against the run with a target
   :header-rows: 1

   * - Round
     - Hold buffers
     - Cells moved by placement
     - Route
     - Repaired to
     - Routed
   * - clean-6, ``HOLD_MARGIN=5``
     - 59
     - 116.0 um in all
     - full, after DRT-1231
     - 5.0 ps
     - 2.0 ps
   * - round 0, ``HOLD_MARGIN=8``
     - 207
     - 349.3 um in all
     - full, after DRT-1231
     - 8.0 ps
     - 2.1 ps
   * - round 1
     - 43
     - 63.1 um in all
     - incremental
     - 8.0 ps
     - 1.4 ps
   * - round 2
     - 6
     - 4.6 um in all
     - incremental
     - 8.0 ps
     - 8.0 ps

The larger margin alone bought nothing, since round 0 routed to 2.1 ps with
three and a half times clean-6's buffers. Round 1, on exact parasitics and with
an incremental route, still lost 6.6 ps. Only round 2, whose six buffers moved
hardly any cell, kept what it repaired. The loss thus follows what detailed
placement moves and what is routed again around it, more than the number of
buffers. The result has 256 hold buffers against clean-6's 59, and the router
left no violations (``7_eco_drc.rpt`` empty).

Registers held in place
-----------------------

Since the loss follows what detailed placement moves, the ECO now holds every
cell that was placed before its repair, with its master unchanged, as LOCKED
around its detailed placement, so that only the new hold buffers (and any
resized cell) are legalized. If legalization fails that way, the round
places again with every cell free and says so in the log. On the gated
partition of run ``full2`` (before its ECO) the first round held 36,114
cells, inserted 64 hold buffers at the 8 ps margin, and legalized them. Its
incremental route still stopped on DRT-1231, at the scan enable pin of a
register that had not moved (``g_lane[1].u_tx_lane/u_gearbox/buffer[17]``),
so the pin access problem is not caused by moved cells, and every net was
routed again. The outcome of this change is judged on the clean run.

What was not done
-----------------

The top was not run with the target, for lack of time, so its setting
(``HOLD_MARGIN=10 HOLD_TARGET=5``) is untested. The partition was not run with
the target at the old 5 ps margin, which may reach the target with fewer
buffers. The worst endpoints of rounds 1 and 2 were not analysed, because
``hold_check.tcl`` reports only the worst slack and the round databases are
deleted, so the 6.6 ps of round 1 is not split between clock skew, coupling
and data wires. Sign-off, the views and the power check were not run on the
result, so the cost of the extra buffers against the release 1.2 power budget
is not known. Two changes look worth trying. One is to keep the clock nets'
wires through the full route and route again only the clock nets of
registers that moved. The other is to fix the registers in place for the ECO's
detailed placement, so that no clock pin wire changes. Neither was tried.

Flat hold at FF on the top's scan inputs
----------------------------------------

Run clean-9 passed sign-off at both levels, but flat timing (``make
flat-timing``) missed hold at FF by 3.2 ps on ``scan_in[35]`` and by 0.1 ps on
``scan_in[33]``, in both modes. Each path runs from the top's input through
two buffers into the SI of one of the top's own registers
(``u_transport3/u_rx_framing/u_read_sync/u_sync/q[0]`` and
``u_transport1/u_tx_buffer/u_read_pointer/gray[3]``). In the top's own
sign-off no hold path at FF under +10.1 ps started at a scan input.

Cause. Both runs read the same SDC, whose input budgets count from the
register nearest the mean clock arrival (``at_mean_arrival``). In the top's
own sign-off the partitions are macros, so that mean is the top's own
registers'. In the flat run it takes in the partitions' registers too, nine
in ten of the die's ``pcs_clk`` registers. Both means were read in a flat
session of clean-9's databases (``mean_clock_arrival pcs_clk``): the die's
lay at 564.0 ps at SS and 365.3 ps at FF, and the top's own registers' at
575.6 and 378.1 ps (the flat run's ``REFERENCE`` row), 11.6 and 12.8 ps
later. The flat run's input budget therefore starts earlier, and input hold
is that much harder there. The offset comes from the delay chain at the root
of the top's tree (``post_cts.tcl``), which adds ``BUFx24`` stages until the
top's registers reach the partitions' mean at the slow corner, and stops at
the first stage that reaches or passes it. In clean-9's clock tree stage
nine stages left the top's registers 6.8 ps short and ten put them 17.2 ps
past, 24 ps a stage, so ten were built. The die's mean can thus lie up to
about one stage before the top's own, and inputs into the top's registers
lose up to that much hold in flat timing; outputs gain it.

Fix (commits 2d54bb3, ba7c053). The flow repairs the ``pcs_clk`` scan inputs'
hold against a minimum input delay of -25 ps, one stage and a little more:
``SCAN_IN_HOLD_ALLOWANCE = 25`` in ``flow/pcs_top/config.mk``, read by the
top's clock tree stage, global route and the ECO, and passed to the ECO by
the Makefile. Sign-off and flat timing don't set it, and time the budget as
written (0 ps). The other ``pcs_clk`` inputs, ``phy*_rx_data``, end at the
partitions' port registers; their flat hold at FF was not among the ten worst
endpoints (+6.5 ps and up) in clean-9, and they take no allowance.

Other fixes weighed. Choosing the chain length nearest the partitions' mean
would halve the offset but give it either sign, so that the top's outputs
could lose hold in flat timing in place of its inputs. A finer last stage
(a smaller buffer) is barred by the trunk stack rule on cells that carry
trunk nets at both pins (commit 6e38165).

Development run ``dev10``. clean-9's partition and the top's placement were
copied, and the top ran again from its clock tree to the ECO with commit
2d54bb3 (ba7c053 changes only a comment), on four threads. The delay chain came out as in
clean-9 (ten stages). The clock tree stage inserted 1,393 and 570 hold
buffers (clean-9: 1,387 and 570), global route the same 650 and 61, and the
ECO's rounds read -0.4 ps and then +6.8 ps after routing (clean-9: -0.7 and
+6.2). Flat timing (``scripts/flat_timing.sh``) then passed in both modes at
both corners: hold +4.8 ps at FF, on the partitions' ``u_rx_bond/hold_data[40]``
as in clean-9, and +12.1 ps at SS; setup +104.1 ps at SS. The four top scan
inputs' flat hold at FF, read in the same session from the SDC with a query
after it:

===============  ========  =======
input            clean-9   dev10
===============  ========  =======
``scan_in[32]``  +1.6      +22.4
``scan_in[33]``  -0.1      +24.0
``scan_in[34]``  +9.4      +32.0
``scan_in[35]``  -3.2      +68.4
===============  ========  =======

The top's own mean was unchanged (the flat run's reference, 378.0 ps at FF
against 378.1 ps); the die's mean was not read in dev10. Sign-off and power
were not run on dev10. Run clean-10 (``runs/signoff_run.rst``) built the same
top database and judged both.
