RTL freeze
==========

The RTL of both levels is frozen at commit 0dd84f2. From here on an RTL change
needs a reason from a report, a review or a failing test, and the records
name it.

The first full pass called for one RTL change. At the top, the sign-off
command simulates the partitions as RTL from random starts, and the
partition's assertions (``rx_lane``, ``rx_bond``, ``rs_decoder``) judged the
random state before the first reset: gatesim failed all 20 runs of
``pcs_top``. Each of those modules now arms its checks on a 16-bit signature
that only reset writes. The register drives nothing but the assertions, so
synthesis drops it; the routed databases of this pass were built from the RTL
before the change, and both levels' ``rtl`` and ``equiv`` checks pass against
the frozen RTL (pcs_port whole run: 28 passed).

The runs gave no other reason for an RTL change. The timing misses left at
the top (hold on the fabric inputs, one overloaded clock leaf) are layout
work, and the partition met setup at the slow corner by 96.6 ps. Coverage
passes at both levels and is part of CI from this commit on. The mutant
survivors listed in ``runs/mutants.rst`` stand as they are.

Clock gating after the freeze
-----------------------------

The RTL of ``pcs_port`` changed after the freeze to add clock gates. The
reason is the power report of release 1.1: on the workload run at the typical
corner ``pcs_port`` takes 26.81 mW against the specification's limit of
23.5 mW, and the clock network and the registers are 56% of the partition's
power. The 4,887 scan flops take 8.14 mW, 7.27 mW of it internal (about
1.5 uW a flop, mostly on the clock pin), and the 357 clock-tree buffers
6.48 mW. Until now only the lane gates and the decoder gates stopped any of
it.

We measured how often each large lane register bank loads on the workload
run (``scripts/load_rates.sh``, an RTL simulation of the testbench with load
monitors bound into the lane units). The block-rate banks load on 26% to 30%
of the cycles and the transmit block buffers on 15% to 16%. Ten banks per
lane got a gate behind the lane gate, 765 flops per lane and 1,530 in all,
as listed under Clock gating in the specification. Each enable is the bank's
load condition ORed with the lane reset. Five of these banks (the receive
header, the ring's write port registers, the regrouped block, the
descrambler output and the decoded block) used to load on every cycle with
data that nobody read between blocks, and now load only with their strobe.

.. list-table:: Load rates on the workload run, both lanes (``scripts/load_rates.sh``)
   :header-rows: 1

   * - Bank
     - Flops
     - Loads
   * - ``rx_gearbox`` header
     - 68
     - 0.302
   * - ``rx_ring`` write port registers
     - 140
     - 0.287
   * - ``rx_ring`` read data
     - 256
     - 0.295
   * - ``rx_block_regroup`` block
     - 142
     - 0.272
   * - ``rx_descrambler`` state and output
     - 258
     - 0.261
   * - ``block_decoder`` decoded block
     - 144
     - 0.261
   * - ``block_encoder`` block
     - 142
     - 0.303
   * - ``tx_scrambler`` state
     - 116
     - 0.290
   * - ``tx_fec_insert`` even and odd buffers
     - 132 and 132
     - 0.152 and 0.164

Banks that load on most cycles stay on the lane clock. The largest are the
transmit gearbox (186 flops, 0.999), the symbol window of ``tx_fec_insert``
(144, 1.000), the receive word history (120, 1.000) and the ring's word
assembly (112, 0.911).

.. list-table:: Synthesized partition (``1_2_yosys.v``, release 1.1 RTL and gated RTL)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Gated
   * - Flops
     - 4,904
     - 4,904
   * - Clock gates
     - 4
     - 24
   * - Flops behind any gate
     - 3,554 (72.5%)
     - 3,554 (72.5%)
   * - Flops behind a second gate inside a lane
     - 482 (9.8%)
     - 2,012 (41.0%)
   * - Cells
     - 34,848
     - 35,677

The gates stop 1,132 of the 1,530 gated flops' clock edges on average (74%).
In the per-instance figures of the release 1.1 power report these flops take
2.46 mW, so about 1.7 mW of register power goes. If the clock tree's power
follows its sinks, the leaf buffers under the new gates save about 1.5 mW
more. The 20 new gates and the 829 added cells, mostly the hold logic
of the five banks that gained a load condition and the buffers on their
enables, take back a few tenths of a milliwatt. This is an estimate of 2.5 to
3 mW, which puts the partition near 24 mW. The power check has not been run
on the gated RTL.

Files changed: ``rtl/port/rx_gearbox.sv``, ``rx_ring.sv``,
``rx_block_regroup.sv``, ``rx_descrambler.sv``, ``block_decoder.sv``,
``block_encoder.sv``, ``tx_scrambler.sv``, ``tx_fec_insert.sv``,
``rx_lane.sv`` and ``tx_lane.sv``, the Clock gating section of
``doc/specification.rst``, and the new ``scripts/load_rates.sh`` and
``scripts/load_monitor.sv``.

On the gated RTL the sign-off command's ``lock``, ``design``, ``bench``
(14 of 14, receive latency 98 cycles) and ``coverage`` checks pass, as do
the lane, port and Reed-Solomon unit tests and the four-state reset
simulation. The mutants, gate-level simulation, equivalence and layout
checks were not run. The equivalence proof of the ``rx_ring`` mutant in
``tests/formal/prove_top_mutants.py`` no longer elaborates, because
``rx_ring`` now contains two ``clock_gate`` instances. With a pass-through
``clock_gate`` in that case's file list the proof holds (158 s) and its
control case still finds a counterexample.
