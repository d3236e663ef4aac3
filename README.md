# gemsbok-pcs

gemsbok-pcs is the legacy Thunderbolt 3 PCS of a four-port USB4 host router,
implemented on ASAP7 at 1.03125 GHz. Each port runs two bonded lanes of
20.625 Gb/s with RS(198,194) FEC, 64b/66b coding, lane bonding, link training
and registers. That port, `pcs_port`, is hardened once and placed four times in
`pcs_top`, which adds the transport packet framing, eight packet buffers
between `pcs_clk` and the 800 MHz `fab_clk`, and the decoder of configuration
packets.

![pcs_port after routing](runs/pcs_port_route.png)

The picture shows the routed partition of run clean-10, its cells coloured by
unit, with each lane's register file at its outer edge. The top of the same
run, with the four partitions along the south edge and each port's packet
buffers and framing above it, is in `runs/pcs_top_route.png`.

## Status

**Release 1.3 is commit b0d918a, run clean-12: revision `0x7B04` of the
partition.** It adds `CONTROL.counters_hold` (bit 3) and reads `0x7B04` from
`ID`, and changes nothing else (*Interface of gemsbok-pcs*, Counter hold).
The change is a functional ECO on release 1.2's routed partition, which the
same run rebuilds first: the RTL, bench and model changes are the patches in
`eco/`, and the top's own netlist and database are release 1.2's. The clean
`make signoff RUN=clean-12` of b0d918a ran as one uninterrupted run on ten
threads (140 min 51 s; `runs/signoff_run.rst`) and gives:

- SIGNOFF PASS on all four configurations: `pcs_port` and `pcs_top`
  (release 1.2 rebuilt, 27 and 28 checks) and `pcs_port_eco` and
  `pcs_top_eco` (28 and 29 checks, `[frozen]` included);
- release 1.2's databases, final netlists and views with clean-10's
  digests, and its GDS and synthesis netlists too once the dates and source
  paths are removed (`make release-digests`);
- 37 of the project's 38 steps passing; the one failure is listed below.

| ECO target (`pcs_port_eco`) | Goal | clean-12 |
|---|---|---|
| cells added | at most 154 (134 of the patch, 20 for hold buffers) | 134 |
| cells moved | 0 | 0 |
| cells removed | the old cones' dead gates, each listed | 64 |
| nets rerouted | at most 600 | 327 |
| insertion delay in the views | within 1 ps of release 1.2's | +0.10 ps SS, +0.10 TT, 0.00 FF |
| clock tree arcs in the views | within 1 ps | at most 0.48 ps |
| other boundary arcs in the views | within 2 ps | **+2.93 ps SS** (`scan_in[7]` setup), +1.59 TT, +1.10 FF |
| `pcs_top_eco`: cells added, moved, nets rerouted | 0 | 0, 0, 0 |

| Timing | release 1.2 (clean-12) | revision 0x7B04 (clean-12) |
|---|---|---|
| `pcs_port` setup SS / hold FF | +50.6 / +8.0 ps | +45.7 / +8.0 ps |
| `pcs_top` setup SS / hold FF | +110.1 / +6.8 ps | +110.1 / +6.8 ps |
| flat setup SS / hold FF | +104.1 / +4.8 ps | +103.8 / +4.7 ps |
| power, `pcs_port` / die (estimates) | 21.83 / 113.58 mW | 21.87 / 113.75 mW |

The one ECO target missed is the 2 ps bound on the boundary arcs, by
0.93 ps on the setup arc of `scan_in[7]` at SS, and it stands in
`signoff/pending`. The partition's SDC counts every port budget from the
register whose clock arrival is nearest the mean, and the five nearest
registers lie within 5 fs (0.005 ps) of it. The ECO moves the mean by 0.09 ps (one more
sink, and two leaf clock nets routed again), the pick falls on another
register, and the two picks' late clock paths differ by 4.85 ps. The data
path and capture clock of `scan_in[7]` are unchanged, and the top signs off
with the new views (`runs/eco_counters_hold.rst`). `make eco-views` fails on
this line in every run, as it should.

`signoff run --release` passes on both ECO configurations (SIGNOFF PASS with 30 checks at `pcs_port_eco` and 31 at `pcs_top_eco`, on clean-12's databases in a clone of the records commit b8d377e beside the locked files). `make
handoff` collects revision `0x7B04` (`make handoff REVISION=1.2` collects
release 1.2) and `make handoff-bad` refuses its broken copies as it should.
The ECO is recorded in `runs/eco_counters_hold.rst`, and the review rows of
its work order (E1 to E5, e1 to e4) are in `doc/design_review.rst`.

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

`signoff/pending` holds one row, `eco_views`, the boundary arc of release
1.3 above. Thin places and known limits:

- Release 1.3: the ECO's new paths were read only through the sign-off's
  worst paths, which lie elsewhere; its hold repair found none under 5 ps on
  estimated wiring, so no hold buffer was added.
- Release 1.3: the router moved the wiring of 26 nets that the ECO did not
  touch, one leaf clock net among them, to clear its own violations around
  the new cells. All count in `nets_rerouted` (327).
- Release 1.3: the changed registers are named by pattern in `eco/eco.mk`,
  and the cones are copied from the new synthesis whole, since Yosys
  renames most gates of `port_regs` when one line changes.
- Release 1.3: the partition bench and the top bench of revision `0x7B04`
  were strengthened after clean-12 (commit after b0d918a, `eco/tb.patch`): a
  codeword pair with two corrected symbols on both lanes, which catches two
  hand mutants of the capture gating that the first bench missed, and the
  top's held bad pairs moved to a phase of their own after the release 1.2
  test, which catches the top's mutant 24 again (27 of 30 against 26 of 30
  in clean-12's sign-off of `pcs_top_eco`). With the new bench, `signoff run
  --only design,bench,coverage,mutants` passes on both ECO configurations;
  no clean `make signoff` has run with it, and the design files are
  unchanged.
- Release 1.3: the interface document states that every training block
  carries the FEC request bit, but the top bench checks the bit only in
  training blocks of code 3 and the partition bench not at all. The hold's
  boundary is tested at the pins only for `ERROR_BLOCKS`; for the other six
  counters it is tested at the register block's event inputs in the unit
  bench (`port_units_tb`), on the RTL and with one seed. The partition bench
  models a fabric reset as a 300-cycle pause of its traffic; the top bench's
  `fab_reset` run checks the real one.
- Release 1.3: the top's `[frozen]` start is release 1.2's `6_final.def`,
  written in the same session as its database, because the ECO top's
  database is a byte copy of release 1.2's and `signoff` refuses a start
  that is the final layout itself.

- Flat hold at FF is +4.8 ps, on a path inside the partitions
  (`u_rx_bond/hold_data[40]`), at least 3.2 ps below its figure in the
  partition's own sign-off, whose worst is +8.0 ps. The partitions' registers run 11 to 15 ps ahead of the top's own
  at both corners, because the top's delay chain moves in 24 ps steps and
  stops at the first one past the partitions' mean; the scan inputs' 25 ps
  allowance covers that for inputs into the top's registers, and the other
  `pcs_clk` inputs end at the partitions' port registers.
- The gated lanes cost clock margin. The partition's insertion delay rose
  from 329.8 to 404.8 ps at SS and its skew from 49.1 to 70.4 ps, because the
  tree builder balances the 25 gated branches only coarsely (their means lie
  within 59.1 ps at SS). Setup fell from +68.3 to +50.6 ps at SS, and the
  partition has 2,575 hold buffers against 2,172.
- 96 trunk buffers of the partition stay `BUFx24` (1 mW or so of its
  21.83 mW) because two via stacks on a `BUFx4` break the M4 end-of-line
  rule.
- The ECO's route can still stop on DRT-1231 at a pin that no new cell
  touches, and then routes every net again. A trunk net that loses its
  wiring in the ECO is laid again from the trunk pass; which step dropped
  two of them in the development run was not found.
- 45 of the partition's 598 and 15 of the top's 369 trunk pins take their stack away from the router's preferred access
  point.
- The restart unit tests leave ten gate and reset faults unseen at the pins
  (`runs/mutants.rst`).
- The model disagreed with the RTL in two places until release 1.3: the FEC
  request bit of the transmit training blocks, and the data of a codeword
  whose error-locating pass finds one root. The interface document now states
  each once (the bit in every training block; the data of a bad codeword as
  the decoder leaves it), the model follows it, and the unit benches'
  workarounds are gone.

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
| `model`, `tests/model`, `tests/cases` | the Python reference model, its tests, and the cases it generates |
| `constraints` | SDC for each level and mode (`func`, `shift`) |
| `flow` | ORFS configurations and the project's floorplan, pin, macro, power-grid, padding, scan, clock-tree, ECO and abstract scripts |
| `scripts` | CI and `make signoff` drivers, and the project's own checks: layout rules, scan shift, four-state reset, flat timing, floorplan |
| `signoff` | sign-off configurations, the locked limits and the open items (`pending`) |
| `eco` | revision `0x7B04`: the RTL, bench, model and unit-test patches, its design files, the cone patch and ECO scripts, and the view comparison |
| `doc` | specification, interface, integration notes, and the design review table |
| `runs` | the table of runs, their records and layout pictures |

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, the unit benches, the four-state reset simulation
(and its failing case), the mutant equivalence proofs (`make prove-mutants`),
`signoff run --only lock,design,bench,coverage,mutants` at both levels,
`signoff run --only lock,design,bench` on both ECO configurations (coverage
and mutants of revision `0x7B04` run in `make signoff` only, since with them
CI took 22.5 minutes on a loaded machine), the
flow of `pcs_port` through global placement with its constraint and floorplan
checks, and `signoff run --early` at both levels. Independent groups run side
by side. It ends with a line `CI: N passed, N failed` and keeps its logs in
`build/ci/`. On a clean clone of commit cfab20a with an empty HOME it gave 19
passed, 0 failed, in 17.7 minutes on this machine, beside the two release
sign-off runs of release 1.3; on commit b0d918a, beside run clean-12, it
took 14.0 minutes.

`make signoff RUN=NAME` rebuilds both levels from the committed files to
GDS, ECOs included, runs `signoff run --record` on each level (the
partition's beside the top's build) and the project's own checks, each with
the bad input it must fail on: the layout rules and figures (`check-layout`,
`check-layout-bad`), the partition LEF (`check-partition-lef`,
`check-partition-lef-bad`), the scan shift simulation (`port-scan`,
`port-scan-bad`, `top-scan`), the four-state reset simulation (`reset-x`,
`reset-x-bad`, `reset-x-gates`), flat timing (`flat-timing`,
`flat-timing-bad`), the top's GDS (`check-gds-bad`), and the bad inputs of
the worst-path excerpts, the power breakdown and the integration tables.
Since release 1.3 it also makes revision `0x7B04`: `make eco` patches a
copy of the sources (`make eco-src`, into `build/eco/src`), synthesises the
patched partition as the flow's variant `eco`, runs the ECO on release 1.2's
routed partition (`eco/pcs_port_eco.tcl`), writes the ECO partition's views
and the top's GDS with it, and compares the views with release 1.2's
(`make eco-views`, `make eco-views-bad`). `make signoff` signs off
`signoff/pcs_port_eco.toml` and `signoff/pcs_top_eco.toml` beside the release
1.2 configurations, runs the layout, scan, partition LEF, four-state reset
and flat timing checks on the ECO levels too, and compares release 1.2 with
clean-10's digests (`make release-digests`, `make release-digests-bad`).
`make eco` alone works on an existing release 1.2 build.
Its steps and logs are in `build/signoff_logs/`. It then records the digests
of the run's databases and views under NAME in `runs/digests.csv` and writes
the worst paths to `runs/paths/NAME/`. `make handoff` collects the views of
revision `0x7B04` for chip integration into `build/handoff`
(`doc/integration.rst`), `make handoff REVISION=1.2` those of release 1.2
into `build/handoff_1.2`, and both refuse a build whose files differ from the
digests of their runs (`make handoff-bad` shows the refusal for each). `make power-breakdown` tables the power of a run by group
and unit (`runs/power_recovery.rst`), and `make integration-tables RUN=NAME`
writes the run-dependent tables of the integration note and the
specification from that run's build.
`make views` writes the register files' sign-off views without the kit's
placeholder power tables, so that the analysis takes the specification's
SRAM power.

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
