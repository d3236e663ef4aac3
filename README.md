# gemsbok-pcs

gemsbok-pcs is the legacy Thunderbolt 3 PCS of a four-port USB4 host router,
implemented on ASAP7 at 1.03125 GHz. Each port runs two bonded lanes of
20.625 Gb/s with RS(198,194) FEC, 64b/66b coding, lane bonding, link training
and registers. That port, `pcs_port`, is hardened once and placed four times in
`pcs_top`, which adds the transport packet framing, eight packet buffers
between `pcs_clk` and the 800 MHz `fab_clk`, and the decoder of configuration
packets.

![pcs_port after routing](runs/pcs_port_route.png)

The picture shows the routed partition of run clean-15, its cells coloured by
unit, with each lane's register file at its outer edge, the 24 spare groups
outlined in white and the eight revision straps in magenta near the register
block. The top of the same run, with the four partitions along the south
edge, each port's packet buffers and framing above it, and its 82 spare
groups over its own rows and the south strip, is in `runs/pcs_top_route.png`.

## Status

**Release 1.4 is commit 032e293, run clean-15, and is signed off.** It is revision `0x7B04`
of the partition (`CONTROL.counters_hold`, `ID` = `0x7B04`) built again from
its RTL at both levels as the base for later metal-only changes, with spare
groups at both levels, eight revision straps for `ID[7:0]` in the partition,
rebalanced clock trees and port budgets counted from the registers' mean
arrivals at each corner. The clean `make signoff RUN=clean-15` of 032e293
ran as one uninterrupted run on twelve threads (127 minutes, beside other runs; `runs/signoff_run.rst`)
and gives:

- **SIGNOFF PASS at `pcs_port`** (27 checks passed, the FEC request bench
  among its benches) and **SIGNOFF PASS at `pcs_top`** (28 checks passed);
- all 36 project steps passing, flat timing in both modes at both corners
  among them, with every bad case failing as it should;
- every clock and hold target met (`make clock-targets`, below).

`signoff run --release` gives SIGNOFF PASS at `pcs_port` (29 checks passed)
and at `pcs_top` (30 checks passed), run in a clone of the records commit
6381fc0 on clean-15's databases (and with the same verdicts on clean-14's,
from the records commit b184bea). `make handoff` collects the base from
clean-15's build (HANDOFF PASS, 21 files), and its refusal case,
`make handoff-bad`, fails as it should. `make integration-tables RUN=clean-15`
wrote the integration note's and the specification's run tables.
`signoff/pending` is empty. The commits after 032e293 add records and
documents, and the top's bump feed points as the run writes them
(`scripts/bump_sources.py`); they change no design, flow or constraint file.
CI on a clean clone of e54156f gave 16 passed, 0 failed in 17.0 minutes.

Three clean runs led there (`runs/signoff_run.rst`). In clean-13 (41d0bdf)
the top's routing check found three end-of-line markers on M5 between two
trunk via stacks of one clock net, 0.043 um apart end to end, and flat timing
asked parasitics of the straps' unloaded nets. Commit 2f016b8 exempts
unloaded nets, and commit cec5eda makes the trunk stacks keep the
technology's end-of-line keep-out (that one stack moves by one M6 track; the
partition's stacks are unchanged). Run clean-14 of cec5eda then passed every
check and step, but the top's verdict was FAIL on the pending row of the
markers, which no longer failed; 032e293 empties `signoff/pending`, and
clean-15 is the run of that commit.

| Figure (release 1.3 clean-12, release 1.4 clean-15) | `pcs_port` 1.3 | `pcs_port` 1.4 | `pcs_top` 1.3 | `pcs_top` 1.4 |
|---|---|---|---|---|
| setup, func, SS | +45.7 ps | +78.8 ps | +110.1 ps | +155.7 ps |
| hold, FF | +8.0 ps | +5.4 ps | +6.8 ps | +8.7 ps |
| flat timing, func SS setup / FF hold | +103.8 / +4.7 ps | +77.1 / +5.4 ps | (the same run) | (the same run) |
| power on the workload run (estimate) | 21.87 mW | 21.72 mW | 113.75 mW (die) | 114.13 mW (die) |
| static IR drop | 0.273% | 0.262% | 0.97% | 1.01% (VDD), 0.971% (VSS) |
| cells after synthesis / placed | 35,674 / 36,836 | 35,705 / 36,545 | 21,494 / 27,542 | 21,494 / 28,628 (spares included) |
| spare cells (groups) | none | 624 (24), 1.72% of placed cells, every cell within 21.2 um | none | 2,132 (82), 7.63%, within 22.3 um |
| utilization | 51.86% | 51.90% | 62.74% | 63.02% |
| die | 147.312 x 75.060 um (11,057 um2) | 147.744 x 75.060 um (11,090 um2) | 609.120 x 133.920 um (81,573 um2) | 610.848 x 133.920 um (81,805 um2) |
| insertion delay, SS (midpoint, `pcs_clk`) | 404.8 ps | 315.9 ps | | |
| skew over all registers, SS | 70.4 ps | 36.5 ps | 39.7 ps `pcs_clk`, 40.8 ps `fab_clk` | 43.4 ps, 40.6 ps |
| hold buffers (on scan inputs) | 2,575 (206) | 1,695 (73) | 4,584 (959) | 3,314 (144) |

| Clock and hold target (`make clock-targets`, SS unless stated) | Target | Release 1.3 | Release 1.4 |
|---|---|---|---|
| insertion delay, partition | at most 330 ps | 404.8 ps | 315.9 ps |
| skew over all registers, partition | at most 45 ps | 70.4 ps | 36.5 ps |
| spread of the 25 gated branches' mean arrivals | at most 20 ps | 59.1 ps | 10.4 ps |
| hold buffers, partition | at most 2,100 | 2,575 | 1,695 |
| hold buffers, top | at most 4,000 | 4,584 | 3,314 |
| flat hold at FF | at least +4.8 ps | +4.7 ps (release 1.2: +4.8) | +5.4 ps |

Hold buffers by class (`make hold-classes`; release 1.3's partition and top
hold the same buffers as release 1.2's):

| Class | Lever | 1.3 | 1.4 |
|---|---|---|---|
| partition: flip-flop or logic to logic or D | skew between launch and capture | 1,103 | 649 |
| partition: port inputs to logic or D | arrival of the port registers against the mean | 842 | 661 |
| partition: to a register file input | the register file's hold time | 423 | 307 |
| partition: flip-flop or `scan_in` to SI | chain order within a leaf | 206 | 73 |
| partition: other (`scan_en` to SE) | | 1 | 5 |
| top: partition outputs to the top's flip-flops | the top's arrival against the partitions' | 1,130 | 820 |
| top: flip-flop, logic or `scan_in` to SI | chain order within a leaf | 959 | 144 |
| top: flip-flop or logic to logic or D | skew between launch and capture | 1,042 | 892 |
| top: fabric inputs | the fabric budgets' 0 ps minimum | 952 | 1,004 |
| top: to a register file input | the register file's hold time | 501 | 353 |
| top: other (PHY and `scan_in` inputs into the partitions, `scan_en` to SE) | | 0 | 101 |

The README of release 1.2 counted 2,575 partition hold buffers with 206 on
scan inputs. That is the count of the final database; 2,484 with 116 is the
routed database before the partition's hold ECO, which adds 91 buffers, 90
of them on scan inputs.

The spare groups hold four scan flops and the gates of a 4-bit counter with
enable and clear each, on a grid within 25 um of every standard cell, and
the straps are tie-high and tie-low pairs placed side by side
(`runs/spares_straps.rst`, *Interface of gemsbok-pcs*, Revision straps). A
trial on a copy of the routed partition moved bit 0's strap net to the other
cell of its pair and routed that net alone: `signoff --only frozen` passed
with `base_layers` and `placement` kept and no cell added, moved or removed,
and the trial's netlist reads `0x7B05` (`make metal-trial`,
`runs/metal_trial.rst`). The clock trees and hold buffers are recorded in
`runs/clock_balance.rst`, the port budget reference in
`runs/port_reference.rst`, and the review rows of this work order (B1 to B4,
b1 to b5) in `doc/design_review.rst`.

Thin places and known limits:

- No logic change has been wired from a spare group yet. The groups are
  placed, tied and stitched, and the metal-only trial moved a strap only;
  mapping a change onto the spares is the next change's work.
- The metal-only trial moved bit 0's strap on a copy of the partition. The
  other seven bits were not tried, and the top has no metal-only trial.
- Only the partition's SDC counts its budgets from the registers' mean late
  and early arrivals. The top's SDC still counts from the register nearest
  the mean midpoint (`at_mean_arrival`), which served release 1.2 and 1.3.
- In the flow's sessions with both corners loaded, the partition's reference
  is exact at the corner where each check binds and within 0.24 ps at the
  other, on release 1.2's layout (`runs/port_reference.rst`).
- The top's spare flops in the south strip are clocked through one leaf net
  for each group, from a buffer beside the nearest leaf of the tree above
  the partitions, 80 to 115 um away.
- The chains' stages of the partition's branch balance are `BUFx24`, like
  the trunk buffers, since a smaller buffer's two via stacks break the M4
  end-of-line rule.
- The FEC request bench reads the documents in three places where they are
  not explicit: `STATUS` bit 10 keeps its value through a training restart,
  a code 3 block updates it in every training state, and the latest block is
  the later one in bonded order. The RTL agrees with all three.
- The partition bench tests the counter hold's boundary at the pins only for
  `ERROR_BLOCKS`, and models a fabric reset as a pause of its traffic. The
  restart unit tests leave ten gate and reset faults unseen at the pins
  (`runs/mutants.rst`).
- Release 1.4's sign-off rests on the typical-only views of the register
  files, like every earlier release: power and IR drop are estimates.
- Every `global_connect` warns (ODB-0383) that it skips the dont_touch spare
  and strap cells; their supplies are connected once after they are placed.


### Release 1.3

Release 1.3 is commit b0d918a, run clean-12: revision `0x7B04` made as a
functional ECO on release 1.2's routed partition, with SIGNOFF PASS on all
four configurations (`pcs_port` 27 checks, `pcs_top` 28, `pcs_port_eco` 28,
`pcs_top_eco` 29) and 37 of 38 project steps. It missed one ECO target: the
setup arc of `scan_in[7]` in the partition's views moved by 2.93 ps at SS
against a 2 ps bound, because the SDC's port budget reference moved from one
register near the mean to another (`runs/eco_counters_hold.rst`). Release
1.4's reference no longer depends on that pick (`runs/port_reference.rst`).
Release 1.3 is rebuilt from its own commit, b0d918a; main's build no longer
holds its ECO configurations or patches, and its ECO scripts stay in `eco/`.

### Release 1.2

**Release 1.2 is commit ba7c053, run clean-10.** The clean `make signoff
RUN=clean-10` of ba7c053 ran as one uninterrupted run on ten threads (101 min
47 s; `runs/signoff_run.rst`). It gives **SIGNOFF PASS at `pcs_port` (27
checks) and at `pcs_top` (28 checks)**, and all 21 project steps pass: flat
timing in both modes at both corners, the three layout rules at zero at both
levels, scan, four-state reset and every bad case. `make handoff` passes on
its build, and its refusal case, `make handoff-bad`, fails as it should.
`signoff run --release` on clean-10's databases, in a clone of the records
commit 61a9105, gives SIGNOFF PASS at `pcs_port` (28 checks) and at `pcs_top`
(29 checks). The commits after ba7c053 add records and documents only and
change no design, flow or constraint file. `signoff/pending` was empty for
release 1.2.

Release 1.2 recovers power on the workload run (`runs/power_recovery.rst`):
`pcs_port` draws **21.83 mW** (goal at most 23.5 mW; release 1.1: 26.81 mW)
and the die **113.58 mW** (goal at most 122.0 mW; release 1.1: 135.46 mW).
Two changes give it. The clock tree is built from `BUFx4` leaves in place of
the tree builder's `BUFx24` everywhere, with the buffers that carry trunk
nets at both pins kept at `BUFx24` for their via stacks. Ten register clock
gates per lane, behind the lane gate, stop the block-rate banks, which load
on 15% to 30% of the workload's cycles (`runs/rtl_freeze.rst`, the
specification's Clock gating). The ECO now repairs hold until the routed
reading reaches 5 ps, with the placed cells held (`runs/hold_margin.rst`).
The top's flow repairs its `pcs_clk` scan inputs' hold against a 25 ps
allowance, because flat timing counts their budget from the die's mean clock
arrival, which lies up to one delay-chain stage before the top's own
(`runs/hold_margin.rst`); the first clean run of this release, clean-9,
missed flat hold at FF by 3.2 ps there.

Release 1.1 is commit 1afae7c (run clean-6, SIGNOFF PASS at both levels, 26.81
and 135.46 mW). Release 1.0 (commit 5005396, run clean-4) passed the
`signoff` command at both levels but missed the trunk rule.

The RTL froze at commit 0dd84f2 (`runs/rtl_freeze.rst`). It changed after the
freeze once, for the clock gates of release 1.2 (commit ef1fb5e), for the
reason given there.

The partition of clean-10 is byte for byte the database of clean-9, so its
figures are the same in both runs.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| line bits per cycle, each port and direction | 40 | 40.0 at both levels | clean-10, ba7c053 |
| receive latency with FEC on, less skew | at most 100 cycles | 98 cycles | clean-10 (`pcs_port`) |
| configuration response | 200 pcs_clk + 64 fab_clk cycles (273.9 ns) | 183.8 ns worst | clean-10 (`pcs_top` bench) |
| power on the workload run, `pcs_port` (estimate: typical-only SRAM views) | at most 23.5 mW | 21.83 mW (clean-6: 26.81) | clean-10 |
| power on the workload run, whole die (estimate) | at most 122.0 mW | 113.58 mW (clean-6: 135.46) | clean-10 |
| pcs_clk setup, `pcs_port` | met at SS | +50.6 ps SS, +170.5 TT, +241.6 FF (clean-6: +68.3 SS) | clean-10 |
| hold, `pcs_port` | met at FF | +8.0 ps FF, +14.6 TT, +13.4 SS (clean-6: +2.0 FF) | clean-10 |
| setup, `pcs_top` | met at SS | +110.1 ps SS, +261.9 TT, +326.9 FF (clean-6: +121.1 SS) | clean-10 |
| hold, `pcs_top` | met at FF | +6.8 ps FF, +17.5 TT, +28.2 SS (clean-6: +1.9 FF) | clean-10 |
| shift setup, `pcs_port` / `pcs_top` | met | +5,680.3 / +556.6 ps at SS | clean-10 |
| static IR drop, `pcs_port` | at most 0.5% | 0.273% (clean-6: 0.360%) | clean-10 |
| static IR drop, `pcs_top` | at most 2.5% | VDD 0.90%, VSS 0.97% (clean-6: 1.11% / 1.64%) | clean-10 |
| DRC, LVS, router violations | clean, no class beyond a stock block's | pass, pass, 0 at both levels | clean-10 |
| clock slew at registers, TT | at most 60 ps | 44.4 ps (`pcs_port`; clean-6: 23.7), 39.6 ps (`pcs_top`) | clean-10 |
| `pcs_port` outline | 9,500 to 11,500 um2, about 2:1 | die 147.312 x 75.060 um (11,057 um2), core 145.152 x 72.900 um | clean-10 |
| `pcs_port` utilization | 52%, padding not counted | 51.80% routed | clean-10, `make check-layout-port` |
| `pcs_top` outline | at most 85,000 um2 | die 609.120 x 133.920 um (81,573 um2), core 606.960 x 131.760 um, channels 5.184 um | clean-10 |
| cells | `pcs_port` about 25,000 (ceiling 50,000); `pcs_top` about 12,000 (24,000) | 35,677 after synthesis, 36,766 placed; `pcs_top` 21,494 own cells after synthesis, 27,542 placed | clean-10 |
| clock gates, `pcs_port` | | 24 (4 in release 1.1); 72.5% of the flops behind a gate, 41.0% behind a second gate inside a lane | clean-10 synthesis |
| hold buffers, all / ending on a scan input | | `pcs_port` 2,575 / 206 (clean-6: 2,172 / 241); `pcs_top` 4,584 / 955 (clean-6: 4,294 / 1,422); the top's ECO inserted 1,906 | clean-10, `scripts/hold_buffer_count.py` |
| SLVT share of cells | at most 35% | 30.48% (`pcs_port`), 28.83% (`pcs_top`) | clean-10, `make check-layout` |
| clock trunks on M5-M6 / M6-M7 | zero violations | 0.00 um off-layer at both levels (122 and 67 trunk nets) | clean-10, `make check-layout` |
| cell padding, M6 reservation | zero violations | 0 and 0 at both levels | clean-10, `make check-layout` |
| partition LEF: reserved M6 tracks open, M7 only via pads | no other shape | pass (391 reserved tracks) | clean-10, `make check-partition-lef` |
| insertion delay of the partition (views) | | 381.0 ps SS, 282.4 TT, 227.4 FF (clean-6: 306.3 / 230.4 / 188.3) | clean-10 |
| partition clock skew, SS | | 70.4 ps over all registers (clean-6: 49.1); means of the 25 gated branches within 59.1 ps (clean-6: 13.8 ps over 5) | clean-9 and clean-10 (one database), `make check-layout-port`, `scripts/branch_arrival.tcl` |
| top clock skew, SS | | 39.7 ps (`pcs_clk`), 40.8 ps (`fab_clk`) (clean-6: 43.1 / 43.9) | clean-10, `make check-layout-top` |
| flat timing, both modes and corners | met, every register clocked | met: func SS setup +104.1 / hold +12.1 ps, FF setup +332.4 / hold +4.8 ps; shift setup +556.6 / +721.8 ps; 0 of 23,260 clock pins unclocked (clean-6: hold +1.4 ps FF; clean-9: hold -3.2 ps FF) | clean-10, `make flat-timing` |
| scan shift through every chain | all chains | 8 of 8 (`pcs_port`), 40 of 40 (`pcs_top`) | clean-10 |
| four-state reset, FEC off, ports disabled | no unknown control output | pass at both levels and on the partition netlist | clean-10 |
| coverage, lines and branches | 90% | 99.7% / 98.5% (`pcs_port`), 97.9% / 97.2% (`pcs_top`) | clean-10 |
| mutants caught (general / control draw) | | 29 of 30 / 19 of 20 (`pcs_port`), 27 of 30 / 19 of 20 (`pcs_top`); every survivor is proved equivalent or listed in `runs/mutants.rst` | clean-10 |
| `make signoff` run time | | 101 min 47 s on ten threads, one uninterrupted run (clean-6: 103 min 21 s on ten) | clean-10 |

Figures that rest on the register files' typical-only views or on the
partition's timing views are estimates.

The records of the closure are `runs/port_closure.rst`, `runs/top_power_grid.rst`,
`runs/top_closure.rst`, `runs/trunk_routing_range.rst`, `runs/trunk_stacks.rst` and
`runs/signoff_run.rst`.

### Worst paths

`make signoff RUN=NAME` records the digests of each level's databases and
views under the run's name in `runs/digests.csv`, and `make handoff` refuses
a build whose files differ from them. It then writes the five worst
endpoints and the worst path in full, setup at SS and hold at FF in both
modes, of each level and of the flat timing to `runs/paths/NAME/`
(`summary.txt` lists the worst slack of each). Run clean-12's excerpts, with
the ECO levels and the flat run with the ECO partition, are in
`runs/paths/clean-12/`, and those of clean-10, clean-9 and clean-6 beside
them. Release 1.2's worst paths in clean-12 are clean-10's, which the table
gives; revision `0x7B04`'s are in the release 1.3 table above.

| Timing, clean-10 | func setup, SS (ps) | hold, FF (ps) | shift setup, SS (ps) |
|---|---|---|---|
| `pcs_port` | +50.6 `u_reset_sync/u_sync/stage1` (reset pin, 900 ps maximum delay); registers +105.4 `u_tx_stripe/lane0_data[35]` | +8.0 `g_lane[1].u_rx_lane/u_regroup/active` (SI) | +5,680.3 `phy_rx_word[19]` |
| `pcs_top` | +110.1 `u_transport1/u_rx_buffer` register file, `wdata_in[39]` | +6.8 `u_transport2/u_tx_buffer` register file, `wen_in` (`fab_clk`) | +556.6 `u_transport3/u_tx_buffer/head_end` |
| flat | +104.1 `u_port0/u_tx_stripe/lane0_data[35]` | +4.8 `u_port2/u_rx_bond/hold_data[40]` | +556.6, as `pcs_top` |

Hold in shift mode is the same as in func mode at every level.

In the partition the worst setup endpoint is now the reset pin's maximum
delay into the reset synchronizer. That budget counts from the mean clock
arrival at the registers, which the gated branches moved from 329.8 to
404.8 ps at SS. The worst register paths are still the transmit stripe's
bits of `lane0_data`, launched from `g_lane[0].u_tx_lane/slot_index[2]`
through one select net of many loads, at +105.4 ps (clean-6: +68.3). Hold in
the partition is set by scan hops from one flop's output into the next one's
SI, at +8.0 ps where the ECO's routed target is 5 ps.

At the top both limits are the packet buffers' register files, as in
clean-6. The worst setup path runs from the receive framing's verdict
(`s1_verdict_good`) into the write data of port 1's receive buffer, whose
setup time is 50 ps, and the worst hold path is a transmit buffer's write
enable on `fab_clk` against the register file's 50 ps hold time. In shift mode
the top's worst setup is the 900 ps maximum delay on the end-mark read
(`head_end`), a crossing from `fab_clk`.

The flat timing gives the partition's stripe path again at +104.1 ps. Its
worst hold is a path inside the partitions, from a lane's block decoder into
the bond's hold register, at least 3.2 ps below the partition's own worst
hold of +8.0 ps.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/common`, `rtl/port`, `rtl/top` | SystemVerilog, one module per file; `rtl/common/pcs_pkg.sv` holds the shared constants |
| `rtl/sim` | simulation models of the two register-file macros, with their LEF pin names |
| `tb` | the self-checking benches of both levels |
| `tests/formal` | equivalence proofs of the mutants that no test at the pins can show |
| `tests/unit` | unit benches of the decoder, the lanes, the port units and the top's transport logic |
| `tests/fec_request`, `tests/metal_trial` | the FEC request bench of the partition, and the ID read of the metal-only trial |
| `model`, `tests/model`, `tests/cases` | the Python reference model, its tests, and the cases it generates |
| `constraints` | SDC for each level and mode (`func`, `shift`) |
| `flow` | ORFS configurations and the project's floorplan, pin, macro, power-grid, padding, scan, clock-tree, ECO and abstract scripts |
| `scripts` | CI and `make signoff` drivers, and the project's own checks: layout rules, scan shift, four-state reset, flat timing, floorplan |
| `signoff` | sign-off configurations, the locked limits and the open items (`pending`) |
| `eco` | the metal-only trial of the partition (`metal_trial.tcl`, `metal_trial.mk`), and release 1.3's functional-ECO scripts (cone copy, ECO route, view comparison), kept for later changes |
| `doc` | specification, interface, integration notes, and the design review table |
| `runs` | the table of runs, their records and layout pictures |

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, the unit benches, the four-state reset simulation
(and its failing case), the mutant equivalence proofs (`make prove-mutants`),
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
flow of `pcs_port` through global placement with its constraint and floorplan
checks (spare groups and revision straps included), and `signoff run --early`
at both levels. Independent groups run side by side. It ends with a line
`CI: N passed, N failed` and keeps its logs in `build/ci/`.

`make signoff RUN=NAME` rebuilds both levels from the committed files to
GDS, runs `signoff run --record` on each level (the partition's beside the
top's build) and the project's own checks, each with the bad input it must
fail on:

| Check | Targets |
|---|---|
| layout rules and figures | `check-layout-port`, `check-layout-top`, `check-layout-bad` |
| partition LEF | `check-partition-lef`, `check-partition-lef-bad` |
| scan shift through every chain | `port-scan`, `port-scan-bad`, `top-scan` |
| four-state reset | `reset-x`, `reset-x-bad`, `reset-x-gates` |
| flat timing | `flat-timing`, `flat-timing-bad` |
| spare groups and revision straps | `check-spares-port`, `check-spares-top`, `check-spares-bad` |
| metal-only trial | `metal-trial`, `metal-trial-bad` |
| FEC request bench | `fec-request-bench` (RTL), `fec-request-bench-gates` (final netlist), `fec-request-bench-bad` |
| port budget reference | `port-reference`, `port-reference-bad` |
| hold buffers by class | `hold-classes`, `hold-classes-bad` |
| clock and hold targets | `clock-targets`, `clock-targets-bad` |
| top GDS, worst paths, power breakdown, integration tables | `check-gds-bad`, `worst-paths-bad`, `power-breakdown-bad`, `integration-tables-bad` |

Its steps and logs are in `build/signoff_logs/`. It then records the digests
of the run's databases and views under NAME in `runs/digests.csv` and writes
the worst paths to `runs/paths/NAME/`. `make handoff` collects the views of
both levels for chip integration into `build/handoff`
(`doc/integration.rst`) and refuses a build whose files differ from the
digests of its run (`make handoff-bad` shows the refusal). `make
power-breakdown` tables the power of a run by group and unit
(`runs/power_recovery.rst`), and `make integration-tables RUN=NAME` writes the
run-dependent tables of the integration note and the specification from
that run's build. `make views` writes the register files' sign-off views
without the kit's placeholder power tables, so that the analysis takes the
specification's SRAM power.

Release 1.3 (revision `0x7B04` as a functional ECO on release 1.2's routed
partition) and release 1.2 are rebuilt from their own commits, b0d918a and
ba7c053, with `make signoff` there; main's build makes release 1.4 only.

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
