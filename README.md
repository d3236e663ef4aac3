# gemsbok-pcs

gemsbok-pcs is the legacy Thunderbolt 3 PCS of a four-port USB4 host router,
implemented on ASAP7 at 1.03125 GHz. Each port runs two bonded lanes of
20.625 Gb/s with RS(198,194) FEC, 64b/66b coding, lane bonding, link training
and registers. That port, `pcs_port`, is hardened once and placed four times in
`pcs_top`, which adds the transport packet framing, eight packet buffers
between `pcs_clk` and the 800 MHz `fab_clk`, and the decoder of configuration
packets.

![pcs_port after routing](runs/pcs_port_route.png)

The picture shows the routed partition of release 1.6 (run clean-24), its
cells coloured by unit, with each lane's register file at its outer edge, the
24 spare groups outlined in white and the eight revision straps in magenta
near the register block. The top of the same run, with the four partitions
along the south edge and each port's packet buffers and framing above it, is
in `runs/pcs_top_route.png`.

## Status

**Release 1.6 is commit 2e0a38b, run clean-24, signed off at both levels.** It is revision `0x7B05`
built from its RTL at both levels, a new layout of both, with five defects of
release 1.5 repaired (design review, rows D1 to D5):

- D1, reset handshake: the fabric ports stay closed until both domains are out
  of reset and both sides have passed through cleared, from any power-up state.
- D2, transmit credits: a fabric reset during transmission no longer costs a
  credit of every port.
- D3, read responses: they reach `fabN_rx` on their own path, between
  committed packets, whatever the far end sends, and a packet left open no
  longer stops the port's transmit path.
- D4, training timeout: `TRAIN_TIMEOUT` written below the time already spent
  in training restarts training within one unit.
- D5, hand-off: the partition's SDC files load from the hand-off folder, with
  the port budget reference delivered beside them.

`STATUS.lock_lost` is synthesized logic, `ID` reads `0x7B05` from the revision
straps, and the spare groups and straps keep the base ready for a metal-only
change. `make defect-tests` runs a test of each defect, and every test fails
on release 1.5's RTL (`make defect-tests-release15`).

The clean `make signoff RUN=clean-24` of 2e0a38b ran as one uninterrupted run
on twelve threads (203 minutes; `runs/signoff_run.rst`):

- `pcs_port`: SIGNOFF PASS (28 checks passed), the lock check included.
- `pcs_top`: SIGNOFF PASS (29 checks passed), the lock and levels checks
  included.
- 37 of 37 project steps passed, every bad case among them: the top's
  netlist four-state run, the defect tests and their failure on release
  1.5's RTL, flat timing, the clock targets, layout, scan and spares.

The runs before it, clean-22 and clean-23, failed the top's `lvs` and
`routing` on one short. The top's hold ECO loses the fixed wiring of one
`fab_clk` trunk in its second route and lays it again, and the signal net
`u_transport0/u_tx_buffer/net3022` stays on M6 across one of its via pads.
The router counts no violation there. Its checker finds the short only in a
session that reads the routed database afresh. The ECO stage now ends with
such a check at both levels (`flow/scripts/fix_shorts.tcl`), which routes
the nets named in a short again. In clean-24 it found this short at the top
and cleared it in one pass, and found none in the partition. The levels
failure of clean-22 (the partition's GDS written again after its sign-off)
is gone.

A plain `make signoff` (no `RUN`, twelve threads) of 185f61a, whose design,
constraint and flow files are 2e0a38b's, ran as run local-185f61aca8c4 in 163
minutes. It gave SIGNOFF PASS at both levels (28 and 29 checks passed), which
are the levels that `runs/signoff.csv` records, and 37 of 37 project steps.
Its figures and worst paths are clean-24's. A plain `make handoff` in the same
clone then checked the build against that run's digests and gave HANDOFF PASS
(22 files).

`make handoff` on clean-24's build, in a clone of 4b253b4, gives HANDOFF PASS (22 files, each delivered SDC read in a fresh session). `signoff run --release` was not run on release 1.6. CI on a
clean clone of 2e0a38b gave 18 passed, 0 failed in 23 minutes (at low
priority beside the clean run's partition build).

### Targets and results of release 1.6

The figures are from run clean-24. Power, IR drop and every path into a
register file rest on the register files' typical-only views, so they are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| line bits per cycle, each port and direction | 40 | 40.0 at both levels | clean-24 benches |
| receive latency with FEC on, less skew | at most 100 cycles | 98 cycles | clean-24 (`pcs_port` bench) |
| configuration response | 200 pcs_clk + 64 fab_clk cycles (273.9 ns), from the pins | 56.2 ns worst (release 1.5: 183.8 ns) | clean-24 (`pcs_top` bench) |
| power on the workload run, `pcs_port` (estimate) | at most 23.5 mW | 21.71 mW | clean-24 |
| power on the workload run, whole die (estimate) | at most 122.0 mW | 114.43 mW (release 1.5: 114.13 mW) | clean-24 |
| setup, `pcs_port` | met at SS | +95.2 ps SS, +235.3 TT, +289.5 FF | clean-24 |
| hold, `pcs_port` | met at FF | +8.0 ps FF, +14.5 TT, +21.1 SS | clean-24 |
| setup, `pcs_top` | met at SS | +174.9 ps SS, +308.3 TT, +372.7 FF | clean-24 |
| hold, `pcs_top` | met at FF | +6.1 ps FF, +18.0 TT, +29.6 SS | clean-24 |
| shift setup, `pcs_port` / `pcs_top` | met | +5,724.3 / +526.4 ps at SS | clean-24 |
| static IR drop, `pcs_port` | at most 0.5% | 0.266% | clean-24 |
| static IR drop, `pcs_top` | at most 2.5% | 0.971% | clean-24 |
| DRC, LVS, router violations | clean, no class beyond a stock block's | pass, pass, 0 at both levels | clean-24 |
| clock slew at registers, TT | at most 60 ps | 43.6 ps (`pcs_port`), 55.8 ps (`pcs_top`) | clean-24 |
| `pcs_port` outline | 9,500 to 11,500 um2, about 2:1 | die 147.744 x 75.060 um (11,090 um2), core 145.584 x 72.900 um | clean-24 |
| `pcs_port` utilization | 52% (plus or minus 0.5%), padding not counted | 51.96% | clean-24, `make check-layout-port` |
| `pcs_top` outline | at most 85,000 um2 | die 610.848 x 133.920 um (81,805 um2) | clean-24 |
| cells | `pcs_port` about 25,000 (ceiling 50,000); `pcs_top` about 12,000 (24,000) | 35,750 after synthesis, 36,607 placed; `pcs_top` 21,207 own cells after synthesis (19,718 logic), 29,392 placed | clean-24 |
| spare cells | within 25 um of every cell | pass at both levels | clean-24, `make check-spares-port`, `check-spares-top` |
| hold buffers, all / ending on a scan input | at most 2,100 (`pcs_port`), 4,000 (`pcs_top`) | 1,646 / 76; 3,833 / 188 | clean-24, `make clock-targets` |
| SLVT share of cells | at most 35% | 30.96% (`pcs_port`), 25.19% (`pcs_top`) | clean-24, `make check-layout-port`, `-top` |
| clock trunks on M5-M6 / M6-M7 | zero violations | 0.00 um off-layer at both levels (115 and 70 trunk nets) | clean-24 |
| cell padding, M6 reservation | zero violations | 0 and 0 at both levels | clean-24 |
| partition LEF: reserved M6 tracks open, M7 only via pads | no other shape | pass | clean-24, `make check-partition-lef` |
| partition insertion delay and skew, SS | at most 330 ps and 45 ps; gated branches within 20 ps | 317.5 ps (midpoint), 45.0 ps, branches within 9.8 ps | clean-24, `make clock-targets` |
| flat timing, both modes and corners | met, every register clocked; hold at FF at least +4.8 ps | func SS setup +93.2 / FF hold +5.4 ps; shift SS setup +526.4, FF hold +5.4 ps; 0 of 24,016 clock pins unclocked | clean-24, `make flat-timing` |
| scan shift through every chain | all chains | 8 of 8 (`pcs_port`, 4,985 flops), 40 of 40 (`pcs_top`, 23,854 flops) | clean-24 |
| four-state reset, FEC off, ports disabled | no unknown control output | pass on the RTL of both levels and on both levels' synthesized netlists (the top's: 29 outputs, none unknown, in 4 runs); the top mapped with release 1.5's handshake fails, with every `fabN_tx_ready` unknown | clean-24, `make reset-x`, `reset-x-gates`, `reset-x-gates-bad` |
| release 1.5's defects | each test passes, and fails on release 1.5's RTL | 12 of 12 pass; 12 of 12 fail on release 1.5 | clean-24, `make defect-tests`, `defect-tests-release15` |
| coverage, lines and branches | 90% | 99.7% / 98.5% (`pcs_port`), 97.8% / 97.2% (`pcs_top`) | clean-24 |
| mutants caught (general / control draw) | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 at both levels | clean-24 |
| `make signoff` run time | | 203 minutes on twelve threads, one uninterrupted run (a low-priority CI run beside its first 23 minutes) | clean-24 |

### Worst paths

`make signoff` records the digests of every level's databases and
views under the run's name in `runs/digests.csv`, and `make handoff` refuses
a build whose files differ from them. It then writes the five worst
endpoints and the worst path in full, setup at SS and hold at FF in both
modes, of each level and of the flat timing, to `runs/paths/NAME/`
(`summary.txt` lists the worst slack of each).

| Timing, clean-24 | func setup, SS (ps) | hold, FF (ps) | shift setup, SS (ps) |
|---|---|---|---|
| `pcs_port` | +95.2 | +8.0 `g_lane[0].u_rx_lane/arriving_base[0]` (SI) | +5,724.3 `phy_rx_word[2]` |
| `pcs_top` | +174.9 `u_transport0/u_config/response_data[2]` | +6.1 `u_transport3/u_tx_buffer` register file, `wdata_in[37]` | +526.4 `u_transport0/u_rx_buffer/fab_rx_data[6]` |
| flat | +93.2 `u_port3/g_lane[0].u_rx_lane/u_gearbox/u_head_gate/u_icg/ENA` | +5.4 `u_port3/u_tx_stripe/entry_data[1][15]` (SI) | +526.4, as `pcs_top` |

Thin places and known limits:

- Run clean-18 of release 1.5, on a machine about twice as slow, failed the
  top's `rtl` check under a load of about 12 on 15 cores, on a netlist that
  had passed before (`runs/slow_machine.rst`). On this machine the check
  passed on release 1.5's netlist with a third of two cores, with a patience
  of 0.1 and with two runs at once, so its cause was not found. The points
  that the check leaves to its random runs are the header checks' XOR trees
  (37 of 13,350 points in clean-22: bits of `tp_tx_data[7:0]` and `s1_hec_ok` of each port, and one or two HEC bits of each fabric output register). `make signoff` now keeps the machine within `nproc` and
  runs one top sign-off; whether the verdict depends on load can only be seen
  on a slower machine.
- The flow reads the top's SDC at synthesis and writes it back after the scan
  swap, which drops the pins of replaced flops. The transmit buffer's end-mark
  exception has lost its endpoints that way in every release, so from
  synthesis on the flow holds a 0.9 ns bound and no hold check on every path
  from `fab_clk`. Sign-off, flat timing and the hand-off read the committed
  SDC and are not affected. The response crossing's exceptions are set only
  once their registers are scan flops, so the flow's first stages time those
  paths as ordinary ones between the two clocks.
- A soft placement blockage fills each channel between partitions, so global
  placement keeps out of them, but a buffer added later could still be
  legalized into one; `make check-spares-top` would fail on it.
- The locked top bench passes on release 1.5's RTL as well. The five defects
  are caught by the project's own tests (`make defect-tests`), which set
  internal start states and read internal names.
- The interface keeps its response bound of 200 `pcs_clk` plus 64 `fab_clk`
  cycles (273.9 ns). The design's stage count is 12 plus 38 cycles (59.1 ns)
  with the transmit framing idle.
- The bad case of the top's netlist reset run maps today's top with release
  1.5's handshake by a yosys script of the project's own; release 1.5's own
  flow netlist failed the same run in a development run (24 outputs unknown:
  `phyN_tx_data`, `fabN_tx_ready`, `fabN_rx_valid`, `_start`, `_end`,
  `_error`).
- Mutant survivors: in the partition, `link_training.sv` line 133 now fails
  the project's `tests/unit/train_count_tb.sv` (`make survivor-tests-mutants`,
  in CI), but still survives the sign-off benches. `rx_descrambler.sv` line 49
  changes a bit of a block that the decoder always marks errored, so no test
  at the pins was found; this is argued, not proved (`runs/mutants.rst`). Line 86 of
  `link_training.sv` (control draw) is proved equivalent by
  `tests/formal/prove_mutants.py`. At the top, `rx_bond.sv` line 244,
  `rs_chien_forney.sv` line 75 and `rx_ring.sv` line 137 are proved
  equivalent by `tests/formal/prove_top_mutants.py`.
- Power and IR drop rest on the typical-only views of the register files, as
  in every release, so they are estimates.
- Release 1.6's runs were made on twelve threads (`NUM_CORES=12`), so that
  they can be compared. A bare `make signoff` uses eight, and the routed
  result at eight threads has not been run; it may differ from clean-24's.
- CI tests the hand-off's run name and digest check on stand-in files (`make
  handoff-stand-in`), whose later steps fail, as they are not databases. The
  whole hand-off runs only on a real build, outside CI.
- Every `global_connect` warns (ODB-0383) that it skips the dont_touch spare
  and strap cells; their supplies are connected once after they are placed.

### Release 1.5

Release 1.5 is commit 07ad7c5, run clean-17: revision `0x7B05` made in metal
alone on release 1.4's routed partition (`STATUS.lock_lost` from ten spare
gates and a spare flop, `ID` bit 0 by strap), with SIGNOFF PASS on all four
configurations, 55 of 55 project steps, `signoff run --release` PASS on both
ECO levels and HANDOFF PASS (`runs/eco_lock_lost.rst`). Its figures: setup
+78.8 / +155.7 ps at SS, hold +5.5 / +8.7 ps at FF, flat +77.1 / +5.5 ps,
21.72 and 114.13 mW (estimates). Its ECO scripts, patches and make files
are in `eco/`, outside this commit's build and CI, and run at that commit.
Its ECO levels' sign-off configurations (`pcs_port_eco`, `pcs_top_eco` and
`pcs_port_metal_trial`), their limits and their figures in
`runs/signoff.csv` stay at that commit: this commit configures and records
only the levels that its `make signoff` signs off, `pcs_port` and `pcs_top`
(`make check-levels`).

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
| `signoff` | the sign-off configurations of `pcs_port` and `pcs_top`, the locked limits and the open items (`pending`) |
| `eco` | release 1.5's metal-only ECO (revision `0x7B05` on release 1.4's routed partition) and release 1.3's functional ECO, with their patches, scripts and make targets; they run at release 1.5's commit, 07ad7c5, which also holds their sign-off configurations, and are not part of this commit's build or CI |
| `doc` | specification, interface, integration notes, and the design review table |
| `runs` | the table of runs, their records and layout pictures |

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, the check that `runs/signoff.csv` and `signoff/`
hold only the levels that `make signoff` signs off (`make check-levels`,
`check-levels-bad`), the hand-off's record and digest check on a build of
stand-in files (`make handoff-stand-in`: a plain `make handoff` takes the run
that recorded the build, and refuses it with one byte changed), the unit
benches, the tests of release 1.5's defects, the four-state reset simulation (and its failing case), the mutant
equivalence proofs (`make prove-mutants`), `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the flow of `pcs_port`
through global placement with its constraint and floorplan checks (spare
groups and revision straps included), and `signoff run --early` at both
levels. Independent groups run side by side. It ends with a line
`CI: N passed, N failed` and keeps its logs in `build/ci/`.

`make signoff` builds `pcs_port` and `pcs_top` from the committed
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

Its steps and logs are in `build/signoff_logs/`. It signs off every level
that `runs/signoff.csv` records, and its step `record_rows` fails on a
recorded level without a report of the run. It then records the digests of
the run's databases and views under the run's name NAME in
`runs/digests.csv`, writes NAME to `build/orfs/signoff_run` (`make
record-digests`) and writes the worst paths to `runs/paths/NAME/`. The name
is given as `RUN=NAME`; without it the run is named after the checkout's
commit, `local-` and the commit's first 12 hex digits (`local` outside a Git
checkout). `make handoff` collects the views of both levels for chip
integration into `build/handoff` (`doc/integration.rst`) and reads each
delivered SDC file in a fresh session from outside the repository. It checks
the build against the digests of the run that made it, as
`build/orfs/signoff_run` names it, so a plain `make handoff` after a plain
`make signoff` in the same checkout needs no run name; `PORT_RUN=NAME` and
`TOP_RUN=NAME` check the build against other runs of `runs/digests.csv`
instead. It refuses a build that names no run, and a build whose files differ
from the digests of its run (`make handoff-bad` shows the refusals). `make
power-breakdown` tables the power of a run by group and unit
(`runs/power_recovery.rst`). `make integration-tables` writes the
run-dependent tables of the integration note and the specification from the
build, and `make worst-paths` writes its worst paths, each under the run that
made the build (`RUN=NAME` names another). `make views`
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
