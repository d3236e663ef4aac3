Clock tree balance and hold buffers (release 1.4)
==================================================

Release 1.2's clock gates cost the partition 75 ps of insertion delay and
21 ps of skew, and the top paid for it in hold buffers. This record gives
the cause, the changes made for release 1.4 and the figures before and after.
All arrivals are at SS with the SDC's derates. "Insertion" is the mean over
the registers of the midpoint of early and late arrival, as the partition's
views and ``make clock-targets`` give it.

Cause
-----

A clock path to the latest branch of release 1.2 (run clean-12, the routed
partition read at SS) shows where the time went::

    clkbuf_1_1__f_pcs_clk/Y (BUFx4)                         86.5
    g_lane[1].u_clock_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)  154.7   slew 111.4
    clkbuf_leaf_1_lane_clk[1]/Y (BUFx24)                   263.3
    delaybuf_1_pcs_clk/Y (BUFx24)                          288.9
    .../u_head_gate/delaybuf_0_pcs_clk/Y (BUFx12)          320.8
    g_lane[1].u_rx_lane/u_decoder/u_clock_gate/u_icg/GCLK  363.5
    clkbuf_leaf_10_..._decoder/gated_clk/Y (BUFx4)         474.4

The RTL's ``ICGx1`` drives each lane's register gates and its register tree
with a 111 ps edge and takes 68 ps. The tree builder then balanced the 25
branches with delay buffers on nets that several branches share: the latest
branch (the decoder's, 241 registers) carried two of them, and the ungated
registers nine ``BUFx24`` in a row. The branch means spread over 59.1 ps and
every other branch was padded towards the latest.

Changes
-------

- Each clock gate is moved to the middle of its sinks before the tree and
  given the drive of its load, in LVT: ``ICGx4`` for the two lane gates and
  ``ICGx3`` for the register gates (``flow/scripts/clock_gates.tcl``).
- After the tree, every delay buffer of the tree builder is taken out, and
  each branch gets a chain of its own right after its gate (or the clock port)
  up to the latest branch's mean (``flow/scripts/branch_balance.tcl``). The
  chain's stages are ``BUFx24`` (the trunk's via stacks need its pin spacing),
  and the stages, the gate and the branch's first buffers then move between
  the SLVT, LVT and RVT flavours of one outline, a few picoseconds a step,
  until each branch is within 2 ps of the target or out of steps.
- After the tree, each scan chain takes all the flops of one leaf buffer
  together, starting on the leaf nearest its scan input and ending on the
  one nearest its scan output (``flow/scripts/scan_reorder.tcl``). A hop
  between two leaves now comes once per leaf.
- At the top, the delay chain that puts the top's registers level with the
  partitions' is tuned by the same Vt steps after its last whole stage, in
  place of stopping at the first stage past the target (``post_cts.tcl``).

Trials
------

The trials ran the tree on release 1.2's placed netlist, with placement
parasitics (``runs/runs.csv``, rows ``cts-*``). They read about 17 ps later
than the routed database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion
     - Skew
     - Branch spread
   * - release 1.2's flow (``cts-base``)
     - 422.0 ps
     - 76.8 ps
     - 60.2 ps
   * - gates in the middle of their sinks, LVT, sized (``cts-e1``)
     - 357.0 ps
     - 69.8 ps
     - 59.9 ps
   * - as ``cts-e1`` with ``-balance_levels`` (``cts-e2``)
     - 357.0 ps
     - 69.8 ps
     - 59.9 ps
   * - as ``cts-e1``, own chains in whole stages
     - 340.2 ps
     - 41.7 ps
     - 21.9 ps
   * - as ``cts-e1``, own chains with Vt steps (``cts-bal``)
     - 331.9 ps
     - 32.5 ps
     - 15.8 ps

``-balance_levels`` changed nothing, and macro clustering of the register
gates (``cts-e3``) stopped the tree builder with signal 6 in its sink
clustering. Rounding whole stages to the nearest left branches up to 17 ps
late with no way back, so the chains take whole stages below the target and
approach it by Vt steps.

Run ``e4`` routed the same netlist with the final tree through the hold ECO:
insertion 315.3 ps, skew 33.1 ps, branches within 14.7 ps and 1,645 hold
buffers. Sign-off's timing checks passed on it with setup +110.9 ps (the
reset pin's budget, which counts from the mean arrival) and hold +8.4 ps.

Release 1.4 (run clean-13)
--------------------------

In the clean run the partition's branch balance took out 24 delay buffers
of the tree builder and laid 31 chain stages, and left the 25 branches from
325.5 to 339.0 ps at placement parasitics (target 334.2 ps). The scan chains
crossed between leaves 513 times in place of 2,313 in the partition, and 269
in place of 2,502 at the top. The top's delay chain took five stages, one of
them SLVT, and put the top's registers at 503.5 ps against 502.5 ps wanted,
where whole stages alone would have stopped up to 24 ps past it.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless stated)
     - Target
     - Release 1.2 and 1.3
     - clean-13
   * - insertion delay, partition
     - at most 330 ps
     - 404.8 ps
     - 315.9 ps
   * - skew over all registers, partition
     - at most 45 ps
     - 70.4 ps
     - 36.5 ps
   * - spread of the gated branches' means
     - at most 20 ps
     - 59.1 ps
     - 10.4 ps
   * - hold buffers, partition
     - at most 2,100
     - 2,575
     - 1,695
   * - hold buffers, top
     - at most 4,000
     - 4,584
     - 3,314
   * - flat hold at FF
     - at least +4.8 ps
     - +4.8 ps (+4.7 ps with release 1.3's partition)
     - +5.4 ps

By class, the partition's hold buffers fell most on scan inputs (206 to 73)
and between flip-flops and logic (1,103 to 649), and the top's on scan
inputs (959 to 144) and on the partitions' outputs (1,130 to 820). The
fabric inputs, whose 0 ps minimum budget no clock change reaches, went from
952 to 1,004. The README tables all classes. The partition's own hold at FF
is +5.4 ps (release 1.2: +8.0 ps) and its setup at SS +78.8 ps (+50.6 ps),
with the mean late arrival 97 ps earlier (339.5 ps against 436.7 ps).
