# gemsbok-pcs

gemsbok-pcs is the legacy Thunderbolt 3 PCS of a four-port USB4 host router,
implemented on ASAP7 at 1.03125 GHz. Each port runs two bonded lanes of
20.625 Gb/s with RS(198,194) FEC, 64b/66b coding, lane bonding, link training
and registers. That port, `pcs_port`, is hardened once and placed four times in
`pcs_top`, which adds the transport packet framing, eight packet buffers
between `pcs_clk` and the 800 MHz `fab_clk`, and the decoder of configuration
packets.

![pcs_port after routing](runs/pcs_port_route.png)

The picture shows the routed partition of release 1.4 (run clean-15, which
run clean-17 rebuilt with the same netlist, placement and wiring), its cells
coloured by unit, with each lane's register file at its outer edge, the 24
spare groups outlined in white and the eight revision straps in magenta near
the register block. Release 1.5's metal-only change on it, with the spare
cells it took and the nets routed again, is in `runs/pcs_port_eco_route.png`
and `runs/pcs_port_eco_zoom.png` (run clean-17, `make eco-image`). The top,
with the four partitions along the south edge, each port's packet buffers
and framing above it, and its 82 spare groups, is in `runs/pcs_top_route.png`.

## Status

**Release 1.5 is commit 07ad7c5, run clean-17, and is signed off.** It is
revision `0x7B05` of the partition: `STATUS` bit 11, `lock_lost`, is set by
any loss of block or codeword lock, whatever the counter hold, and cleared
by a read of `STATUS`, and `ID` reads `0x7B05` (*Interface of gemsbok-pcs*,
Lock loss flag). It is made in metal alone on release 1.4's routed
partition, which the same run rebuilds from release 1.4's committed files.
Ten spare gates and one spare flop are wired to release 1.4's own nets, bit
0's revision strap moves to its tie-high cell, and no cell is added,
removed, resized or moved (`runs/eco_lock_lost.rst`). The top's own database
is release 1.4's, with the new partition's views and GDS.

The clean `make signoff RUN=clean-17` of 07ad7c5 ran as one uninterrupted
run on twelve threads (169 minutes; `runs/signoff_run.rst`) and gives:

- SIGNOFF PASS on all four configurations: release 1.4 as rebuilt,
  `pcs_port` (28 checks passed) and `pcs_top` (29), and revision `0x7B05`,
  `pcs_port_eco` (29) and `pcs_top_eco` (30), the lock check included;
- all 55 project steps passing, every bad case among them;
- release 1.4's final netlists and views with clean-15's digests, and its
  GDS, synthesis netlists and databases equal to clean-15's once dates,
  source paths and the access point numbering of global routing are left
  out (`make release-digests`, `runs/release_digests.csv`).

`signoff run --release` gives SIGNOFF PASS on `pcs_port_eco` (30 checks
passed) and on `pcs_top_eco` (31), run in clean-17's clone with its records,
which commit 290c1fc holds. In the same clone, `make handoff`
collects revision `0x7B05` from clean-17's build (HANDOFF PASS, 21 files,
run clean-17 at both ECO levels), and its refusal case, `make handoff-bad`,
fails as it should. `make handoff REVISION=1.4` collects release 1.4; it was
tried on a development build only. `signoff/pending` is empty.
CI on a clean clone of 50dac08 (the benches and patches of 07ad7c5) gave 20
passed, 0 failed in 16 minutes.

### Targets and results of release 1.5

The figures are from run clean-17 at the ECO levels, `pcs_port_eco` and
`pcs_top_eco`, unless the row says otherwise. Power, IR drop and every path
into a register file rest on the register files' typical-only views, so they
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| line bits per cycle, each port and direction | 40 | 40.0 at both levels | clean-17 benches |
| receive latency with FEC on, less skew | at most 100 cycles | 98 cycles | clean-17 (`pcs_port_eco` bench) |
| configuration response | 200 pcs_clk + 64 fab_clk cycles (273.9 ns) | 183.8 ns worst | clean-17 (`pcs_top_eco` bench) |
| power on the workload run, `pcs_port` (estimate) | at most 23.5 mW | 21.72 mW (release 1.4: 21.72) | clean-17 |
| power on the workload run, whole die (estimate) | at most 122.0 mW | 114.13 mW (release 1.4: 114.13) | clean-17 |
| setup, `pcs_port` | met at SS | +78.8 ps SS, +235.6 TT, +289.6 FF | clean-17 |
| hold, `pcs_port` | met at FF | +5.5 ps FF, +13.2 TT, +23.7 SS (release 1.4: +5.4 FF) | clean-17 |
| setup, `pcs_top` | met at SS | +155.7 ps SS, +306.9 TT, +363.5 FF | clean-17 |
| hold, `pcs_top` | met at FF | +8.7 ps FF, +18.6 TT, +29.1 SS | clean-17 |
| shift setup, `pcs_port` / `pcs_top` | met | +5,724.4 / +558.7 ps at SS | clean-17 |
| static IR drop, `pcs_port` | at most 0.5% | 0.262% | clean-17 |
| static IR drop, `pcs_top` | at most 2.5% | 1.01% | clean-17 |
| DRC, LVS, router violations | clean, no class beyond a stock block's | pass, pass, 0 at both levels | clean-17 |
| clock slew at registers, TT | at most 60 ps | 40.9 ps (`pcs_port`), 44.7 ps (`pcs_top`) | clean-17 |
| `pcs_port` outline | 9,500 to 11,500 um2, about 2:1 | die 147.744 x 75.060 um (11,090 um2), core 145.584 x 72.900 um | clean-17 |
| `pcs_port` utilization | 52% (plus or minus 0.5%), padding not counted | 51.90% | clean-17, `make eco-check-layout-port` |
| `pcs_top` outline | at most 85,000 um2 | die 610.848 x 133.920 um (81,805 um2), core 608.688 x 131.760 um | clean-17 |
| cells | `pcs_port` about 25,000 (ceiling 50,000); `pcs_top` about 12,000 (24,000) | 35,716 after synthesis of the patch (release 1.4: 35,705), 36,545 placed, spares included; `pcs_top` 21,494 own cells after synthesis, 28,628 placed | clean-17 |
| spare cells | within 25 um of every cell | 624 in 24 groups (`pcs_port`), 2,132 in 82 (`pcs_top`); 11 used by revision `0x7B05` | clean-17, `make check-spares-port`, `check-spares-top` |
| hold buffers, all / ending on a scan input | at most 2,100 (`pcs_port`), 4,000 (`pcs_top`) | 1,695 / 73; 3,314 / 144 | clean-17, `make eco-clock-targets` |
| SLVT share of cells | at most 35% | 30.83% (`pcs_port`), 27.76% (`pcs_top`) | clean-17, `make eco-check-layout-port`, `-top` |
| clock trunks on M5-M6 / M6-M7 | zero violations | 0.00 um off-layer at both levels (115 and 70 trunk nets) | clean-17 |
| cell padding, M6 reservation | zero violations | 0 and 0 at both levels | clean-17 |
| partition LEF: reserved M6 tracks open, M7 only via pads | no other shape | pass | clean-17, `make eco-partition-lef` |
| insertion delay of the partition, views (mean arrival) | within 1 ps of release 1.4's | 293.9 ps SS, 223.8 TT, 184.2 FF, +0.00 against release 1.4 | clean-17, `make eco-views` |
| partition insertion delay and skew, SS | at most 330 ps and 45 ps; gated branches within 20 ps | 315.9 ps (midpoint), 36.5 ps, branches within 10.4 ps | clean-17, `make eco-clock-targets` |
| top clock skew, SS | | 43.4 ps (`pcs_clk`), 40.6 ps (`fab_clk`) | clean-17, `make eco-check-layout-top` |
| flat timing with the ECO partition, both modes and corners | met, every register clocked; hold at FF at least +4.8 ps | func SS setup +77.1 / FF hold +5.5 ps; shift SS setup +558.7, FF hold +5.5 ps; 0 of 23,976 clock pins unclocked | clean-17, `make eco-flat-timing` |
| scan shift through every chain | all chains | 8 of 8 (`pcs_port`, the used spare flop at position 129 of chain 7), 40 of 40 (`pcs_top`) | clean-17 |
| four-state reset, FEC off, ports disabled | no unknown control output; `lock_lost` known | pass at both levels and on the patched partition's netlist | clean-17, `make eco-reset-x`, `eco-reset-x-gates` |
| coverage, lines and branches | 90% | 99.7% / 98.5% (`pcs_port`), pass at 90% or more (`pcs_top`) | clean-17 |
| mutants caught (general / control draw) | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 (`pcs_port`), 27 of 30 / 19 of 20 (`pcs_top`) | clean-17 |
| `make signoff` run time | | 169 minutes on twelve threads, one uninterrupted run (release 1.4, clean-15: 127) | clean-17 |

### The ECO's own targets

| Target | Goal | clean-17 |
|---|---|---|
| cells added, removed, resized, moved (`[frozen]`) | 0 at both levels | 0, 0, 0, 0 at both levels |
| nets rerouted | at most 100 in the partition, 0 at the top | 22 in the partition (21 with wiring and the strap's open net), 0 at the top |
| kept items and layers | partition: base layers, placement, clock tree, ports, pins, pin order, outline, and V6 to V9, M7 to M9; top: every item and layer | every item kept: 14 of 14 frozen items in the partition, 29 of 29 at the top |
| clock trunks' wiring | unchanged | unchanged, all 115 trunk nets (`eco/wire_compare.py`) |
| nets moved that the ECO did not take out | | 1 signal net, `u_port_regs/_172_`, on M1 to M4 (release 1.3's ECO: 26) |
| masks changed | aim: M1 to M4, V1 to V3 | M1 to M4, V1 to V3, and V4 and M5 for one segment of `eco_no_loss` |
| insertion delay in the views | within 1 ps of release 1.4's at each corner | +0.00 ps at SS, TT and FF |
| boundary arcs in the views | within 2 ps | within 0.05 ps |
| new paths | met | +372.9 ps setup at SS, +32.6 ps hold at FF (`make eco-new-paths`) |

### Worst paths

`make signoff RUN=NAME` records the digests of every level's databases and
views under the run's name in `runs/digests.csv`, and `make handoff` refuses
a build whose files differ from them. It then writes the five worst
endpoints and the worst path in full, setup at SS and hold at FF in both
modes, of each level, the ECO levels and the flat timing of both revisions,
to `runs/paths/NAME/` (`summary.txt` lists the worst slack of each).

| Timing, clean-17 | func setup, SS (ps) | hold, FF (ps) | shift setup, SS (ps) |
|---|---|---|---|
| `pcs_port_eco` | +78.8 `u_tx_stripe/lane1_data[1]` | +5.5 `g_lane[1].u_rx_lane/u_ring/wr_addr[3]` (SI) | +5,724.4 `phy_rx_word[13]` |
| `pcs_top_eco` | +155.7 `u_transport3/u_rx_buffer` register file, `wdata_in[46]` | +8.7 `u_transport3/u_tx_buffer` register file, `wdata_in[46]` | +558.7 `u_transport2/u_tx_buffer/head_end` |
| flat, ECO partition | +77.1 `u_port1/u_tx_stripe/lane1_data[1]` | +5.5 `u_port3/g_lane[1].u_rx_lane/u_ring/wr_addr[3]` (SI) | +558.7, as `pcs_top_eco` |

Release 1.4's levels in the same run give the same endpoints and slacks,
with hold +5.4 ps in the partition and the flat run. The ECO's paths are far
from these: its worst new path has +372.9 ps of setup and +32.6 ps of hold.
Hold in shift mode is the same as in func mode at every level.

Thin places and known limits:

- The ECO's mapping takes the gate list's order, which is part of the
  patch. The router took one M5 segment for the long lock loss net, and it
  can't be held below M5 on this database: with its top layer at M4 it stops
  on the clock trunks' fixed wiring (DRT-0415).
- The new wiring sits next to one signal net that the router moved,
  `u_port_regs/_172_`. The check lists such nets but fails only on a trunk.
- The top has no metal-only change of its own. Its strip spare flops are
  clocked over leaf nets of 80 to 115 um from a buffer beside the nearest
  leaf of the tree above the partitions.
- The partition bench sets the clearing read's boundary from the pins with a
  sweep (the flip is seen three cycles after the end of the fourth bad
  codeword); the exact cycle at the register block is tested by the unit
  bench only. The top bench does not test that a fabric reset alone leaves a
  set bit set, and its dropped response rests on a 1.5 us wait beside a
  control case.
- The bench treats bit 11 as unknown after a port disable, a lane outage or
  a marker run, since the documents do not say whether these lose lock.
- Only the partition's SDC counts its budgets from the registers' mean late
  and early arrivals. The top's SDC still counts from the register nearest
  the mean midpoint (`at_mean_arrival`).
- The chains' stages of the partition's branch balance are `BUFx24`, like
  the trunk buffers, since a smaller buffer's two via stacks break the M4
  end-of-line rule.
- The FEC request bench reads the documents in three places where they are
  not explicit: `STATUS` bit 10 keeps its value through a training restart,
  a code 3 block updates it in every training state, and the latest block is
  the later one in bonded order. The RTL agrees with all three.
- The partition bench tests the counter hold's boundary at the pins only for
  `ERROR_BLOCKS`, its `counters_hold` test is not among the twelve sign-off
  runs, and it models a fabric reset as a pause of its traffic. The restart
  unit tests leave ten gate and reset faults unseen at the pins
  (`runs/mutants.rst`).
- The ECO configuration's mutant draw, over the patched RTL, leaves three
  survivors in release 1.4's logic that no test answers yet:
  `rx_descrambler.sv` line 49 (bit 43 of the state's reset constant),
  `link_training.sv` line 133 (`counted[1]` stuck at 0) and line 86 (the
  timeout case that `tests/formal/prove_mutants.py` already lists). None of
  the draw falls on the changed lines; 13 mutants of those lines, built by
  hand in a scratch copy, were all caught by `+test=lock_lost` and the unit
  bench, which is not repeatable from the repository.
- Power and IR drop rest on the typical-only views of the register files,
  as in every release, so they are estimates.
- Every `global_connect` warns (ODB-0383) that it skips the dont_touch spare
  and strap cells; their supplies are connected once after they are placed.
- The release digest of a database depends on OpenROAD's file format and
  leaves out the access points' types and vias, which the Python API does not
  expose (`runs/release_digests.csv`).

### Release 1.4

Release 1.4 is commit 032e293, run clean-15: revision `0x7B04` built again
from its RTL at both levels as the base for metal-only changes, with spare
groups at both levels, eight revision straps for `ID[7:0]`, rebalanced clock
trees and port budgets counted from the registers' mean arrivals. It gives
SIGNOFF PASS at `pcs_port` (27 checks) and `pcs_top` (28), all 36 project
steps, and every clock and hold target (`runs/clock_balance.rst`). Its
figures: setup +78.8 / +155.7 ps at SS, hold +5.4 / +8.7 ps at FF, flat
+77.1 / +5.4 ps, 21.72 and 114.13 mW (estimates). Run clean-17 rebuilt it
with the same final netlists and views. `make handoff REVISION=1.4`
collects it.

### Release 1.3

Release 1.3 is commit b0d918a, run clean-12: revision `0x7B04` made as a
functional ECO on release 1.2's routed partition, with SIGNOFF PASS on all
four configurations and 37 of 38 project steps. It missed one ECO target:
the setup arc of `scan_in[7]` in the partition's views moved by 2.93 ps at
SS against a 2 ps bound (`runs/eco_counters_hold.rst`). It added, removed and
legalized cells, so it was not a metal-only change.

### Earlier releases

Release 1.2 is commit ba7c053, run clean-10 (SIGNOFF PASS at both levels,
21.83 and 113.58 mW after the power recovery of `runs/power_recovery.rst`).
Release 1.1 is commit 1afae7c (run clean-6, 26.81 and 135.46 mW). Release
1.0 (commit 5005396, run clean-4) passed the `signoff` command at both levels
but missed the trunk rule. Each is rebuilt from its own commit with `make
signoff` there.

The RTL froze at commit 0dd84f2 (`runs/rtl_freeze.rst`). It changed after the
freeze once, for the clock gates of release 1.2 (commit ef1fb5e), for the
reason given there. Later changes to the partition's logic are patches in
`eco/`.

The records of the closure are `runs/port_closure.rst`, `runs/top_power_grid.rst`,
`runs/top_closure.rst`, `runs/trunk_routing_range.rst`, `runs/trunk_stacks.rst`,
`runs/clock_balance.rst` and `runs/signoff_run.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/common`, `rtl/port`, `rtl/top` | SystemVerilog, one module per file; `rtl/common/pcs_pkg.sv` holds the shared constants |
| `rtl/sim` | simulation models of the two register-file macros, with their LEF pin names |
| `tb` | the self-checking benches of both levels |
| `tests/formal` | equivalence proofs of the mutants that no test at the pins can show |
| `tests/unit` | unit benches of the decoder, the lanes, the port units and the top's transport logic, and the tests of release 1.5's defects (`make defect-tests`) |
| `tests/fec_request`, `tests/metal_trial` | the FEC request bench of the partition, and the ID read of release 1.5's metal-only trial |
| `model`, `tests/model`, `tests/cases` | the Python reference model, its tests, and the cases it generates |
| `constraints` | SDC for each level and mode (`func`, `shift`), and the partition's port budget reference that its SDC files source |
| `flow` | ORFS configurations and the project's floorplan, pin, macro, power-grid, padding, scan, clock-tree, spare-cell and abstract scripts |
| `scripts` | CI and `make signoff` drivers, the hand-off, and the project's own checks: layout rules, scan shift, four-state reset, flat timing, floorplan |
| `signoff` | sign-off configurations, the locked limits and the open items (`pending`) |
| `eco` | release 1.5's metal-only ECO (revision `0x7B05` on release 1.4's routed partition) and release 1.3's functional ECO, with their patches, configurations and make targets; they run at release 1.5's commit, 07ad7c5, and are not part of this commit's build or CI |
| `doc` | specification, interface, integration notes, and the design review table |
| `runs` | the table of runs, their records and layout pictures |

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, the unit benches, the tests of release 1.5's
defects, the four-state reset simulation (and its failing case), the mutant
equivalence proofs (`make prove-mutants`), `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the flow of `pcs_port`
through global placement with its constraint and floorplan checks (spare
groups and revision straps included), and `signoff run --early` at both
levels. Independent groups run side by side. It ends with a line
`CI: N passed, N failed` and keeps its logs in `build/ci/`.

`make signoff RUN=NAME` builds `pcs_port` and `pcs_top` from the committed
files to GDS, runs `signoff run --record` on both, and the project's own
checks, each with the bad input it must fail on. Every step takes its
threads from a pool of `nproc`, so the steps running at once never ask for
more threads than the machine has, and the run writes `nproc`, the load and
the sign-off command's version to `build/signoff_logs/machine`.

| Check | Targets |
|---|---|
| layout rules and figures | `check-layout-port`, `check-layout-top`, `check-layout-bad` |
| partition LEF | `check-partition-lef`, `check-partition-lef-bad` |
| scan shift through every chain | `port-scan`, `port-scan-bad`, `top-scan` |
| four-state reset, RTL and synthesized netlists of both levels | `reset-x`, `reset-x-bad`, `reset-x-gates`, `reset-x-gates-bad` |
| release 1.5's defects | `defect-tests`, `defect-tests-release15` (every test must fail on release 1.5's RTL, taken from commit 07ad7c5) |
| flat timing | `flat-timing`, `flat-timing-bad` |
| spare groups and revision straps | `check-spares-port`, `check-spares-top`, `check-spares-bad` |
| FEC request bench | `fec-request-bench` (RTL), `fec-request-bench-gates` (final netlist), `fec-request-bench-bad` |
| port budget reference | `port-reference`, `port-reference-bad` |
| hold buffers by class | `hold-classes`, `hold-classes-bad` |
| clock and hold targets | `clock-targets`, `clock-targets-bad` |
| top GDS, worst paths, power breakdown, integration tables | `check-gds-bad`, `worst-paths-bad`, `power-breakdown-bad`, `integration-tables-bad` |

Its steps and logs are in `build/signoff_logs/`. It then records the digests
of the run's databases and views under NAME in `runs/digests.csv` and writes
the worst paths to `runs/paths/NAME/`. `make handoff` collects the views of
both levels for chip integration into `build/handoff` (`doc/integration.rst`)
and reads each delivered SDC file in a fresh session from outside the
repository. It refuses a build whose files differ from the digests of its run
(`make handoff-bad` shows the refusals). `make power-breakdown` tables the
power of a run by group and unit (`runs/power_recovery.rst`), and `make
integration-tables RUN=NAME` writes the run-dependent tables of the
integration note and the specification from that run's build. `make views`
writes the register files' sign-off views without the kit's placeholder
power tables, so that the analysis takes the specification's SRAM power.

Each earlier release is rebuilt, handed off and signed off from its own
commit, with the copies of the locked files that it holds: release 1.5 at
07ad7c5 (its `make signoff` builds release 1.4 and makes revision `0x7B05`
from it by the ECO in `eco/`), release 1.4 at 032e293, release 1.3 at b0d918a
and release 1.2 at ba7c053.

Build results go to `build/` (keep it a link to a cache folder if you like).
Flow runs use `NUM_CORES` threads (eight by default).

## Tools

The project needs the installed tools and nothing from a package registry:

- `signoff`, the sign-off command; only its SIGNOFF PASS signs the design off
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and OpenSTA
- Yosys with `read_slang`
- Verilator 5 and Icarus Verilog 13
- SymbiYosys and Yosys-ABC, for the mutant proofs
- Python 3.11 (standard library only)
