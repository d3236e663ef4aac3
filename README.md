# gemsbok-pcs

gemsbok-pcs is the legacy Thunderbolt 3 PCS of a four-port USB4 host router,
implemented on ASAP7 at 1.03125 GHz. Each port runs two bonded lanes of
20.625 Gb/s with RS(198,194) FEC, 64b/66b coding, lane bonding, link training
and registers. That port, `pcs_port`, is hardened once and placed four times in
`pcs_top`, which adds the transport packet framing, eight packet buffers
between `pcs_clk` and the 800 MHz `fab_clk`, and the decoder of configuration
packets.

![pcs_port after routing](runs/pcs_port_route.png)

The picture shows the routed partition of run clean-1 (its database is
rebuilt unchanged in clean-2), its cells coloured by unit, with each lane's
register file at its outer edge. The top of run clean-2, with the four
partitions along the south edge and each port's packet buffers and framing
above it, is in `runs/pcs_top_route.png`.

## Status

The design is **not signed off**, and release 1.0 is not cut.

`pcs_port` is closed: the clean `make signoff` run clean-2 (commits ec068f8
and d4facde, `runs/signoff_run.rst`) gives **SIGNOFF PASS** (27 checks) at its
locked outline, as clean-1 did, and `signoff run --release` on that database
gives SIGNOFF PASS (28 checks). `pcs_top` is not signed off: in clean-2 it
ends **SIGNOFF FAIL** on one item, clock slew 74.0 ps at TT (limit 60) on one
of 3692 register clock pins; every other check passes, among them hold
(+2.4 ps at FF, clean-1 -7.8 ps) and routing (0 router violations). Flat
timing passes in both modes at both corners. The project's own checks fail
the clock trunk rule at both levels. Every open item stands in
`signoff/pending` with its figure and cause.

The RTL is frozen at commit 0dd84f2 (`runs/rtl_freeze.rst`); this pass
changed no RTL.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| line bits per cycle, each port and direction | 40 | 40.0 at both levels | clean-1, 3be8c2f |
| receive latency with FEC on, less skew | at most 100 cycles | 98 cycles | clean-1 (`pcs_port`) |
| configuration response | 200 pcs_clk + 64 fab_clk cycles (273.9 ns) | 183.8 ns worst | top bench `response_bound`, 83974c9 |
| pcs_clk setup, `pcs_port` | met at SS | +82.9 ps SS, +233.0 TT, +288.6 FF | clean-1 |
| hold, `pcs_port` | met at FF | +5.2 ps FF, +12.5 TT, +15.6 SS | clean-1 |
| setup, `pcs_top` | met at SS | +108.3 ps SS, +323.8 TT, +382.1 FF | clean-2, d4facde |
| hold, `pcs_top` | met at FF | +2.4 ps FF, +15.3 TT, +28.8 SS (clean-1: -7.8 ps FF) | clean-2, d4facde |
| static IR drop, `pcs_port` | at most 0.5% | VDD 0.340%, VSS 0.352% | clean-1 |
| static IR drop, `pcs_top` | at most 2.5% | VDD 1.26%, VSS 1.33% (first pass: VSS 5.97%) | clean-2 |
| power, one `pcs_port` / whole die (estimates: typical-only SRAM views) | | 26.8 mW / 135.6 mW | clean-2 |
| DRC, LVS, router violations, `pcs_port` | clean | pass, pass, 0 | clean-1 |
| DRC, LVS, router violations, `pcs_top` | no class beyond a stock block's | pass (first pass: M6.W.2 and V8.AUX.1), LVS pass, 0 | clean-2 |
| clock slew at registers, TT | at most 60 ps | 22.9 ps (`pcs_port`), **74.0 ps on 1 of 3692 pins** (`pcs_top`; clean-1: 125.5 ps on 148) | clean-2 |
| `pcs_port` outline | 10,500 to 11,500 um2, about 2:1 | die 147.312 x 75.060 um (11,057 um2), core 145.152 x 72.900 um | clean-1 |
| `pcs_port` utilization | 52%, padding not counted | 51.56% routed | clean-1, `make check-layout-port` |
| `pcs_top` outline | at most 85,000 um2 | die 609.120 x 133.920 um (81,573 um2), channels 5.184 um | clean-1 |
| cells | `pcs_port` about 25,000 (ceiling 50,000); `pcs_top` about 12,000 (24,000) | 34,848 after synthesis, 35,560 placed; `pcs_top` 21,494 own cells after synthesis, 27,595 placed (clean-2; clean-1 28,268) | clean-1 |
| hold buffers, `pcs_port` | | 1,018 before the ECO (2,743 in the first pass) | port-route-4 (`runs/port_closure.rst`) |
| SLVT share of cells | at most 35% | 30.35% (`pcs_port`), 28.92% (`pcs_top`) | clean-2, `make check-layout` |
| clock trunks on M5-M6 / M6-M7 | zero violations | **199 um off-layer (`pcs_port`), 539 um (`pcs_top`; clean-1 222 um, first pass 968 um)** | clean-2, `make check-layout` |
| cell padding, M6 reservation | zero violations | 0 and 0 (`pcs_port`), 0 and 0 (`pcs_top`) | clean-2, `make check-layout` |
| partition LEF: reserved M6 tracks open, M7 only via pads | no other shape | pass | clean-1, `make check-partition-lef` |
| insertion delay of the partition (views) | | 296.1 ps SS, 222.1 TT, 181.1 FF | clean-1 |
| flat timing, both modes and corners | met, every register clocked | met: func setup +81.3 ps SS / +312.3 FF, hold +14.0 SS / +2.4 FF; shift setup +562.7 / +723.7, hold as func; 0 of 23,260 clock pins unclocked | clean-2, `make flat-timing` |
| scan shift through every chain | all chains | 8 of 8 (`pcs_port`), 40 of 40 (`pcs_top`) | clean-1 |
| four-state reset, FEC off, ports disabled | no unknown control output | pass at both levels and on the partition netlist | clean-1 |
| coverage, lines and branches | 90% | 99.7% / 99.3% (`pcs_port`), 97.9% / 97.7% (`pcs_top`) | clean-1 |
| mutants caught (general / control draw) | | 29 of 30 / 19 of 20 (`pcs_port`), 27 of 30 / 19 of 20 (`pcs_top`); the rest proved equivalent or listed (`runs/mutants.rst`) | clean-1 |
| `make signoff` run time, ten threads | | 2 h 37 min of runs (64 min after a restart at the top's ECO, `runs/signoff_run.rst`); clean-1 2 h 24 min | clean-2 |

Figures that rest on the register files' typical-only views or on the
partition's timing views are estimates.

What is open:

- `pcs_top` clock slew: 74.0 ps at TT on one register clock pin in clean-2,
  a register that the tree builder left on a level-4 branch net about 42 um
  from its BUFx24; the ECO's full reroute laid that net again
  (in `signoff/pending`).
- The clock trunk rule at both levels (199 um off M5-M6 at the partition,
  539 um off M6-M7 at the top in clean-2; the top read 222 um in clean-1
  before the ECO's full reroute laid the trunks again), mostly lower-layer
  runs that the router lays on trunk nets; three attempts at the partition
  are recorded in `runs/port_closure.rst` (in `signoff/pending`).
- Release 1.0 is not cut: `signoff run --release` passes on the partition and
  fails on the top's clock item (28 checks passed, runs release-port-1 and
  release-top-1).
- The clean run was resumed once at the top's ECO, not run uninterrupted.

The records of this pass are `runs/port_closure.rst`, `runs/top_power_grid.rst`,
`runs/top_closure.rst` and `runs/signoff_run.rst`.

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
`build/ci/`. On a clean clone of commit 07f991c with an empty HOME it gave 15
passed, 0 failed, in 16.6 minutes on this machine.

`make signoff` rebuilds both levels from the committed files to GDS, ECOs
included, runs `signoff run --record` on each level (the partition's beside
the top's build) and the project's own checks, each with the bad input it
must fail on: the layout rules and figures (`check-layout`,
`check-layout-bad`), the partition LEF (`check-partition-lef`,
`check-partition-lef-bad`), the scan shift simulation (`port-scan`,
`port-scan-bad`, `top-scan`), the four-state reset simulation (`reset-x`,
`reset-x-bad`, `reset-x-gates`), flat timing (`flat-timing`,
`flat-timing-bad`) and the top's GDS (`check-gds-bad`). Its steps and logs
are in `build/signoff_logs/`. `make handoff` then collects the views for chip
integration into `build/handoff` (`doc/integration.rst`).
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
