Power recovery, release 1.2
===========================

Release 1.1 was signed off on run ``clean-6``, with the release sign-off
run on its databases at commit 1afae7c. Its power check measures the
workload run at the typical corner: ``pcs_port`` draws 26.81 mW and
``pcs_top`` 135.46 mW, the four partitions included. Release 1.2 must bring
these to 23.5 mW and 122.0 mW with the same sign-off. The register files and
packet buffers have typical-only views and their power is the fixed figure
of the sign-off limits (1.5 mW for each ``fakeregfile_64x64``, 2.0 mW for
each ``fakeregfile_128x64``), so every figure below is an estimate. The
activity comes from a run without cell delays, so glitch power is left out
as well.

Release 1.1 breakdown
---------------------

The power check writes one row per leaf instance. ``power_breakdown.py``
sums these rows by cell group, by unit of the hierarchy, over the clock
network and over the hold buffers, and adds the macros' fixed power that the
sign-off adds, so that each level's total matches the ``power_mw`` of its
report (the script fails when it does not). A cell counts as part of the
clock network when ``clock_tree_report.py`` reaches it from a clock port on
the routed database. That set is the same as the set of cells named
``clkbuf*``, ``clkload*`` and ``delaybuf*`` at both levels, and it includes
the project's own cells (``clkbuf_macro_*``, ``clkbuf_partition_*``). The
``clkload*`` cells are the tree builder's dummy loads. They have no fanout
and appear as loads.

The tables were made in the ``clean-6`` tree with these commands, which are
the steps of ``make power-breakdown POWER_RUN=build/signoff_release``:

.. code-block:: text

   openroad -python -exit -no_init -no_splash scripts/clock_tree_report.py \
     --odb build/orfs/results/asap7/pcs_port/base/6_final.odb --level pcs_port --cells build/power/pcs_port_clock.tsv
   openroad -python -exit -no_init -no_splash scripts/clock_tree_report.py \
     --odb build/orfs/results/asap7/pcs_top/base/6_final.odb --level pcs_top --cells build/power/pcs_top_clock.tsv
   python3 scripts/power_breakdown.py --level pcs_port --limits signoff/pcs_port.limits.toml \
     --clock-cells build/power/pcs_port_clock.tsv --report build/signoff_release/pcs_port/report.json \
     build/signoff_release/pcs_port/power/instances.tsv
   python3 scripts/power_breakdown.py --level pcs_top --limits signoff/pcs_top.limits.toml \
     --macro-mw pcs_port=build/signoff_release/pcs_port/report.json \
     --clock-cells build/power/pcs_top_clock.tsv --report build/signoff_release/pcs_top/report.json \
     build/signoff_release/pcs_top/power/instances.tsv

With a second ``instances.tsv`` (and a second ``--clock-cells`` file) the same
tables show before, after and the difference.

``pcs_port``
~~~~~~~~~~~~

Power of ``pcs_port`` from ``build/signoff_release/pcs_port/power/instances.tsv`` (``scripts/power_breakdown.py``), in mW. Shares are of the level's power, cells and fixed macro power together.

By cell group (``pcs_port``, the macros without their fixed power)

================================  =====  =====  ========  =========  =======  ==========  =========
Group                             Cells  Flops  Internal  Switching  Leakage  Total (mW)  Share (%)
================================  =====  =====  ========  =========  =======  ==========  =========
flops                              4888   4888     7.268      0.857    0.013       8.138       30.4
clock gates                           4      0     0.004      0.009    0.000       0.013        0.1
clock tree buffers and inverters    574      0     4.262      2.549    0.003       6.815       25.4
hold buffers                       2172      0     0.357      0.181    0.000       0.537        2.0
other combinational logic         27854      0     4.029      4.152    0.108       8.289       30.9
macros                                2      0     0.000      0.014    0.000       0.014        0.1
fill, decap, tap and tie cells    51854      0     0.000      0.000    0.000       0.000        0.0
total                             87348   4888                                    23.807       88.8
================================  =====  =====  ========  =========  =======  ==========  =========

Fixed macro power (``pcs_port``), added by the sign-off to the cells above

=====================  =====  =========  ==========
Macro                  Count  Each (mW)  Total (mW)
=====================  =====  =========  ==========
``fakeregfile_64x64``      2      1.500       3.000
=====================  =====  =========  ==========

Cells and fixed macro power add up to 26.807 mW.

By unit (``pcs_port``, the macros without their fixed power)

================================================  =============================  =====  =====  ========  =========  =======  ==========  =========
Unit                                              Function                       Cells  Flops  Internal  Switching  Leakage  Total (mW)  Share (%)
================================================  =============================  =====  =====  ========  =========  =======  ==========  =========
``g_lane[0].u_clock_gate``                        lane clock gate                    1      0     0.001      0.003    0.000       0.004        0.0
``g_lane[0].u_rx_lane``                           receive lane, own logic          174     37     0.054      0.023    0.000       0.078        0.3
``g_lane[0].u_rx_lane/u_block_decoder``           block decoder                    264     73     0.144      0.025    0.000       0.169        0.6
``g_lane[0].u_rx_lane/u_codeword_lock``           codeword lock                    299     29     0.050      0.007    0.001       0.058        0.2
``g_lane[0].u_rx_lane/u_decoder``                 correction and verdict           673    149     0.198      0.056    0.002       0.257        1.0
``g_lane[0].u_rx_lane/u_decoder/u_chien_forney``  Chien search and Forney          306     42     0.043      0.000    0.001       0.045        0.2
``g_lane[0].u_rx_lane/u_decoder/u_clock_gate``    decoder clock gate                 1      0     0.001      0.001    0.000       0.002        0.0
``g_lane[0].u_rx_lane/u_decoder/u_key_equation``  key equation                    2189    119     0.650      0.447    0.009       1.106        4.1
``g_lane[0].u_rx_lane/u_decoder/u_syndrome``      syndrome                         507     34     0.200      0.119    0.003       0.322        1.2
``g_lane[0].u_rx_lane/u_descrambler``             descrambler                      457    130     0.257      0.065    0.001       0.323        1.2
``g_lane[0].u_rx_lane/u_gearbox``                 receive gearbox                  807    127     0.376      0.212    0.003       0.591        2.2
``g_lane[0].u_rx_lane/u_packer``                  symbol packer                    656     60     0.194      0.107    0.002       0.303        1.1
``g_lane[0].u_rx_lane/u_regroup``                 block regroup                    823    149     0.346      0.140    0.002       0.489        1.8
``g_lane[0].u_rx_lane/u_ring``                    ring (with its register file)   1886    311     0.683      0.292    0.005       0.980        3.7
``g_lane[0].u_tx_lane``                           transmit lane, own logic         188     37     0.066      0.023    0.001       0.090        0.3
``g_lane[0].u_tx_lane/u_encoder``                 block encoder                    328     72     0.122      0.040    0.002       0.163        0.6
``g_lane[0].u_tx_lane/u_fec_insert``              FEC insertion                   1124    218     0.447      0.151    0.005       0.602        2.2
``g_lane[0].u_tx_lane/u_fec_insert/u_encoder``    RS encoder                       790     33     0.326      0.240    0.005       0.571        2.1
``g_lane[0].u_tx_lane/u_gearbox``                 transmit gearbox                 828     91     0.328      0.185    0.004       0.516        1.9
``g_lane[0].u_tx_lane/u_scrambler``               scrambler                        613     58     0.149      0.079    0.003       0.231        0.9
``g_lane[1].u_clock_gate``                        lane clock gate                    1      0     0.001      0.004    0.000       0.005        0.0
``g_lane[1].u_rx_lane``                           receive lane, own logic          177     37     0.056      0.035    0.000       0.092        0.3
``g_lane[1].u_rx_lane/u_block_decoder``           block decoder                    289     73     0.147      0.027    0.000       0.174        0.7
``g_lane[1].u_rx_lane/u_codeword_lock``           codeword lock                    299     29     0.050      0.007    0.001       0.058        0.2
``g_lane[1].u_rx_lane/u_decoder``                 correction and verdict           674    149     0.199      0.078    0.002       0.278        1.0
``g_lane[1].u_rx_lane/u_decoder/u_chien_forney``  Chien search and Forney          299     42     0.043      0.000    0.002       0.045        0.2
``g_lane[1].u_rx_lane/u_decoder/u_clock_gate``    decoder clock gate                 1      0     0.001      0.001    0.000       0.002        0.0
``g_lane[1].u_rx_lane/u_decoder/u_key_equation``  key equation                    2177    119     0.643      0.440    0.008       1.091        4.1
``g_lane[1].u_rx_lane/u_decoder/u_syndrome``      syndrome                         489     34     0.200      0.112    0.003       0.315        1.2
``g_lane[1].u_rx_lane/u_descrambler``             descrambler                      456    130     0.257      0.066    0.001       0.324        1.2
``g_lane[1].u_rx_lane/u_gearbox``                 receive gearbox                  828    127     0.376      0.216    0.003       0.595        2.2
``g_lane[1].u_rx_lane/u_packer``                  symbol packer                    656     60     0.204      0.104    0.003       0.311        1.2
``g_lane[1].u_rx_lane/u_regroup``                 block regroup                    826    149     0.346      0.141    0.002       0.489        1.8
``g_lane[1].u_rx_lane/u_ring``                    ring (with its register file)   1833    311     0.671      0.309    0.004       0.984        3.7
``g_lane[1].u_tx_lane``                           transmit lane, own logic         187     37     0.066      0.023    0.001       0.090        0.3
``g_lane[1].u_tx_lane/u_encoder``                 block encoder                    328     72     0.120      0.042    0.002       0.163        0.6
``g_lane[1].u_tx_lane/u_fec_insert``              FEC insertion                   1130    218     0.441      0.144    0.005       0.589        2.2
``g_lane[1].u_tx_lane/u_fec_insert/u_encoder``    RS encoder                       979     33     0.361      0.286    0.005       0.652        2.4
``g_lane[1].u_tx_lane/u_gearbox``                 transmit gearbox                 828     91     0.326      0.185    0.004       0.515        1.9
``g_lane[1].u_tx_lane/u_scrambler``               scrambler                        614     58     0.151      0.078    0.003       0.231        0.9
``u_link_training``                               link training                    230     38     0.050      0.001    0.001       0.052        0.2
``u_port_regs``                                   registers and event counters    1517    172     0.249      0.070    0.007       0.326        1.2
``u_reset_sync``                                  reset synchronizer                 9      4     0.005      0.000    0.000       0.005        0.0
``u_rx_bond``                                     lane bonding                    1338    277     0.445      0.094    0.003       0.542        2.0
``u_tx_stripe``                                   transmit striping               3750    681     0.982      0.163    0.011       1.156        4.3
(clock tree)                                                                       574      0     4.262      2.549    0.003       6.815       25.4
(fill, decap, tap and tie cells)                                                 51854      0     0.000      0.000    0.000       0.000        0.0
(hold buffers)                                                                    1084      0     0.213      0.077    0.000       0.289        1.1
(port buffers)                                                                     263      0     0.052      0.070    0.000       0.122        0.5
(repair buffers)                                                                   291      0     0.014      0.067    0.001       0.082        0.3
(scan-out buffers)                                                                   8      0     0.001      0.006    0.000       0.007        0.0
(top module logic)                                                                 445    178     0.353      0.149    0.001       0.504        1.9
total                                                                            87348   4888                                    23.807       88.8
================================================  =============================  =====  =====  ========  =========  =======  ==========  =========

Clock network of ``pcs_port`` by cell

============  =====  ========  =========  =======  ==========  =========
Cell          Cells  Internal  Switching  Leakage  Total (mW)  Share (%)
============  =====  ========  =========  =======  ==========  =========
BUFx2            29     0.028      0.000    0.000       0.028        0.1
BUFx24          335     3.992      2.549    0.002       6.543       24.4
BUFx4f           37     0.068      0.000    0.000       0.068        0.3
CKINVDCx10        5     0.012      0.000    0.000       0.012        0.0
CKINVDCx11        2     0.003      0.000    0.000       0.003        0.0
CKINVDCx16        1     0.008      0.000    0.000       0.008        0.0
CKINVDCx5p33     21     0.027      0.000    0.000       0.028        0.1
CKINVDCx8         1     0.001      0.000    0.000       0.001        0.0
CKINVDCx9p33      4     0.005      0.000    0.000       0.005        0.0
ICGx1             4     0.004      0.009    0.000       0.013        0.1
INVx11            1     0.002      0.000    0.000       0.002        0.0
INVx13            4     0.015      0.000    0.000       0.015        0.1
INVx2            33     0.009      0.000    0.000       0.009        0.0
INVx3            23     0.018      0.000    0.000       0.018        0.1
INVx4            27     0.027      0.000    0.000       0.027        0.1
INVx5            27     0.021      0.000    0.000       0.021        0.1
INVx6            13     0.010      0.000    0.000       0.010        0.0
INVx8            11     0.016      0.000    0.000       0.016        0.1
total           578                                     6.828       25.5
============  =====  ========  =========  =======  ==========  =========

Clock network of ``pcs_port`` by clock and role

=======  ======  =====  ========  =========  =======  ==========  =========
Clock    Role    Cells  Internal  Switching  Leakage  Total (mW)  Share (%)
=======  ======  =====  ========  =========  =======  ==========  =========
pcs_clk  buffer    331     3.944      2.549    0.002       6.495       24.2
pcs_clk  gate        4     0.004      0.009    0.000       0.013        0.1
pcs_clk  load      243     0.318      0.000    0.001       0.320        1.2
total              578                                     6.828       25.5
=======  ======  =====  ========  =========  =======  ==========  =========

Clock network of ``pcs_port`` by depth from the clock port

=======  =====  =====  ========  =========  =======  ==========  =========
Clock    Depth  Cells  Internal  Switching  Leakage  Total (mW)  Share (%)
=======  =====  =====  ========  =========  =======  ==========  =========
pcs_clk  1          2     0.024      0.006    0.000       0.030        0.1
pcs_clk  2          3     0.035      0.005    0.000       0.041        0.2
pcs_clk  3          3     0.014      0.009    0.000       0.023        0.1
pcs_clk  4          5     0.065      0.007    0.000       0.073        0.3
pcs_clk  5          5     0.059      0.015    0.000       0.074        0.3
pcs_clk  6          8     0.073      0.036    0.000       0.109        0.4
pcs_clk  7         15     0.171      0.176    0.000       0.347        1.3
pcs_clk  8        100     1.170      0.818    0.001       1.989        7.4
pcs_clk  9        192     1.461      0.792    0.001       2.254        8.4
pcs_clk  10       103     0.187      0.145    0.000       0.332        1.2
pcs_clk  11        78     0.944      0.549    0.001       1.494        5.6
pcs_clk  12        64     0.063      0.000    0.000       0.064        0.2
total             578                                     6.828       25.5
=======  =====  =====  ========  =========  =======  ==========  =========

In ``build/signoff_release/pcs_port/power/instances.tsv``, 0 clock network cells have no clock tree name and 0 cells with a clock tree name are not on a clock net.

Hold buffers of ``pcs_port``

=====  =====  ========  =========  =======  ==========  =========
Cell   Cells  Internal  Switching  Leakage  Total (mW)  Share (%)
=====  =====  ========  =========  =======  ==========  =========
BUFx2   2172     0.357      0.181    0.000       0.537        2.0
total   2172                                     0.537        2.0
=====  =====  ========  =========  =======  ==========  =========

Clock network of ``pcs_port`` from ``build/orfs/results/asap7/pcs_port/base/6_final.odb`` (``scripts/clock_tree_report.py``)

=======  =======  =========  =====  =====  =====  ==========  ==========  ==========  ===========
Clock    Buffers  Inverters  Loads  Gates  Flops  Flop depth  Mean depth  Macro pins  Macro depth
=======  =======  =========  =====  =====  =====  ==========  ==========  ==========  ===========
pcs_clk      331          0    243      4   4888  8 to 11           9.24           4  8 to 9     
=======  =======  =========  =====  =====  =====  ==========  ==========  ==========  ===========

Cells and flops at each depth of ``pcs_port`` (a flop at depth N is clocked by a cell at depth N)

=======  =====  =======  =========  =====  =====  =============
Clock    Depth  Buffers  Inverters  Gates  Loads  Flops clocked
=======  =====  =======  =========  =====  =====  =============
pcs_clk      1        2          0      0      0              0
pcs_clk      2        3          0      0      0              0
pcs_clk      3        1          0      2      0              0
pcs_clk      4        5          0      0      0              0
pcs_clk      5        5          0      0      0              0
pcs_clk      6        6          0      2      0              0
pcs_clk      7       15          0      0      0              0
pcs_clk      8       96          0      0      4           1528
pcs_clk      9      116          0      0     76           2010
pcs_clk     10        8          0      0     95              0
pcs_clk     11       74          0      0      4           1350
pcs_clk     12        0          0      0     64              0
=======  =====  =======  =========  =====  =====  =============

Gated branches of ``pcs_port``

================================================  =======  =====  ===========  =====  ==========
Clock gate                                        Clock    Depth  Cells below  Flops  Macro pins
================================================  =======  =====  ===========  =====  ==========
g_lane[0].u_clock_gate/u_icg                      pcs_clk      3          211   1769           2
g_lane[0].u_rx_lane/u_decoder/u_clock_gate/u_icg  pcs_clk      6           25    241           0
g_lane[1].u_clock_gate/u_icg                      pcs_clk      3          200   1769           2
g_lane[1].u_rx_lane/u_decoder/u_clock_gate/u_icg  pcs_clk      6           24    241           0
================================================  =======  =====  ===========  =====  ==========

Buffer chains of ``pcs_port`` (3 stages or more with a fanout of one)

==================  =====================  ======  ========  =======  ===========  ================
First stage         Drives                 Stages  Cells     Clock    Flops below  Macro pins below
==================  =====================  ======  ========  =======  ===========  ================
delaybuf_1_pcs_clk  clkbuf_0_pcs_clk_regs       7  7 BUFx24  pcs_clk         1350                 0
==================  =====================  ======  ========  =======  ===========  ================

``pcs_top``
~~~~~~~~~~~

Power of ``pcs_top`` from ``build/signoff_release/pcs_top/power/instances.tsv`` (``scripts/power_breakdown.py``), in mW. Shares are of the level's power, cells and fixed macro power together.

By cell group (``pcs_top``, the macros without their fixed power)

================================  ======  =====  ========  =========  =======  ==========  =========
Group                             Cells   Flops  Internal  Switching  Leakage  Total (mW)  Share (%)
================================  ======  =====  ========  =========  =======  ==========  =========
flops                               3692   3692     4.535      0.142    0.009       4.687        3.5
clock tree buffers and inverters     372      0     3.372      2.172    0.002       5.547        4.1
hold buffers                        4294      0     0.311      0.217    0.000       0.528        0.4
other combinational logic          18287      0     0.581      0.712    0.101       1.394        1.0
macros                                12      0     0.000      0.081    0.000       0.081        0.1
fill, decap, tap and tie cells    112528      0     0.000      0.000    0.000       0.000        0.0
total                             139185   3692                                    12.236        9.0
================================  ======  =====  ========  =========  =======  ==========  =========

Fixed macro power (``pcs_top``), added by the sign-off to the cells above

======================  =====  =========  ==========
Macro                   Count  Each (mW)  Total (mW)
======================  =====  =========  ==========
``fakeregfile_128x64``      8      2.000      16.000
``pcs_port``                4     26.807     107.228
======================  =====  =========  ==========

Cells and fixed macro power add up to 135.464 mW.

By unit (``pcs_top``, the macros without their fixed power)

================================  =================================  ======  =====  ========  =========  =======  ==========  =========
Unit                              Function                           Cells   Flops  Internal  Switching  Leakage  Total (mW)  Share (%)
================================  =================================  ======  =====  ========  =========  =======  ==========  =========
``u_fab_handshake``               reset handshake, fab_clk               24      6     0.006      0.000    0.000       0.006        0.0
``u_fab_reset``                   reset synchronizer, fab_clk            11      4     0.004      0.000    0.000       0.004        0.0
``u_pcs_handshake``               reset handshake, pcs_clk               23      6     0.008      0.000    0.000       0.008        0.0
``u_pcs_reset``                   reset synchronizer, pcs_clk             9      4     0.005      0.000    0.000       0.005        0.0
``u_port0``                       partition                               1      0     0.000      0.000    0.000       0.000        0.0
``u_port1``                       partition                               1      0     0.000      0.000    0.000       0.000        0.0
``u_port2``                       partition                               1      0     0.000      0.000    0.000       0.000        0.0
``u_port3``                       partition                               1      0     0.000      0.000    0.000       0.000        0.0
``u_transport0``                  transport, own logic                  198     88     0.126      0.012    0.000       0.139        0.1
``u_transport0/u_config``         configuration decode and counters    1230    152     0.195      0.000    0.007       0.202        0.1
``u_transport0/u_rx_buffer``      receive packet buffer logic           612    115     0.138      0.038    0.003       0.180        0.1
``u_transport0/u_rx_framing``     receive framing                      1376    166     0.276      0.044    0.007       0.327        0.2
``u_transport0/u_tx_buffer``      transmit packet buffer logic         1565    277     0.351      0.099    0.005       0.455        0.3
``u_transport0/u_tx_framing``     transmit framing                      614    120     0.183      0.018    0.004       0.206        0.2
``u_transport1``                  transport, own logic                  193     88     0.127      0.013    0.000       0.140        0.1
``u_transport1/u_config``         configuration decode and counters    1217    152     0.194      0.000    0.007       0.202        0.1
``u_transport1/u_rx_buffer``      receive packet buffer logic           534    115     0.133      0.026    0.003       0.162        0.1
``u_transport1/u_rx_framing``     receive framing                      1210    166     0.266      0.053    0.007       0.326        0.2
``u_transport1/u_tx_buffer``      transmit packet buffer logic         1532    277     0.348      0.104    0.005       0.456        0.3
``u_transport1/u_tx_framing``     transmit framing                      612    120     0.184      0.018    0.004       0.206        0.2
``u_transport2``                  transport, own logic                  209     88     0.128      0.013    0.000       0.141        0.1
``u_transport2/u_config``         configuration decode and counters    1225    152     0.195      0.000    0.007       0.202        0.1
``u_transport2/u_rx_buffer``      receive packet buffer logic           589    115     0.138      0.039    0.003       0.180        0.1
``u_transport2/u_rx_framing``     receive framing                      1371    166     0.277      0.046    0.008       0.331        0.2
``u_transport2/u_tx_buffer``      transmit packet buffer logic         1541    277     0.349      0.103    0.005       0.457        0.3
``u_transport2/u_tx_framing``     transmit framing                      612    120     0.184      0.018    0.004       0.206        0.2
``u_transport3``                  transport, own logic                  195     88     0.127      0.013    0.000       0.140        0.1
``u_transport3/u_config``         configuration decode and counters    1228    152     0.195      0.000    0.007       0.202        0.1
``u_transport3/u_rx_buffer``      receive packet buffer logic           592    115     0.137      0.039    0.003       0.179        0.1
``u_transport3/u_rx_framing``     receive framing                      1334    166     0.277      0.046    0.008       0.331        0.2
``u_transport3/u_tx_buffer``      transmit packet buffer logic         1526    277     0.347      0.098    0.004       0.449        0.3
``u_transport3/u_tx_framing``     transmit framing                      614    120     0.184      0.018    0.004       0.206        0.2
(clock tree)                                                            372      0     3.372      2.172    0.002       5.547        4.1
(fill, decap, tap and tie cells)                                     112528      0     0.000      0.000    0.000       0.000        0.0
(hold buffers)                                                         3019      0     0.206      0.094    0.000       0.301        0.2
(port buffers)                                                          935      0     0.138      0.198    0.001       0.337        0.2
(repair buffers)                                                        323      0     0.002      0.001    0.003       0.006        0.0
(scan-out buffers)                                                        8      0     0.000      0.000    0.000       0.000        0.0
total                                                                139185   3692                                    12.236        9.0
================================  =================================  ======  =====  ========  =========  =======  ==========  =========

Clock network of ``pcs_top`` by cell

============  =====  ========  =========  =======  ==========  =========
Cell          Cells  Internal  Switching  Leakage  Total (mW)  Share (%)
============  =====  ========  =========  =======  ==========  =========
BUFx2            29     0.025      0.000    0.000       0.025        0.0
BUFx24          283     3.259      2.169    0.002       5.430        4.0
BUFx4             6     0.013      0.003    0.000       0.017        0.0
BUFx4f            4     0.007      0.000    0.000       0.007        0.0
CKINVDCx10        1     0.002      0.000    0.000       0.002        0.0
CKINVDCx11        6     0.008      0.000    0.000       0.008        0.0
CKINVDCx16        2     0.014      0.000    0.000       0.014        0.0
CKINVDCx5p33      9     0.009      0.000    0.000       0.009        0.0
CKINVDCx8         3     0.003      0.000    0.000       0.003        0.0
INVx13            9     0.013      0.000    0.000       0.013        0.0
INVx2             5     0.001      0.000    0.000       0.001        0.0
INVx3             1     0.001      0.000    0.000       0.001        0.0
INVx4             3     0.003      0.000    0.000       0.003        0.0
INVx5             3     0.002      0.000    0.000       0.002        0.0
INVx6             1     0.001      0.000    0.000       0.001        0.0
INVx8             7     0.010      0.000    0.000       0.010        0.0
total           372                                     5.547        4.1
============  =====  ========  =========  =======  ==========  =========

Clock network of ``pcs_top`` by clock and role

=======  ======  =====  ========  =========  =======  ==========  =========
Clock    Role    Cells  Internal  Switching  Leakage  Total (mW)  Share (%)
=======  ======  =====  ========  =========  =======  ==========  =========
fab_clk  buffer    113     1.121      0.724    0.001       1.846        1.4
fab_clk  load       37     0.036      0.000    0.000       0.036        0.0
pcs_clk  buffer    174     2.128      1.448    0.001       3.577        2.6
pcs_clk  load       48     0.087      0.000    0.000       0.087        0.1
total              372                                     5.547        4.1
=======  ======  =====  ========  =========  =======  ==========  =========

Clock network of ``pcs_top`` by depth from the clock port

=======  =====  =====  ========  =========  =======  ==========  =========
Clock    Depth  Cells  Internal  Switching  Leakage  Total (mW)  Share (%)
=======  =====  =====  ========  =========  =======  ==========  =========
fab_clk  1          1     0.009      0.005    0.000       0.014        0.0
fab_clk  2          2     0.018      0.005    0.000       0.024        0.0
fab_clk  3          2     0.018      0.005    0.000       0.024        0.0
fab_clk  4          2     0.018      0.012    0.000       0.030        0.0
fab_clk  5          8     0.073      0.022    0.000       0.096        0.1
fab_clk  6          8     0.072      0.133    0.000       0.204        0.2
fab_clk  7         90     0.913      0.541    0.001       1.455        1.1
fab_clk  8         37     0.036      0.000    0.000       0.036        0.0
pcs_clk  1          1     0.011      0.024    0.000       0.036        0.0
pcs_clk  2          3     0.035      0.034    0.000       0.069        0.1
pcs_clk  3          1     0.002      0.000    0.000       0.002        0.0
pcs_clk  4          1     0.002      0.000    0.000       0.003        0.0
pcs_clk  5          1     0.002      0.000    0.000       0.002        0.0
pcs_clk  6          1     0.002      0.000    0.000       0.002        0.0
pcs_clk  7          1     0.002      0.001    0.000       0.004        0.0
pcs_clk  8          1     0.012      0.006    0.000       0.018        0.0
pcs_clk  9          2     0.024      0.008    0.000       0.032        0.0
pcs_clk  10         2     0.024      0.008    0.000       0.032        0.0
pcs_clk  11         2     0.023      0.017    0.000       0.040        0.0
pcs_clk  12         8     0.095      0.040    0.000       0.135        0.1
pcs_clk  13        17     0.197      0.287    0.000       0.484        0.4
pcs_clk  14       140     1.737      1.020    0.001       2.758        2.0
pcs_clk  15        41     0.047      0.000    0.000       0.047        0.0
total             372                                     5.547        4.1
=======  =====  =====  ========  =========  =======  ==========  =========

In ``build/signoff_release/pcs_top/power/instances.tsv``, 0 clock network cells have no clock tree name and 0 cells with a clock tree name are not on a clock net.

Hold buffers of ``pcs_top``

=====  =====  ========  =========  =======  ==========  =========
Cell   Cells  Internal  Switching  Leakage  Total (mW)  Share (%)
=====  =====  ========  =========  =======  ==========  =========
BUFx2   4294     0.311      0.217    0.000       0.528        0.4
total   4294                                     0.528        0.4
=====  =====  ========  =========  =======  ==========  =========

Clock network of ``pcs_top`` from ``build/orfs/results/asap7/pcs_top/base/6_final.odb`` (``scripts/clock_tree_report.py``)

=======  =======  =========  =====  =====  =====  ==========  ==========  ==========  ===========
Clock    Buffers  Inverters  Loads  Gates  Flops  Flop depth  Mean depth  Macro pins  Macro depth
=======  =======  =========  =====  =====  =====  ==========  ==========  ==========  ===========
fab_clk      113          0     37      0   1414  7 to 7             7.0           8  7 to 7     
pcs_clk      174          0     48      0   2278  14 to 14          14.0          12  2 to 14    
=======  =======  =========  =====  =====  =====  ==========  ==========  ==========  ===========

Cells and flops at each depth of ``pcs_top`` (a flop at depth N is clocked by a cell at depth N)

=======  =====  =======  =========  =====  =====  =============
Clock    Depth  Buffers  Inverters  Gates  Loads  Flops clocked
=======  =====  =======  =========  =====  =====  =============
fab_clk      1        1          0      0      0              0
fab_clk      2        2          0      0      0              0
fab_clk      3        2          0      0      0              0
fab_clk      4        2          0      0      0              0
fab_clk      5        8          0      0      0              0
fab_clk      6        8          0      0      0              0
fab_clk      7       90          0      0      0           1414
fab_clk      8        0          0      0     37              0
pcs_clk      1        1          0      0      0              0
pcs_clk      2        3          0      0      0              0
pcs_clk      3        1          0      0      0              0
pcs_clk      4        1          0      0      0              0
pcs_clk      5        1          0      0      0              0
pcs_clk      6        1          0      0      0              0
pcs_clk      7        1          0      0      0              0
pcs_clk      8        1          0      0      0              0
pcs_clk      9        2          0      0      0              0
pcs_clk     10        2          0      0      0              0
pcs_clk     11        2          0      0      0              0
pcs_clk     12        8          0      0      0              0
pcs_clk     13       17          0      0      0              0
pcs_clk     14      133          0      0      7           2278
pcs_clk     15        0          0      0     41              0
=======  =====  =======  =========  =====  =====  =============

Gated branches of ``pcs_top``

The level has no clock gate.

Buffer chains of ``pcs_top`` (3 stages or more with a fanout of one)

========================  ================  ======  =======  =======  ===========  ================
First stage               Drives            Stages  Cells    Clock    Flops below  Macro pins below
========================  ================  ======  =======  =======  ===========  ================
clkbuf_partition_delay_0  clkbuf_0_pcs_clk       6  6 BUFx4  pcs_clk         2278                 8
========================  ================  ======  =======  =======  ===========  ================

Where the power goes
--------------------

In the partition the clock network and the registers take 14.97 mW of the
26.81 mW (56%). The flops draw 8.14 mW, almost all of it internal power
(7.27 mW), which a flop draws on every clock edge whether its data changes
or not. The clock
tree draws 6.83 mW, and 6.54 mW of that is in the 335 ``BUFx24`` cells.
Every buffer that drives the tree is a ``BUFx24`` (the smaller cells are
dummy loads), including the 267 leaf buffers, which clock 18 flops each on
average, and the seven-stage chain (``delaybuf_1_pcs_clk`` to
``clkbuf_regs_0_pcs_clk``) that delays the ungated register branch to match
the gated branches. The lane gates cover 1769 flops each (the decoder gates
241 of them each), which leaves 1350 flops on the ungated branch.
Combinational logic takes 8.29 mW (31%), the register files 3.0 mW (11%),
and the 2,172 hold buffers 0.54 mW. By unit, the largest are
the transmit striping (1.16 mW), each lane's key equation (1.1 mW) and each
lane's ring (0.98 mW without its register file). Leakage is 0.12 mW, under
0.5% of the partition, so threshold-voltage swaps recover almost nothing at
the typical corner.

At the top the four partitions count 107.23 mW (79%) and the packet buffers
16.0 mW (12%). The top's own cells draw 12.24 mW (9%), of which 5.55 mW is
the clock network (5.43 mW in 283 ``BUFx24``) and 4.69 mW the 3692 flops.
The 4,294 hold buffers take 0.53 mW and leakage is 0.11 mW. Together with the
packet buffers the top's own part is 28.24 mW, against the 28.0 mW that the
release 1.2 budget leaves it, so most of the 13.46 mW to recover at the top
has to come from the partitions (3.31 mW in each).

Plan
----

Three levers follow from the tables, in this order.

1. The clock tree's buffer size. Every tree buffer is a ``BUFx24`` because
   the tree builder characterizes and places its largest buffer. A leaf
   that clocks 18 flops needs a ``BUFx4``. This touches no RTL and no
   timing rule, and both levels gain from it.
2. Register clock gates in the partition's lanes, where a bank of at least
   32 flops loads on fewer than half of the cycles (``runs/rtl_freeze.rst``,
   the specification's Clock gating). They save the flops' clock-pin power
   and the leaves below them.
3. Hold margin after routing (``runs/hold_margin.rst``). The hold buffers
   are 1% of either level, so they are a margin question more than a power
   one, and they are counted in every run below.

The top's own share falls with the first lever alone. Its framing,
configuration path and buffer pointers are never gated.

Judged after the clock tree
---------------------------

Each idea was judged on the database after the clock tree, with placement
parasitics and the workload's activity (``scripts/stage_power.sh``: the
sign-off command's power check simulates the database's netlist on the
workload run and stops at extraction, since nothing is routed, and
``scripts/stage_power.tcl`` reads its activity file). The figure is the
cells' power alone, without the macros' fixed power, and it is a figure for
comparisons at one stage, never a result. The baseline is release 1.1's own
database after the tree (run ``clean-6``), which gives 23.80 mW against the
23.81 mW of its routed sign-off. Every run below starts from ``clean-6``'s
placement, except where the RTL changed (``full2``: gated RTL, from
synthesis).

.. list-table:: ``pcs_port`` after the tree, cells only (mW, ``scripts/stage_power.sh``)
   :header-rows: 1

   * - Run
     - Change
     - Flops
     - Clock tree (cells)
     - Hold buffers (cells)
     - Logic
     - Total
     - Flow setup / hold (ps)
   * - ``clean-6``
     - release 1.1
     - 8.18
     - 6.78 (567)
     - 0.52 (2,041)
     - 8.30
     - 23.80
     - +10.3 / +5.0
   * - ``cts-a``
     - tree of ``BUFx4`` to ``BUFx12``, sink buffer ``BUFx4``
     - 8.18
     - 6.52 (1,579)
     - 0.52 (2,085)
     - 8.26
     - 23.49
     - +12.8 / +5.0
   * - ``cts-b``
     - as ``cts-a``, sink buffer ``BUFx8``
     - 8.18
     - 6.29 (1,148)
     - 0.53 (2,019)
     - 8.26
     - 23.27
     - +26.2 / +5.0
   * - ``cts-e``
     - ``BUFx24`` tree, each buffer resized to 45 ps at SS
     - 8.19
     - 3.77 (567)
     - 0.59 (2,374)
     - 8.30
     - 20.85
     - +27.3 / +5.0
   * - ``cts-c``
     - as ``cts-a`` with cluster size 20 and diameter 50 stated
     - 8.26
     - 2.89 (320)
     - 0.44 (1,733)
     - 8.25
     - 19.85
     - +28.9 / +5.0
   * - ``cts-f``
     - as ``cts-c``, then resized to 55 ps at SS
     - 8.26
     - 2.71 (320)
     - 0.40 (1,546)
     - 8.25
     - 19.62
     - +45.7 / +5.0
   * - ``full1``
     - gated RTL, tree as ``cts-e``
     - 6.61
     - 3.16 (795)
     - 0.51 (2,648)
     - 8.46
     - 18.77
     - +16.1 / +5.1
   * - ``full2``
     - gated RTL, tree as ``cts-f``
     - 6.66
     - 2.40 (607)
     - 0.46 (2,462)
     - 8.37
     - 17.91
     - +3.6 / +5.4
   * - ``clean-9``
     - release 1.2's clean run, trunk buffers ``BUFx24`` (96)
     - 6.64
     - 2.93 (607)
     - 0.47 (2,449)
     - 8.68
     - 18.76
     - -0.6 / +5.0

Given a small sink buffer alone (``cts-a``, ``cts-b``), the tree builder
clusters the leaves by that buffer's capacitance limit and makes 814 leaves
of six flops each, whose buffers eat the saving. With the cluster size and
diameter stated it keeps about 18 flops a leaf (``cts-c``), and the tree
falls from 6.78 to 2.89 mW. That tree's worst clock slew is 62.7 ps at TT on
one overloaded leaf (86.6 ps at SS), over the specification's 60 ps, so
``flow/scripts/clock_resize.tcl`` then sizes each tree buffer to the
smallest that keeps its net under 55 ps at SS. In ``cts-f`` that upsized
nine leaves to ``BUFx6f`` and left the worst register's slew at 43.3 ps at
TT (55.9 ps at SS). The clock gates of the RTL (``full2`` against ``cts-f``)
take another 1.71 mW, 1.60 of it in the flops and 0.31 in the tree. The
gated lanes need more hold buffers (2,462 against 1,546), since each gate
adds a branch of the tree.

The same two settings at the top, on ``clean-6``'s placement, took the top's
own cells from 11.74 to 9.21 mW (clock tree 5.72 to 2.99 mW; 283 ``BUFx24``
became 198 ``BUFx4``, 61 ``BUFx6f``, 14 ``BUFx8`` and 5 ``BUFx12``), with
2,123 hold buffers against 1,701. The tree builder's own sizes (``BUFx4``
sinks, cluster size 20 and diameter 5 as before) gave 9.32 mW, and the
resizing of a ``BUFx24`` tree 9.41 mW.

Development run to routing
--------------------------

Run ``full2`` (gated RTL, the tree of ``cts-f``) went on from the tree to
the routed ECO and the partition's views, and ``signoff run`` on its
databases gave 20.84 mW on the workload run (26.81 mW in release 1.1), setup
+46.1 ps at SS and hold +3.5 ps at FF, with 24 checks passing. Three things
failed, and each changed the flow before the clean run.

- ``routing`` found 32 ``Lef58EolKeepOut`` markers on M4, and two
  ``Corner Spacing`` markers, already on the database after detailed routing
  (``signoff run --only routing`` on ``5_route.odb``). Nearly all lie
  between the two via stacks of one ``BUFx4`` whose input and output are both
  trunk nets. A buffer of that kind now keeps the ``BUFx24`` of release 1.1
  (``clock_resize.tcl``), whose output pin starts 0.31 um from its input pin.
  On ``clean-6``'s placement that is 57 buffers, and the tree stage's power
  rose from 19.62 to 20.15 mW.
- ``lvs``, ``routing`` and ``parasitics`` found two trunk nets of lane 0's
  ring write gate open. They had their fixed wiring after detailed routing,
  and the ECO's rounds left them with none. The ECO now lays any trunk net
  without wiring again from the trunk pass after its route
  (``trunk_lay.tcl``), and the router then clears the other nets around it.
  A replay of the ECO on ``full2``'s routed database with a check after each
  step kept every trunk net through its first round, so which step drops them
  was not found.
- The layout check read 51.08% utilization against 52% (+-0.5%). The
  partition's core is sized from the scan netlist with a routed growth, which
  was 1.040 and is now 1.024 (``full2`` grew 2.0%).

.. code-block:: text

   signoff run signoff/pcs_port.toml (full2)
   FAIL  routing      4 of 7 items passed
           fail opens: 2 of 36793 signal nets open: g_lane[0].u_rx_lane/u_ring/write_clk ...
           fail rules/Lef58EolKeepOut/M4: 32 ...
   PASS  power        3 of 3 items passed
   figures: ... power_mw=20.838 ... setup_slack_ns=0.046057 hold_slack_ns=0.003531

   make check-layout-port (full2)
   utilization                      51.08% 51.5-52.5%  FAIL
   insertion_delay_pcs_clk         439.2ps          -  INFO
   clock_skew_pcs_clk               77.4ps          -  INFO

Two clean runs were stopped before they gave a result. ``clean-7`` (commit
7a78293) was stopped at the partition's ECO once ``full2``'s sign-off showed
the markers above. ``clean-8`` (commit 984beb5) was stopped at the partition's
ECO, after ``signoff run --only routing`` on its routed partition found three
``Lef58EolKeepOut`` markers on M2 between two stacks of ``lane_clk[0]`` that
stood 0.072 um apart. The trunk pass had let a stack stand close to another
stack of its own net. It now keeps the spacing from such a stack unless the
two touch (``trunk_lib.tcl``), and on ``clean-8``'s global route it placed
all 598 stacks. ``clean-8``'s ECO, with the placed cells held, reached 8.1 ps
of hold after its first routing, where ``full2``'s had reached 4.7 ps.
