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

Clean make signoff, run clean-2
===============================

``make signoff NUM_CORES=10`` ran on a clean clone of commit ec068f8 with an
empty ``build/``, started at 17:43. The partition built in 35 minutes and
passed sign-off (1283 s). The top built in 58 minutes, but its ECO left 113
router violations (``runs/top_closure.rst``, "stale access points"), so the
run was stopped during the top's sign-off, which would have failed on them.
Commit d4facde routes every net again from a fresh pin access and global
route when the ECO's incremental route stops or leaves violations. The clone
was brought to d4facde, the top's final stage and ECO outputs (``6_1_fill``,
``6_final``, ``7_eco``) were removed, and ``make signoff`` ran again at 19:49;
every other partition and top stage was current and was not run again. Run
time: 35 minutes for the partition and 58 for the top up to its ECO in the
first part, and 64 minutes from the restart to the end (the top's final
stage and ECO, both sign-off runs and every check), about 2 h 37 min of runs
in all. No single uninterrupted run was made.

.. code-block:: text

   first part (ec068f8), stopped during the top's sign-off:
   PASS port_build (2109 s)
   PASS signoff_pcs_port (1283 s)
   FAIL layout_port (46 s)
   PASS scan_port, scan_port_bad, reset_x, reset_x_bad, partition_lef, partition_lef_bad
   PASS top_build (3509 s)        ECO: 113 router violations left

   resumed at d4facde:
   PASS port_build (13 s)
   PASS signoff_pcs_port (1154 s)
   FAIL layout_port (40 s)
   PASS scan_port (43 s)
   PASS scan_port_bad (57 s)
   PASS top_build (1336 s)        ECO round 0: full route, 0 violations, hold +2.4 ps
   PASS reset_x (49 s)
   PASS reset_x_bad (7 s)
   PASS partition_lef (14 s)
   PASS partition_lef_bad (38 s)
   FAIL signoff_pcs_top (1273 s)
   PASS reset_x_gates (61 s)
   FAIL layout_top (22 s)
   PASS layout_bad (135 s)
   PASS scan_top (247 s)
   PASS flat_timing (393 s)
   PASS flat_timing_bad (289 s)
   PASS gds_bad (4 s)
   SIGNOFF SCRIPTS: 15 passed, 3 failed

Verdicts:

.. code-block:: text

   SIGNOFF PASS pcs_port (27 checks passed)
   SIGNOFF FAIL pcs_top  (27 checks passed; failed: clocks)
     fail slew/func/TT: 74.034 ps (at most 60), u_transport2/u_rx_framing/s1_data[1]$_DFF_P_/CLK; 1 of 3692 pins over
     routing: rules 0 violations, shorts 0, opens 0 of 29041 signal nets

``pcs_top`` timing (func; shift hold as func):

========  ===========  ==========
corner    setup (ps)   hold (ps)
========  ===========  ==========
SS        +108.3       +28.8
TT        +323.8       +15.3
FF        +382.1       +2.4
========  ===========  ==========

Shift setup +562.8 / +668.3 / +723.7 ps (SS / TT / FF). IR drop VDD 1.26%,
VSS 1.33%; 135.6 mW on the workload (estimate: typical-only SRAM views); die
609.120 x 133.920 um, 27,595 cells placed, 21,494 own cells after synthesis.
``pcs_port`` repeats clean-1's figures (setup +82.9 ps SS, hold +5.2 ps FF,
IR 0.340% / 0.352%, 26.8 mW, 35,559 cells placed).

The one clock pin over the limit belongs to a register that the tree builder
left on the level-4 branch net ``clknet_4_12_0_pcs_clk`` (a BUFx24 about 42 um
away, driving eight buffers and this register), already so in ``4_cts.odb``;
the ECO's full reroute laid that net again. The same full reroute laid the
clock trunks again without the main flow's result: the top's trunk rule
reads 539.0 um off M6-M7 on 61 of 63 trunk nets (clean-1: 221.8 um), worst
``clknet_3_0_1_fab_clk`` with 67 um on M2. Both are in ``signoff/pending``.

Project checks: flat timing passes in both modes at both corners for the
first time (func SS setup +81.3 / hold +14.0 ps, FF +312.3 / +2.4 ps; shift
SS +562.7 / +14.0, FF +723.7 / +2.4; 0 of 23,260 clock pins unclocked), so its
pending row is removed. The layout checks fail only the trunk rule at both
levels (199.4 um at the partition, as in clean-1); padding 0 and M6
reservation 0 at both levels, utilization 51.56%, SLVT 30.35% / 28.92%. Scan
shift, the four-state reset runs, the partition LEF check and every bad-input
case pass.

``signoff run --release`` on the partition (same clone, at ec068f8, whose
partition database the resumed run did not rebuild): SIGNOFF PASS
pcs_port, 28 checks passed, 21 minutes. ``signoff run --release`` on
the resumed top database (d4facde): SIGNOFF FAIL pcs_top, 28 checks passed,
failed clocks (the same 74.0 ps on one pin), about 70 minutes beside the
resumed run. The pending row for that item was added after these runs; no
run has yet read it, so the OPEN verdict that it should give is not shown.


Clean make signoff, run clean-3
===============================

``make signoff NUM_CORES=10`` ran uninterrupted on a clean clone of commit
0b4999b with an empty ``build/``, from 22:31 for 105 min 52 s (clean-2: about
2 h 37 min in two parts). The partition was rebuilt unchanged (its figures
equal clean-2's). The top has the two fixes of ``runs/top_closure.rst``
("the global router's layer range"): no register on a clock branch net, and
guides from CUGR. Its ECO repaired 982 hold endpoints with 736 buffers
(clean-2: about 2,060) and routed them incrementally with no violation, so the
full reroute was not needed.

.. code-block:: text

   PASS port_build (1949 s)
   PASS signoff_pcs_port (1097 s)
   FAIL layout_port (47 s)        clock_trunk_layers 199.40um
   PASS scan_port (41 s)
   PASS scan_port_bad (41 s)
   PASS reset_x (31 s)
   PASS reset_x_bad (6 s)
   PASS partition_lef (12 s)
   PASS partition_lef_bad (30 s)
   PASS top_build (2116 s)        ECO round 0: worst hold slack 0.9 ps after routing
   FAIL signoff_pcs_top (1169 s)
   PASS reset_x_gates (76 s)
   FAIL layout_top (22 s)         clock_trunk_layers 180.30um
   PASS layout_bad (125 s)
   PASS scan_top (221 s)
   PASS flat_timing (380 s)
   PASS flat_timing_bad (289 s)
   PASS gds_bad (5 s)
   SIGNOFF SCRIPTS: 15 passed, 3 failed

Verdicts:

.. code-block:: text

   SIGNOFF PASS pcs_port: 27 passed
   SIGNOFF FAIL pcs_top (not signed off): 27 passed; failed: clocks
     fail pending/slew/*: nothing fails under the pending row pcs_top:clocks:slew/*: remove the row
     slew/func/TT: 31.583 ps (at most 60), u_transport3/u_tx_buffer/end_marks[102]$_DFFE_PP_/CLK; 0 of 3692 pins over
     routing: 0 of 28709 signal nets open, 0 violations

The top's only failure is the pending row that clean-2 needed: the clock
slew it covered now passes (31.6 ps, clean-2 74.0 ps on one pin), and the
command fails a row under which nothing fails. The row was removed in commit
5005396, and run ``clean-4`` below makes the whole target again on that commit.

``pcs_top`` timing (func; shift hold as func):

========  ===========  ==========
corner    setup (ps)   hold (ps)
========  ===========  ==========
SS        +96.1        +22.8
TT        +317.7       +13.1
FF        +378.2       +0.9
========  ===========  ==========

Shift setup +564.2 / +669.4 / +724.4 ps (SS / TT / FF). IR drop VDD 1.30%,
VSS 1.31%; 135.5 mW on the workload (estimate: typical-only SRAM views); DRC
and LVS pass; die 609.120 x 133.920 um, 27,263 cells placed, 21,494 own cells
after synthesis. The hold at FF (+0.9 ps, ``u_transport3/u_tx_buffer/in_data[62]``
to the register file's ``wdata_in[62]``) is the ECO's own reading after its
first round, which stopped there because it was not negative; the ECO's
10 ps margin applies to its repairs, not to that stop.

Project checks: flat timing passes in both modes at both corners (func SS
setup +81.8 / hold +13.3 ps, FF +350.3 / +0.9 ps; shift SS +564.2 / +13.3,
FF +724.4 / +0.9; 0 of 23,260 clock pins unclocked; partition port registers
-2.5 to -0.1 ps (SS) and +8.0 to +10.1 ps (FF) against the top's). The
layout checks fail only the trunk rule: 199.4 um at the partition, 180.3 um
at the top (clean-2: 539.0 um). Padding 0 and M6 reservation 0 at both
levels, utilization 51.56%, SLVT 30.35% / 28.97%, top clock skew 41.7 ps
(``pcs_clk``) and 36.9 ps (``fab_clk``) at SS.

``signoff run --release`` on the partition in the same clone (commit
0b4999b, four cores, from 23:33 for 21 minutes): SIGNOFF PASS pcs_port,
28 passed.

``signoff run --release`` on clean-3's top database, read with commit
5005396's ``signoff/pending`` (the slew row removed; no design file differs
from 0b4999b), four cores, from 00:24 for 66 minutes beside run clean-4:

.. code-block:: text

   SIGNOFF PASS pcs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Clean make signoff, run clean-4 (release 1.0)
=============================================

``make signoff NUM_CORES=10`` ran uninterrupted on a clean clone of commit
5005396 with an empty ``build/``, from 00:24 for 111 min 49 s, beside the
top's release run of clean-3 (four cores) for its first 66 minutes. The flow
files are those of 0b4999b; only ``signoff/pending`` and the records differ.
Every figure repeats clean-3's.

.. code-block:: text

   PASS port_build (2004 s)
   PASS signoff_pcs_port (1229 s)
   FAIL layout_port (36 s)        clock_trunk_layers 199.40um
   PASS scan_port (44 s)
   PASS scan_port_bad (43 s)
   PASS reset_x (34 s)
   PASS reset_x_bad (9 s)
   PASS partition_lef (11 s)
   PASS partition_lef_bad (31 s)
   PASS top_build (2362 s)
   PASS signoff_pcs_top (1157 s)
   PASS reset_x_gates (72 s)
   FAIL layout_top (20 s)         clock_trunk_layers 180.30um
   PASS layout_bad (119 s)
   PASS scan_top (232 s)
   PASS flat_timing (431 s)
   PASS flat_timing_bad (308 s)
   PASS gds_bad (5 s)
   SIGNOFF SCRIPTS: 16 passed, 2 failed

.. code-block:: text

   SIGNOFF PASS pcs_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Slack by level, mode and corner (ps; shift hold equals func hold at each
corner):

=========  ======  =============  =============
level      corner  func setup     func hold
=========  ======  =============  =============
pcs_port   SS      +82.9          +15.6
pcs_port   TT      +233.0         +12.5
pcs_port   FF      +288.6         +5.2
pcs_top    SS      +96.1          +22.8
pcs_top    TT      +317.7         +13.1
pcs_top    FF      +378.2         +0.9
=========  ======  =============  =============

Shift setup: ``pcs_port`` +5,696.8 / +5,797.0 / +5,849.5 ps, ``pcs_top``
+564.2 / +669.4 / +724.4 ps (SS / TT / FF). IR drop: ``pcs_port`` VDD
0.340%, VSS 0.352%; ``pcs_top`` VDD 1.30%, VSS 1.31%. Power 26.8 mW per
partition and 135.5 mW for the die (estimates, typical-only SRAM views).
Clock slew 22.9 ps and 31.6 ps at TT. DRC, LVS and routing pass at both
levels, 0 router violations.

The project's checks fail only the clock trunk rule, at both levels (199.4 um
off M5-M6 at the partition, 180.3 um off M6-M7 at the top), which stands in
``signoff/pending`` after four attempts at the partition and three at the
top (``runs/port_closure.rst``, ``runs/top_closure.rst``). Padding and the M6
reservation read 0 at both levels, utilization 51.56%, SLVT 30.35% and
28.97%, scan shift 8 of 8 and 40 of 40 chains, the four-state reset runs pass,
and flat timing passes in both modes at both corners (hold +0.9 ps at FF on
the same top path as sign-off).

``signoff run --release`` passes at both levels on clean-3's databases (28
checks at the partition on 0b4999b, 29 at the top with 5005396's pending
file) and on clean-4's (below).

``PORT_RUN=clean-4 TOP_RUN=clean-4 make handoff`` in the same clone after
the run (2 minutes) wrote the 21 files of ``build/handoff/MANIFEST`` from
clean-4's databases, found every input of both sign-off runs unchanged, and
failed, as it must, on the trunk rule alone:

.. code-block:: text

   partition_geometry   PASS  pcs_port: 363247 shapes of its own, 505120 cell instances, extent 147.312 x 75.060 um
   partition_instances  PASS  4 of pcs_port in pcs_top against 4 in the netlist
   m6_reserved             0  PASS  391 reserved of 1173 M6 tracks (first 0.016 um, every 0.192 um)
   m7_pads                 0  PASS  11664 M7 shapes read, 11664 M7 pads of the supply vias
   clock_trunk_layers   trunk wire of pcs_clk off M5-M6 (um)                  199.40      0  FAIL
   clock_trunk_layers   trunk wire of pcs_clk and fab_clk off M6-M7 (um)      180.30      0  FAIL
   HANDOFF FAIL: pcs_port:clock_trunk_layers pcs_top:clock_trunk_layers

A first ``make handoff`` without the two run names, stopped at once, had taken
``cugr-trial-port`` and ``cugr-trial-top`` as the runs, because at commit
5005396 those were the last rows of ``runs/runs.csv`` for each level; the
script takes the last row unless told.

``signoff run --release`` on clean-4's partition database (commit 5005396,
four cores, from 02:27 for 18 minutes): SIGNOFF PASS pcs_port, 28 passed.

``signoff run --release`` on clean-4's top database (commit 5005396, six
cores, from 02:27 beside the partition's release run and ``make handoff``):

.. code-block:: text

   SIGNOFF PASS pcs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Clean make signoff, run clean-6 (release 1.1)
=============================================

``make signoff NUM_CORES=10`` ran uninterrupted on a clean clone of commit
abe84e8 with an empty ``build/``, from 07:12 for 103 min 21 s, beside
development runs and partial sign-off runs at lower priority for its first
half hour. Commit 1afae7c adds the run's ``runs/signoff.csv`` (written by its
``signoff run --record``), the emptied ``signoff/pending`` and records. A clean run of the previous commit 42cf5a6
(``clean-5``) was stopped after 45 minutes, at the top's synthesis, once the
partition's development run had shown the Min_Area markers at the stack pads
(``runs/trunk_stacks.rst``); it gave no result.

.. code-block:: text

   PASS port_build (2286 s)
   PASS signoff_pcs_port (973 s)
   PASS layout_port (33 s)
   PASS scan_port (33 s)
   PASS scan_port_bad (30 s)
   PASS reset_x (28 s)
   PASS reset_x_bad (6 s)
   PASS partition_lef (9 s)
   PASS partition_lef_bad (27 s)
   PASS top_build (1998 s)
   PASS signoff_pcs_top (960 s)
   PASS reset_x_gates (62 s)
   PASS layout_top (18 s)
   PASS layout_bad (107 s)
   PASS scan_top (210 s)
   PASS flat_timing (315 s)
   PASS flat_timing_bad (243 s)
   PASS gds_bad (3 s)
   SIGNOFF SCRIPTS: 18 passed, 0 failed

   SIGNOFF PASS pcs_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``pcs_port`` timing (func; shift hold as func):

========  ===========  ==========
corner    setup (ps)   hold (ps)
========  ===========  ==========
SS        +68.3        +6.5
TT        +223.4       +7.7
FF        +281.4       +2.0
========  ===========  ==========

Shift setup +5,684.2 / +5,774.6 / +5,822.3 ps. IR drop VDD 0.360%, VSS
0.351%; 26.8 mW on the workload (estimate); DRC and LVS pass, 0 router
violations; die 147.312 x 75.060 um, core 145.152 x 72.900 um, 35,624 cells
placed, routed utilization 51.60%; clock slew 23.7 ps; mutants 29 of 30 and
19 of 20.

``pcs_top`` timing (func; shift hold as func):

========  ===========  ==========
corner    setup (ps)   hold (ps)
========  ===========  ==========
SS        +121.1       +22.8
TT        +280.8       +14.7
FF        +339.8       +1.9
========  ===========  ==========

Shift setup +552.4 / +660.1 / +716.7 ps. IR drop VDD 1.11%, VSS 1.64%;
135.5 mW on the workload (estimate: typical-only SRAM views); DRC and LVS
pass; die 609.120 x 133.920 um, core 606.960 x 131.760 um, 27,265 cells
placed; clock slew 38.6 ps; the ECO inserted 818 hold buffers.

Project checks: the layout rules pass at both levels with the trunk rule at
0.00 um (63 trunk nets at each level), padding 0 and M6 reservation 0, SLVT
30.29% / 29.14%, top clock skew 43.1 ps (``pcs_clk``) and 43.9 ps
(``fab_clk``). Flat timing passes in both modes at both corners (func SS
setup +67.0 / hold +5.2 ps, FF +335.1 / +1.4 ps; shift SS +552.4, FF +716.7;
0 of 23,260 clock pins unclocked; partition registers -8.1 to -7.4 ps at SS
and -5.2 to -4.6 ps at FF against the top's).

``PORT_RUN=clean-6 TOP_RUN=clean-6 make handoff`` in a clone of 1afae7c on
clean-6's ``build/``:

.. code-block:: text

   rule                 counted                                                                       count  limit  result
   clock_trunk_layers   trunk wire of pcs_clk off M5-M6 (um)                                           0.00      0  PASS
   cell_padding         cells of five or more signal pins nearer than one site to a neighbour             0      0  PASS
   m6_reservation       partition shapes within a wire and a spacing of a reserved M6 track               0      0  PASS
   clock_trunk_layers   trunk wire of pcs_clk and fab_clk off M6-M7 (um)                               0.00      0  PASS
   cell_padding         cells of five or more signal pins nearer than one site to a neighbour             0      0  PASS
   m6_reservation       reserved-track gaps of the partition abstracts holding no top M6 track            0      0  PASS
   Manifest: build/handoff/MANIFEST, 21 files
   HANDOFF PASS

``signoff run --release`` on clean-6's databases, in a clone of commit 1afae7c
(``runs/signoff.csv`` at clean-6's figures, ``signoff/pending`` empty), the
partition on four cores from 08:43 for 16 minutes and the top on six cores
from 08:43 for 42 minutes, side by side:

.. code-block:: text

   SIGNOFF PASS pcs_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pcs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``.ci/run`` on a clean clone of commit 6b5db19 with an empty HOME, from 09:03
beside the top's release run: ``CI: 15 passed, 0 failed`` in 13.2 minutes.

Clean make signoff, run clean-9 (release 1.2)
=============================================

``make signoff RUN=clean-9 NUM_CORES=14`` ran on a clean clone of commit
cf17464 with an empty ``build/``, from 15:16. The partition built in 37.7
minutes and passed sign-off with every partition check. The top built in 40.5
minutes, and its sign-off failed the routing check on nine
``Lef58EolKeepOut`` markers on M4, all between the two via stacks of one
``BUFx4`` of the delay chain ahead of the top's own tree:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 677 s
           fail rules/Lef58EolKeepOut/M4: 9 in .../pcs_top/routing/violations.txt:
           clknet_partition_delay_0 and clknet_partition_delay_1 at 311.029 99.153 um,
           clknet_partition_delay_0 and clknet_partition_trunk at 311.029 98.883 um, ...

Commit 6e38165 builds that chain from ``BUFx24``, as the partition's trunk
buffers already were. The run was stopped during the top's sign-off, the clone
was brought to 6e38165, the top's results from the clock tree on were removed,
and ``make signoff RUN=clean-9`` ran again at 16:53. Every partition stage
and the top up to its placement were current and were not run again; the
partition's sign-off and checks ran again beside the top's build. So clean-9
is not one uninterrupted run. Commit 6e38165 changes only the top's chain
(``post_cts.tcl``, in a branch that runs only where a partition's clock pin
is driven), so the partition's stages are those that 6e38165 builds.
Earlier clean runs of this release were stopped before they gave a result
(``clean-7`` and ``clean-8``, ``runs/power_recovery.rst``).

.. code-block:: text

   first part (cf17464), stopped during the top's sign-off:
   PASS port_build (2262 s)
   PASS signoff_pcs_port (1110 s)
   PASS layout_port (44 s)
   PASS scan_port (49 s)
   PASS scan_port_bad (47 s)
   PASS reset_x (35 s)
   PASS reset_x_bad (5 s)
   PASS partition_lef (11 s)
   PASS partition_lef_bad (29 s)
   PASS top_build (2433 s)

   SIGNOFF PASS pcs_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``pcs_port`` timing (func; shift hold as func):

========  ===========  ==========
corner    setup (ps)   hold (ps)
========  ===========  ==========
SS        +50.6        +13.4
TT        +170.5       +14.6
FF        +241.6       +8.0
========  ===========  ==========

Shift setup +5,680.3 / +5,783.2 / +5,839.4 ps. Power 21.83 mW on the workload
(estimate, typical-only SRAM views; release 1.1: 26.81 mW). IR drop 0.273%;
DRC and LVS pass, 0 router violations; die 147.312 x 75.060 um, core 145.152 x
72.900 um, 35,677 cells after synthesis and 36,766 placed, routed
utilization 51.80%, SLVT 30.48%; clock slew 44.4 ps at TT, insertion 404.8 ps
and skew 64.5 ps at SS (sign-off's figures); mutants 29 of 30 and 19 of 20.
The ECO reached 8.0 ps of hold after its first routing, with 36,172 cells held
in place. The layout check passes every rule, the trunk rule at 0.00 um on 122
trunk nets; 553 of the 598 trunk pin stacks stand at the pin's preferred
access point.

``signoff run --release`` on the partition's databases, in a clone of commit
4c57908 (``runs/signoff.csv`` at clean-9's partition figures) from 16:17 on
four cores, beside the top's build: SIGNOFF PASS, 28 checks.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pcs_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The part resumed at 6e38165, from 16:53 for 68 min 45 s (the first part's
script outlived its stop by five minutes and wrote ten lines of its own into
the results file, which were taken out; the steps below are all of the second
part):

.. code-block:: text

   PASS port_build (11 s)
   PASS signoff_pcs_port (1127 s)
   PASS layout_port (34 s)
   PASS scan_port (34 s)
   PASS scan_port_bad (40 s)
   PASS reset_x (29 s)
   PASS reset_x_bad (6 s)
   PASS partition_lef (10 s)
   PASS partition_lef_bad (30 s)
   PASS top_build (1992 s)
   PASS signoff_pcs_top (1054 s)
   PASS reset_x_gates (60 s)
   PASS layout_top (20 s)
   PASS layout_bad (110 s)
   PASS scan_top (227 s)
   FAIL flat_timing (346 s)
   PASS flat_timing_bad (293 s)
   PASS gds_bad (3 s)
   PASS worst_paths_bad (0 s)
   PASS power_breakdown_bad (2 s)
   PASS integration_tables_bad (6 s)

   SIGNOFF PASS pcs_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``pcs_top`` timing (func; shift hold as func):

========  ===========  ==========
corner    setup (ps)   hold (ps)
========  ===========  ==========
SS        +110.4       +19.6
TT        +282.7       +15.0
FF        +344.2       +6.2
========  ===========  ==========

Shift setup +557.1 / +664.7 / +722.0 ps. Power 113.58 mW for the die on the
workload (estimate; release 1.1: 135.46 mW), 26.26 mW of it the top's own
cells and packet buffers. IR drop VDD 0.90%, VSS 0.97%; DRC and LVS pass;
27,534 cells placed; clock slew 39.4 ps at TT; skew 39.7 ps (``pcs_clk``)
and 41.1 ps (``fab_clk``) at SS in the layout check. The partition clock's
delay chain has ten ``BUFx24`` stages, and the partitions' pins see the
clock 437.6 ps before the mean of the top's own registers (613.2 ps). The
ECO's first round routed to -0.7 ps of hold after repairing to 10.0 ps, and
its second to +6.2 ps (1,903 hold buffers in all). The layout check passes
every rule, the trunk rule at 0.00 um on 67 trunk nets, SLVT 28.83%.

Flat timing passes setup in both modes at both corners and misses hold at FF
on two paths, in func and shift alike:

.. code-block:: text

   SUMMARY pcs_top  func  slow setup WNS   104.1 ps  hold WNS     3.5 ps  no clock 0 of 23260  PASS
   SUMMARY pcs_top  func  fast setup WNS   332.7 ps  hold WNS    -3.2 ps (2 failing)  FAIL
   SUMMARY pcs_top  shift slow setup WNS   557.1 ps  hold WNS     3.5 ps  PASS
   SUMMARY pcs_top  shift fast setup WNS   722.0 ps  hold WNS    -3.2 ps (2 failing)  FAIL

Both are top scan inputs (``scan_in[35]`` -3.2 ps and ``scan_in[33]``
-0.1 ps) through two wire buffers into the SI of a synchronizer flop in
``u_transport3/u_rx_framing``. The flat run counts their input budget from a
clock arrival of 339.7 ps, and the capturing flop sees 394.2 ps at FF. The
top's own sign-off counts from its own registers (378 ps at FF) and passes
them. The row stands in ``signoff/pending``.

``PORT_RUN=clean-9 TOP_RUN=clean-9 make handoff`` in the clone on clean-9's
``build/``: every one of the 15 files matches the digests that ``make
signoff`` recorded, the three layout rules read zero at both levels, 21
files in the manifest, HANDOFF PASS. ``make handoff-bad`` passes: the copy
with one byte of the partition's database changed, the wrong digest and the
malformed line are each refused.

``make integration-tables RUN=clean-9`` wrote the 12 run-dependent tables of
``doc/integration.rst`` and ``doc/specification.rst`` from clean-9's build.

``signoff run --release`` on the top's databases, in a clone of commit
f0658f3 (``runs/signoff.csv`` at clean-9's figures at both levels) from 17:44
on ten cores for 27 minutes, beside the run's last checks: SIGNOFF PASS, 29
checks.

.. code-block:: text

   SIGNOFF PASS pcs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Release 1.2 is not cut on this run: flat timing misses hold at FF, and the run
was resumed once.

``.ci/run`` on a clean clone of commit 866cc06 with an empty HOME, from 18:08:
``CI: 16 passed, 0 failed`` in 14.2 minutes (the new step ``unit_restart``
among them).

Clean make signoff, run clean-10 (release 1.2)
==============================================

``make signoff RUN=clean-10 NUM_CORES=10`` ran on a clean clone of commit
ba7c053 with an empty ``build/``, from 18:55:26 to 20:37:13 (101 min 47 s),
as one uninterrupted run. Commit ba7c053 differs from clean-9's sources by the
top flow's hold allowance on the ``pcs_clk`` scan inputs
(``SCAN_IN_HOLD_ALLOWANCE``, ``runs/hold_margin.rst``) and the comment that
gives its reason. An earlier start at 18:47 from commit 2d54bb3, whose
comment on the allowance gave a wrong figure, was stopped after eight minutes,
during the partition's build, and its clone was removed.

.. code-block:: text

   PASS port_build (1941 s)
   PASS signoff_pcs_port (972 s)
   PASS layout_port (34 s)
   PASS scan_port (31 s)
   PASS scan_port_bad (32 s)
   PASS reset_x (27 s)
   PASS reset_x_bad (6 s)
   PASS partition_lef (10 s)
   PASS partition_lef_bad (29 s)
   PASS top_build (2202 s)
   PASS signoff_pcs_top (975 s)
   PASS reset_x_gates (63 s)
   PASS layout_top (19 s)
   PASS layout_bad (108 s)
   PASS scan_top (221 s)
   PASS flat_timing (318 s)
   PASS flat_timing_bad (251 s)
   PASS gds_bad (3 s)
   PASS worst_paths_bad (0 s)
   PASS power_breakdown_bad (1 s)
   PASS integration_tables_bad (5 s)
   SIGNOFF SCRIPTS: 21 passed, 0 failed

   SIGNOFF PASS pcs_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The partition's routed database (``6_final.odb``), its final netlist and its
four views are byte for byte those of clean-9 (``runs/digests.csv``); its
synthesis netlist differs only in the source paths of its attributes, and
its GDS only in the date stamps. Its figures are clean-9's: setup +50.6 /
+170.5 / +241.6 ps and hold +13.4 / +14.6 / +8.0 ps at SS / TT / FF, 21.83 mW,
IR drop 0.273%, utilization 51.80%, SLVT 30.48%.

``pcs_top`` timing (func; shift hold as func):

========  ===========  ==========
corner    setup (ps)   hold (ps)
========  ===========  ==========
SS        +110.1       +28.2
TT        +261.9       +17.5
FF        +326.9       +6.8
========  ===========  ==========

Shift setup +556.6 / +664.3 / +721.8 ps. Power 113.58 mW for the die on the
workload (estimate; release 1.1: 135.46 mW), 26.26 mW of it the top's own
cells and packet buffers. IR drop VDD 0.90%, VSS 0.97%; DRC and LVS pass, 0
router violations; 27,542 cells placed; clock slew 39.6 ps at TT; skew 39.7 ps
(``pcs_clk``) and 40.8 ps (``fab_clk``) at SS in the layout check. The delay
chain has ten ``BUFx24`` stages, as in clean-9. The clock tree stage's first
hold repair inserted 1,393 buffers against clean-9's 1,387, and its second
570 in both runs; global route inserted the same 650 and 61. The
ECO's first round routed to -0.4 ps of hold after repairing to 10.0 ps, and
its second to +6.8 ps (1,906 hold buffers in all; 4,584 in the top, 955 of
them ending on a scan input). The layout check passes every rule, the trunk
rule at 0.00 um on 67 trunk nets, SLVT 28.83%. The top's database equals that
of the development run ``dev10`` (``runs/hold_margin.rst``), which ran the
same top on four threads from clean-9's placement.

Top setup at FF and TT fell from clean-9's +344.2 and +282.7 ps to +326.9
and +261.9 ps; the worst setup at SS, on the receive buffer's register file,
moved by 0.3 ps.

Flat timing passes in both modes at both corners:

.. code-block:: text

   SUMMARY pcs_top  func  slow setup WNS   104.1 ps  hold WNS    12.1 ps  unannotated 0  no clock 0 of 23260  PASS
   SUMMARY pcs_top  func  fast setup WNS   332.4 ps  hold WNS     4.8 ps  unannotated 0  no clock 0 of 23260  PASS
   SUMMARY pcs_top  shift slow setup WNS   556.6 ps  hold WNS    12.1 ps  unannotated 0  no clock 0 of 23260  PASS
   SUMMARY pcs_top  shift fast setup WNS   721.8 ps  hold WNS     4.8 ps  unannotated 0  no clock 0 of 23260  PASS

The worst flat hold is inside the partitions (``u_port2/u_rx_bond/hold_data[40]``,
from the lane's block decoder). No path in the flat hold reports (the 20
worst of each clock, in each mode at each corner) starts at a scan input.

``PORT_RUN=clean-10 TOP_RUN=clean-10 make handoff`` in the clone on clean-10's
``build/``: every one of the 15 files matches the digests that ``make
signoff`` recorded, the three layout rules read zero at both levels, 21 files
in the manifest, HANDOFF PASS. ``make handoff`` with the run taken from
``runs/runs.csv`` (clean-10 at both levels) passes as well. ``make
handoff-bad`` passes: the copy with one byte of the partition's database
changed, the wrong digest and the malformed line are each refused. Its first
try failed, because ``runs/runs.csv`` had no clean-10 rows yet, so the bad
case was judged against clean-9's digests, which the synthesis netlists and
GDS of clean-10 don't match; with the rows in, it passed.

``make integration-tables RUN=clean-10`` wrote the 12 run-dependent tables of
``doc/integration.rst`` and ``doc/specification.rst`` from clean-10's build,
and ``make power-breakdown`` the tables of ``runs/power_recovery.rst``.

The lock check is not applicable in the clean clones, which have no locked
limits beside them. In the working checkout ``signoff run --only lock`` passes
at both levels (3 of 3 items each).

``signoff run --release`` on clean-10's databases, in a clone of commit
61a9105 (the records of clean-10, ``runs/signoff.csv`` at its figures and
``signoff/pending`` empty), with ``build/`` linked to clean-10's build and the
reports in a folder of their own: the partition from 20:47 on four cores
(17.5 minutes), then the top from 20:52 on ten cores (23.2 minutes), both
SIGNOFF PASS.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pcs_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pcs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Before those, the same release runs on the earlier records commits 8502efd
(the partition, whose ``runs/signoff.csv`` rows already held clean-10's
figures) and 7737f5d (the top) had also passed, with 28 and 29 checks.

``.ci/run`` on a clean clone of commit 912ab68 with an empty HOME, from 21:20:
``CI: 16 passed, 0 failed`` in 12.0 minutes. The one later commit, 585f711,
changes only ``runs/hold_margin.rst``.


Clean make signoff, run clean-12 (release 1.3)
==============================================

``make signoff RUN=clean-12 NUM_CORES=10`` ran on a clean clone of commit
b0d918a with an empty ``build/``, from 01:51:34 to 04:12:25 (140 min 51 s),
as one uninterrupted run. It rebuilds release 1.2 at both levels, makes
revision ``0x7B04`` by the ECO on the rebuilt partition, signs off all four
configurations and runs the project's checks on both revisions. CI ran on a
clone of the same commit at the same time, at a lower priority.

.. code-block:: text

   PASS port_build (2095 s)
   PASS eco_port (577 s)
   FAIL eco_views (0 s), last lines of build/signoff_logs/eco_views.log:
   PASS eco_views_bad (1 s)
   PASS signoff_pcs_port (1067 s)
   PASS layout_port (40 s)
   PASS scan_port (46 s)
   PASS scan_port_bad (47 s)
   PASS reset_x (33 s)
   PASS reset_x_bad (6 s)
   PASS partition_lef (10 s)
   PASS partition_lef_bad (28 s)
   PASS signoff_pcs_port_eco (1776 s)
   PASS layout_port_eco (35 s)
   PASS scan_port_eco (44 s)
   PASS partition_lef_eco (10 s)
   PASS reset_x_eco (31 s)
   PASS reset_x_gates_eco (71 s)
   PASS top_build (2598 s)
   PASS release_digests (9 s)
   PASS release_digests_bad (23 s)
   PASS eco_top (17 s)
   PASS signoff_pcs_top (2449 s)
   PASS signoff_pcs_top_eco (2661 s)
   PASS layout_top_eco (19 s)
   PASS reset_x_gates (50 s)
   PASS layout_top (20 s)
   PASS layout_bad (111 s)
   PASS scan_top_eco (228 s)
   PASS scan_top (234 s)
   PASS flat_timing_eco (372 s)
   PASS flat_timing (357 s)
   PASS flat_timing_bad (258 s)
   PASS gds_bad (3 s)
   PASS worst_paths_bad (0 s)
   PASS power_breakdown_bad (1 s)
   PASS integration_tables_bad (5 s)
   PASS record_rows (0 s)
   SIGNOFF SCRIPTS: 37 passed, 1 failed
   failed steps: eco_views

   SIGNOFF PASS pcs_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pcs_port_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcs_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check finds no locked files beside the clone and is not applicable
there; it passes in the release runs below. The run took 39 minutes longer
than clean-10: the ECO level's sign-off runs beside the release 1.2 ones,
and the two top sign-off runs side by side took 41 and 44 minutes against
16 for one alone.

Release 1.2 as rebuilt has clean-10's digests for both levels' databases,
final netlists and the partition's LEF, Liberty and insertion files, and for
the GDS and synthesis netlists once their dates and source attributes are
removed (``release_digests``: 15 files). Its figures are clean-10's.

The one failing step is ``eco_views``: the setup arc of ``scan_in[7]`` in
the ECO partition's slow view is 2.93 ps later than release 1.2's, against
a bound of 2 ps (``runs/eco_counters_hold.rst``, ``signoff/pending``). The
ECO itself, its figures and timing are in ``runs/eco_counters_hold.rst``.
The worst paths of all four levels and of both flat runs are in
``runs/paths/clean-12/``.

Release runs and hand-off of release 1.3
----------------------------------------

``signoff run --release`` ran on clean-12's databases in a clone of the
records commit b8d377e, placed beside the locked files so that the lock
check runs, with ``build/`` linked to clean-12's build:

.. code-block:: text

   SIGNOFF PASS pcs_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pcs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

In the same clone ``make handoff`` (revision ``0x7B04``) and ``make handoff
REVISION=1.2`` both end in ``HANDOFF PASS`` (21 files each, every digest
equal to clean-12's), and ``make handoff-bad`` refuses each broken copy as
it should. CI on a clean clone of commit cfab20a, beside the two release
runs, gave 19 passed, 0 failed in 17.7 minutes.

Clean make signoff, run clean-13
================================

``make signoff RUN=clean-13 NUM_CORES=12`` ran on a clean clone of commit
41d0bdf (release 1.4), as one uninterrupted run from 11:37. Two earlier
starts were stopped by hand before they finished: one of 2288fa6, once a
development run showed the top's trunk pass growing past 40 GB on the
strip's spare flops (fixed in 7b59f1c), and one of 7b59f1c, whose partition
sign-off found a report folder that the first start's processes had left in
the build, and whose chains could end through the south strip (fixed in
41d0bdf). The script that starts a clean run now refuses to start while any
process still uses its folder.

The partition built to its views in 35.8 minutes and the top in 50.1.

.. code-block:: text

   PASS signoff_pcs_port (2081 s)       SIGNOFF PASS pcs_port: 34 passed
   PASS top_build (3004 s)
   FAIL flat_timing (380 s)
   PASS clock_targets (83 s)            CLOCK TARGETS PASS: 6 figures
   FAIL  routing      5 of 6 items passed, 1624 s           (signoff run of pcs_top)
           fail rules/Lef58EolKeepOut/M5: 3 in .../signoff/pcs_top/routing/violations.txt:
           clknet_4_7__leaf_pcs_clk at 208.272 111.516 um, at 208.284 ..., at 208.296 ...

The top's sign-off failed one item, ``routing``: three end-of-line markers on
M5 of the trunk net ``clknet_4_7__leaf_pcs_clk`` at (208.27, 111.52) µm,
among the transmit and receive buffers of port 1. Its slack, equivalence,
crossings, clocks, constraint, LVS, bench and coverage checks had passed
(func setup +155.7 ps at SS, hold +8.7 ps at FF) when this record was
written; power, IR drop, DRC, mutants and the gate-level runs were still
running. The run had not finished its last steps when this was recorded, so
the digests and worst paths of clean-13 were not recorded. Every project
step that had finished passed but ``flat_timing``, each bad case among them. Flat
timing met every figure (func setup +77.1 ps at SS, hold +5.4 ps at FF,
shift +558.7 / +717.1 ps, every register clocked) but failed its
annotation item:

.. code-block:: text

   FAIL pcs_top func slow: 32 unannotated and 0 partially annotated drivers
   SUMMARY pcs_top  func  fast setup WNS   370.2 ps ... hold WNS     5.4 ps ... unannotated 32

The 32 drivers are the open cells of the four partitions' revision straps,
each on a net of its own with no load and so no wire in the SPEF. Commit
2f016b8 asks no parasitics of an unloaded driver, as sign-off's parasitics
check counts loaded nets only. With it, ``scripts/flat_timing.sh`` on
clean-13's build gives FLAT TIMING PASS with the same figures and 0
unannotated drivers, and ``make flat-timing-bad`` still fails its four
broken inputs (run on development run dev14's build). No clean run has used
2f016b8, so ``flat_timing`` stands in ``signoff/pending``.

The top's remaining checks were run afterwards on clean-13's build, with
``signoff run signoff/pcs_top.toml --only power,ir,drc,mutants,gatesim,goals,antenna``
and an output folder of its own (three jobs): power, IR drop, gate-level
runs, mutants and DRC passed (power 114.13 mW on the workload, an estimate);
``goals`` could not be judged in that subset, since the bench and die figures
come from checks it left out.

The three markers
-----------------

The markers lie between two via stacks of the same net on one M5 track, at
x = 208.284 µm. The trunk pass (``flow/scripts/trunk_pass.tcl``) draws a stack
from each trunk pin up to the lowest trunk layer, and here two clock pins
0.126 µm apart in y got stacks whose M5 segments ended 0.043 µm apart end to
end. The stack placer kept a plain gap of 0.028 µm on M5 and skipped shapes
of the same net that touch, but the technology's end-of-line keep-out on M4
to M7 reaches 0.048 µm beyond a line end under 0.025 µm wide (0.031 µm on M2
and M3). The detailed router, which takes the trunks as fixed wiring,
counted 0 violations after routing, while ``drt::check_drc`` over the same
area of clean-13's routed database (``5_route.odb``, run by hand) shows the
three markers, as sign-off's check of the whole layout did.

Commit cec5eda makes the stack placer (``flow/scripts/trunk_lib.tcl``)
refuse a candidate whose line end comes within the forward extension of
another shape along the layer's direction, within the sideward extension
across it, for shapes of the same net too. Run by hand on clean-13's
globally routed databases, the trunk pass then moves that one stack to the
next M6 track and leaves the other 421 of the top and all 587 of the
partition as they were; the check before routing finds no marker at either
level.

Clean make signoff, run clean-14
================================

``make signoff RUN=clean-14 NUM_CORES=12`` ran on a clean clone of commit
cec5eda as one uninterrupted run from 13:59 to 16:03 (123 minutes on twelve
threads). The partition built to its views in 33.0 minutes and the top in
47.7; the partition's databases are those of clean-13 (the same figures
throughout), and the top differs in the one stack above and the routing
around it.

.. code-block:: text

   PASS signoff_pcs_port (2021 s)       SIGNOFF PASS pcs_port: 34 passed
   PASS top_build (2860 s)
   PASS flat_timing (375 s)             FLAT TIMING PASS
   FAIL signoff_pcs_top (2558 s)        SIGNOFF FAIL pcs_top: 27 passed; failed: routing
   FAIL  routing      6 of 7 items passed, 1537 s
           fail pending/rules/Lef58EolKeepOut/M5: nothing fails under the pending row
           pcs_top:routing:rules/Lef58EolKeepOut/M5: remove the row

Every other check of the top passed (setup +155.7 ps at SS, hold +8.7 ps at
FF, power 114.13 mW, IR drop 1.01%, DRC, LVS, mutants, gate-level runs), and
35 of the 36 project steps passed, each bad case among them. The only
failure is the pending row of the three markers, which sign-off asks to
remove once nothing fails under it. Commit 032e293 empties
``signoff/pending``, and run clean-15 is the clean run of that commit.
