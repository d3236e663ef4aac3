# gemsbok-pcs

gemsbok-pcs is the legacy Thunderbolt 3 PCS of a four-port USB4 host router,
implemented on ASAP7 at 1.03125 GHz. Each port runs two bonded lanes of
20.625 Gb/s with RS(198,194) FEC, 64b/66b coding, lane bonding, link training
and registers. That port, `pcs_port`, is hardened once and placed four times in
`pcs_top`, which adds the transport packet framing, eight packet buffers
between `pcs_clk` and the 800 MHz `fab_clk`, and the decoder of configuration
packets.

![pcs_port after routing](runs/pcs_port_route.png)

The picture shows the routed partition of run clean-6, its cells coloured by
unit, with each lane's register file at its outer edge. The top of the same
run, with the four partitions along the south edge and each port's packet
buffers and framing above it, is in `runs/pcs_top_route.png`.

## Status

**Release 1.1 is commit 1afae7c, and the design is signed off at both
levels against its specification.** Its clean `make signoff` run clean-6
(commit abe84e8; 1afae7c adds only records, `runs/signoff.csv` and the empty
`signoff/pending`; 103 min 21 s on ten threads, uninterrupted,
`runs/signoff_run.rst`) gives **SIGNOFF PASS at `pcs_port` (27 checks) and
at `pcs_top` (28 checks)**, and every project check passes, the three layout
rules at zero at both levels. `signoff run --release` on clean-6's databases
gives SIGNOFF PASS at both levels (28 and 29 checks), and `make handoff`
passes with all three layout rules at zero. The clock trunks, the rule that
release 1.0 missed, are now
drawn as via stacks at their pins and routed alone on their two layers
before the other nets, as fixed wiring (`runs/trunk_stacks.rst`);
`signoff/pending` is empty.

Release 1.0 (commit 5005396, run clean-4) passed the `signoff` command at
both levels but missed the trunk rule (199.4 um off M5-M6 at the partition,
180.3 um off M6-M7 at the top).

The RTL is frozen at commit 0dd84f2 (`runs/rtl_freeze.rst`); the closure
passes changed no RTL.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| line bits per cycle, each port and direction | 40 | 40.0 at both levels | clean-6, abe84e8 |
| receive latency with FEC on, less skew | at most 100 cycles | 98 cycles | clean-6 (`pcs_port`) |
| configuration response | 200 pcs_clk + 64 fab_clk cycles (273.9 ns) | 183.8 ns worst | clean-6 (`pcs_top` bench) |
| pcs_clk setup, `pcs_port` | met at SS | +68.3 ps SS, +223.4 TT, +281.4 FF (clean-4: +82.9 SS) | clean-6 |
| hold, `pcs_port` | met at FF | +2.0 ps FF, +7.7 TT, +6.5 SS (clean-4: +5.2 FF) | clean-6 |
| setup, `pcs_top` | met at SS | +121.1 ps SS, +280.8 TT, +339.8 FF | clean-6 |
| hold, `pcs_top` | met at FF | +1.9 ps FF, +14.7 TT, +22.8 SS | clean-6 |
| shift setup, `pcs_port` / `pcs_top` | met | +5,684.2 / +552.4 ps at SS | clean-6 |
| static IR drop, `pcs_port` | at most 0.5% | VDD 0.360%, VSS 0.351% | clean-6 |
| static IR drop, `pcs_top` | at most 2.5% | VDD 1.11%, VSS 1.64% (clean-4: 1.30% / 1.31%; first pass: VSS 5.97%) | clean-6 |
| power, one `pcs_port` / whole die (estimates: typical-only SRAM views) | | 26.8 mW / 135.5 mW | clean-6 |
| DRC, LVS, router violations | clean, no class beyond a stock block's | pass, pass, 0 at both levels | clean-6 |
| clock slew at registers, TT | at most 60 ps | 23.7 ps (`pcs_port`), 38.6 ps (`pcs_top`; clean-2: 74.0 ps on one pin) | clean-6 |
| `pcs_port` outline | 10,500 to 11,500 um2, about 2:1 | die 147.312 x 75.060 um (11,057 um2), core 145.152 x 72.900 um | clean-6 |
| `pcs_port` utilization | 52%, padding not counted | 51.60% routed | clean-6, `make check-layout-port` |
| `pcs_top` outline | at most 85,000 um2 | die 609.120 x 133.920 um (81,573 um2), core 606.960 x 131.760 um, channels 5.184 um | clean-6 |
| cells | `pcs_port` about 25,000 (ceiling 50,000); `pcs_top` about 12,000 (24,000) | 34,848 after synthesis, 35,624 placed; `pcs_top` 21,494 own cells after synthesis, 27,265 placed | clean-6 |
| hold buffers in the top's ECO | | 818 (clean-4: 736; clean-2: about 2,060) | clean-6 |
| SLVT share of cells | at most 35% | 30.29% (`pcs_port`), 29.14% (`pcs_top`) | clean-6, `make check-layout` |
| clock trunks on M5-M6 / M6-M7 | zero violations | 0.00 um off-layer at both levels (clean-4: 199.4 um and 180.3 um; first pass 258 and 968 um) | clean-6, `make check-layout` |
| cell padding, M6 reservation | zero violations | 0 and 0 at both levels | clean-6, `make check-layout` |
| partition LEF: reserved M6 tracks open, M7 only via pads | no other shape | pass (391 reserved tracks) | clean-6, `make check-partition-lef` |
| insertion delay of the partition (views) | | 306.3 ps SS, 230.4 TT, 188.3 FF | clean-6 |
| top clock skew, SS | | 43.1 ps (`pcs_clk`), 43.9 ps (`fab_clk`) | clean-6, `make check-layout-top` |
| flat timing, both modes and corners | met, every register clocked | met: func setup +67.0 ps SS / +335.1 FF, hold +5.2 SS / +1.4 FF; shift setup +552.4 / +716.7, hold as func; 0 of 23,260 clock pins unclocked | clean-6, `make flat-timing` |
| scan shift through every chain | all chains | 8 of 8 (`pcs_port`), 40 of 40 (`pcs_top`) | clean-6 |
| four-state reset, FEC off, ports disabled | no unknown control output | pass at both levels and on the partition netlist | clean-6 |
| coverage, lines and branches | 90% | 99.7% / 99.3% (`pcs_port`), 97.9% / 97.7% (`pcs_top`) | clean-6 |
| mutants caught (general / control draw) | | 29 of 30 / 19 of 20 (`pcs_port`; clean-4: 28 of 30, survivor 26's proof at the command's time limit), 27 of 30 / 19 of 20 (`pcs_top`); every survivor is proved equivalent or listed in `runs/mutants.rst` | clean-6 |
| `make signoff` run time, ten threads | | 103 min 21 s, uninterrupted (clean-4: 111 min 49 s) | clean-6 |

Figures that rest on the register files' typical-only views or on the
partition's timing views are estimates.

What is open: nothing in `signoff/pending`. Thin places and known limits:

- Hold at FF is +2.0 ps in the partition and +1.9 ps at the top (flat
  +1.4 ps): positive, with little margin. The ECO stops after its first round
  once the reading is not negative.
- `make handoff` names each level's run in its manifest after the last
  `make signoff` row of `runs/runs.csv` for that level unless `PORT_RUN` and
  `TOP_RUN` are given; it cannot tell whether `build/` holds that run's
  databases.
- 36 of the partition's 405 trunk pins and 12 of the top's 355 take their
  stack away from the router's preferred access point; a router window that
  holds such a stack but none of the pin's access points would stop the
  detailed router (DRT-1231). It did not happen in clean-6.

The records of the closure are `runs/port_closure.rst`, `runs/top_power_grid.rst`,
`runs/top_closure.rst`, `runs/trunk_routing_range.rst`, `runs/trunk_stacks.rst` and
`runs/signoff_run.rst`.

### Worst paths

`make signoff RUN=NAME` records the digests of each level's databases and
views under the run's name in `runs/digests.csv`, and `make handoff` refuses
a build whose files differ from them. It then runs `make worst-paths`, which
takes the five worst endpoints and the worst path in full from the sign-off
reports of each level and from the flat timing, setup at SS and hold at FF in
both modes, and writes them to `runs/paths/NAME/` (`summary.txt` lists the
worst slack of each). Run clean-6's excerpts are in `runs/paths/clean-6/`.

| Timing | func setup, SS (ps) | hold, FF (ps) | shift setup, SS (ps) |
|---|---|---|---|
| `pcs_port` | +68.3 `u_tx_stripe/lane0_data[63]` | +2.0 `g_lane[1].u_rx_lane/u_ring/wr_data[18]` (SI) | +5,684.2 `scan_out[7]` |
| `pcs_top` | +121.1 `u_transport2/u_rx_buffer` register file, `wdata_in[16]` | +1.9 `u_transport2/u_tx_buffer` register file, `wdata_in[0]` (`fab_clk`) | +552.4 `u_transport1/u_tx_buffer/head_end` |
| flat | +67.0 `u_port0/u_tx_stripe/lane0_data[63]` | +1.4 `u_port0/g_lane[1].u_tx_lane/level[2]` (SI) | +552.4, as `pcs_top` |

Hold in shift mode is the same as in func mode at every level.

The partition's setup is limited by one select net of the transmit stripe, not
by logic depth in general. All five worst endpoints are bits of `lane0_data`
launched from `g_lane[0].u_tx_lane/slot_index[2]`, whose path runs through
eleven cells, one of them a buffer driving 82 loads, with 205 ps from that
buffer to the output of the next gate, and its launch clock comes through lane
0's clock gate 44 ps after the capture clock. The partition's hold is set by
scan hops, where a flop's output drives the next flop's SI with no cell
between and the capture clock reaches another leaf of the lane's gated tree
about 35 ps later. No hold buffer chain or port budget appears among the worst
paths.

At the top both limits are the packet buffers' register files. The worst setup
path runs from the receive framing's verdict (`s1_verdict_good`), through
buffers of 58 and 43 loads and three hold buffers (`hold3812`, `hold4591`,
`hold3813`, 121 ps together, about the slack), into the write data of port 2's
receive buffer, whose setup time is 50 ps. The worst hold paths are the
transmit buffers' write data on `fab_clk`, each one flop and one inverter
against the register file's 50 ps hold time, with its `wclk` 35 ps later than
the launching flop's clock. In shift mode the top's worst setup is the 900 ps
maximum delay on the end-mark read (`head_end`), a crossing from `fab_clk`.

The flat timing gives the partition's stripe path again at +67.0 ps. Its worst
hold, +1.4 ps, is a scan hop from a PHY input register on the partition's
ungated tree (`phy_rx_word[36]`) into lane 1's gated tree, a path that is not
among the partition's own five worst.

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
| `doc` | specification, interface, integration notes, and the design review table |
| `runs` | the table of runs, their records and layout pictures |

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, the unit benches, the four-state reset simulation
(and its failing case), the mutant equivalence proofs (`make prove-mutants`),
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
flow of `pcs_port` through global placement with its constraint and floorplan
checks, and `signoff run --early` at both levels. Independent groups run side
by side. It ends with a line `CI: N passed, N failed` and keeps its logs in
`build/ci/`. On a clean clone of commit 6b5db19 with an empty HOME it gave 15
passed, 0 failed, in 13.2 minutes on this machine.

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
Its steps and logs are in `build/signoff_logs/`. It then records the digests
of the run's databases and views under NAME in `runs/digests.csv` and writes
the worst paths to `runs/paths/NAME/`. `make handoff` collects the views for
chip integration into `build/handoff` (`doc/integration.rst`), and refuses a
build whose files differ from the digests of its runs (`make handoff-bad`
shows the refusal). `make power-breakdown` tables the power of a run by group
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
