run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,record
port-grid-bringup,pcs_port,floorplan (pdngen failed),,,,,,,,,port_power_grid.rst
port-place-1,pcs_port,detailed placement,135.4,0,-3.8,1.98,,4616.8,32680,50.4,
ci-flow-1,pcs_port,global placement (247 s),,,,1.97,,,,,ci_flow.rst
port-place-2,pcs_port,detailed placement,137.0,0,-4.4,1.97,,4609.5,32616,50.35,port_first_placement.rst
port-cts-1,pcs_port,clock tree (no repair),,,,,,,,,top_first_placement.rst
top-synth-1,pcs_top,synthesis (read_slang failed),,,,,,,,,top_first_placement.rst
top-floorplan-1,pcs_top,macro placement (MPL-0065),,,,,,,,,top_first_placement.rst
top-place-1,pcs_top,detailed placement on placed abstract,-420.4,-1571.2,17.3,14.12,,3103.5,21939,,top_first_placement.rst
top-place-2,pcs_top,detailed placement on tree abstract,-450.7,-1549.7,18.6,12.21,,3103.9,21949,,top_first_placement.rst
port-synth-p,pcs_port,synthesis (RS_P = 3 kept; 4 not built),,,,,,4444,34727,,port_symbol_parallelism.rst
top-place-3,pcs_top,detailed placement; end marks bounded as a crossing,131.8,0,2.9,,,3266.5,27486,,top_first_placement.rst
port-route-1,pcs_port,detailed route (DRT-0255 at lane 0 register file),,,,0,,,,,port_first_route.rst
port-route-2,pcs_port,detailed route (register file pins on track; 0 violations),96.4,0,2.3,0,0,5061.7,36962,54.75,port_first_full_run.rst
port-route-3,pcs_port,GDS after slew ECO; SIGNOFF PASS,96.6,0,1.8,0,0,5062.4,36964,54.75,port_first_full_run.rst
top-route-1,pcs_top,GDS; whole sign-off FAIL (hold; slew; IR VSS; DRC),93.2,0,-66.9,0,0,3514.7,26657,62.37,top_first_full_run.rst
top-eco-1,pcs_top,GDS after hold ECO; whole sign-off OPEN (clock slew; IR VSS; DRC; reset crossing tool row),93.7,0,4.3,0,0,3739.2,29729,62.66,top_first_full_run.rst
top-grid-1,pcs_top,grid rebuilt on the routed top-eco-1 database; ir only (VDD 1.70%; VSS 1.31%); grid DRC M4 and up,,,,,,,,,top_power_grid.rst
port-route-4,pcs_port,GDS at the outline; hold by mode; whole sign-off FAIL (hold -0.007 ps FF on scan_in[5]; record),89.9,0,0.0,0,0,4952.0,35539,51.54,port_closure.rst
clean-1,pcs_port,make signoff from a clean clone; SIGNOFF PASS,82.9,0,5.2,0,0,4953.6,35560,51.56,signoff_run.rst
clean-1,pcs_top,make signoff from a clean clone; SIGNOFF FAIL (hold -7.8 ps FF; clock slew 125.5 ps),91.9,0,-7.8,0,0,3623.6,28268,62.84,signoff_run.rst
top-eco-2,pcs_top,ECO in rounds on the routed top; signoff --only timing and routing: slack and clocks pass (clock slew 32.5 ps); routing FAIL (patches dropped; 47 router violations),121.1,0,5.9,,47,,,,top_closure.rst
port-resign-1,pcs_port,whole signoff run again on clean-1s partition database (GDS merged again); SIGNOFF PASS (29 checks),82.9,0,5.2,0,0,4953.6,35560,51.56,signoff_run.rst
top-eco-3,pcs_top,ECO rerun with patches kept; 47 router violations left after three route_drc passes; stopped without a database,,,,,47,,,,top_closure.rst
top-eco-4,pcs_top,ECO of 521b117 on the routed top (5 threads); hold +5.6 ps after round 1; 47 router violations left after a full reroute and one route_drc pass; one pass of the cell-moving route_drc (ec068f8) on its database: 0,,,5.6,,47,,,,top_closure.rst
clean-2,pcs_top,make signoff from a clean clone (ec068f8); top ECO left 113 router violations (DRT-1231 then full detailed reroute and one route_drc pass); stopped before the top sign-off,,,4.6,,113,,,,top_closure.rst
grt-trial-1,pcs_top,clean-2 ECO database: every wire out; pin_access; full global_route; detailed_route: 0 router violations,,,,0,0,,,,top_closure.rst
clean-2,pcs_port,make signoff from a clean clone (ec068f8 then resumed at d4facde); SIGNOFF PASS (27 checks),82.9,0,5.2,0,0,4953.5,35559,51.56,signoff_run.rst
clean-2,pcs_top,make signoff resumed at d4facde after the ECO's full route; SIGNOFF FAIL on clock slew 74.0 ps on 1 pin; hold +2.4 ps FF; 0 router violations; trunk rule 539.0 um,108.3,0,2.4,0,0,3617.9,27595,62.83,signoff_run.rst
release-port-1,pcs_port,signoff run --release on clean-2's partition database; SIGNOFF PASS (28 checks),82.9,0,5.2,0,0,4953.5,35559,51.56,signoff_run.rst
release-top-1,pcs_top,signoff run --release on clean-2's top database; SIGNOFF FAIL (28 checks passed; clocks: slew 74.0 ps on 1 pin),108.3,0,2.4,0,0,3617.9,27595,62.83,signoff_run.rst
cugr-trial-top,pcs_top,"clean-2's placed top: tree step (registers off branch nets), route step with CUGR guides and the ECO (commit 0b4999b); trunk wire off M6-M7 534.2 -> 180.3 um; 0 router violations; ECO hold +0.9 ps",,,0.9,0,0,,,,top_closure.rst
cugr-trial-port,pcs_port,clean-2's partition: route step with CUGR guides; overflow 45; 0 router violations; trunk wire off M5-M6 199.4 -> 217.5 um; not kept,,,,45,0,,,,top_closure.rst
clean-3,pcs_port,make signoff from a clean clone of 0b4999b (105 min 52 s uninterrupted); SIGNOFF PASS (27 checks); trunk rule 199.4 um,82.9,0,5.2,0,0,4953.5,35559,51.56,signoff_run.rst
release-port-2,pcs_port,signoff run --release on clean-3's partition (0b4999b); SIGNOFF PASS (28 checks),82.9,0,5.2,0,0,4953.5,35559,51.56,signoff_run.rst
clean-3,pcs_top,make signoff from a clean clone of 0b4999b; SIGNOFF FAIL only on the stale pending row for clock slew (slew 31.6 ps; 0 of 3692 pins over); hold +0.9 ps FF; 0 router violations; trunk rule 180.3 um,96.1,0,0.9,0,0,3586.8,27263,62.79,signoff_run.rst
release-top-2,pcs_top,signoff run --release on clean-3's top database with the stale slew row removed (5005396); SIGNOFF PASS (29 checks),96.1,0,0.9,0,0,3586.8,27263,62.79,signoff_run.rst
clean-4,pcs_port,make signoff from a clean clone of 5005396 (111 min 49 s uninterrupted); SIGNOFF PASS (27 checks); trunk rule 199.4 um; release 1.0,82.9,0,5.2,0,0,4953.5,35559,51.56,signoff_run.rst
clean-4,pcs_top,make signoff from a clean clone of 5005396; SIGNOFF PASS (28 checks); hold +0.9 ps FF; trunk rule 180.3 um; release 1.0,96.1,0,0.9,0,0,3586.8,27263,62.79,signoff_run.rst
release-port-3,pcs_port,signoff run --release on clean-4's partition database (5005396); SIGNOFF PASS (28 checks),82.9,0,5.2,0,0,4953.5,35559,51.56,signoff_run.rst
release-top-3,pcs_top,signoff run --release on clean-4's top database (5005396); SIGNOFF PASS (29 checks),96.1,0,0.9,0,0,3586.8,27263,62.79,signoff_run.rst
trunk-range-port,pcs_port,trial: trunk nets routed alone with the routing range at M5-M6 on clean-4's 5_1_grt.odb (scripts/trunk_range_trial.tcl); stopped on DRT-0255 in 67 workers; no database,,,,,,,,,trunk_routing_range.rst
trunk-range-top,pcs_top,trial: trunk nets routed alone with the routing range at M6-M7 on clean-4's 5_1_grt.odb (scripts/trunk_range_trial.tcl); stopped on DRT-0255 in 46 workers; no database,,,,,,,,,trunk_routing_range.rst
trunk-dev-port,pcs_port,development run from clean-4's placement with commit 42cf5a6 (clock tree to ECO); trunk rule 0.00 um; signoff run --only routing: 9 Min_Area markers on M5 at stack top pads (fixed in abe84e8),82.9,0,1.3,,9,4958.0,35624,51.60,trunk_stacks.rst
trunk-dev-top,pcs_top,development run from clean-4's placement with commit 42cf5a6 (clock tree to ECO); trunk rule 0.00 um; signoff run --only routing antenna drc lvs slack clocks electrical: 6 passed,105.3,0,1.5,,0,3600.2,27447,62.81,trunk_stacks.rst
clean-6,pcs_port,make signoff from a clean clone of abe84e8 (103 min 21 s uninterrupted); SIGNOFF PASS (27 checks); every project check passes; trunk rule 0.00 um; release 1.1,68.3,0,2.0,0,0,4958.0,35624,51.60,signoff_run.rst
clean-6,pcs_top,make signoff from a clean clone of abe84e8; SIGNOFF PASS (28 checks); hold +1.9 ps FF; trunk rule 0.00 um; release 1.1,121.1,0,1.9,0,0,3593.1,27265,62.80,signoff_run.rst
release-port-6,pcs_port,signoff run --release on clean-6's partition database (1afae7c); SIGNOFF PASS (28 checks); release 1.1,68.3,0,2.0,0,0,4958.0,35624,51.60,signoff_run.rst
release-top-6,pcs_top,signoff run --release on clean-6's top database (1afae7c); SIGNOFF PASS (29 checks); release 1.1,121.1,0,1.9,0,0,3593.1,27265,62.80,signoff_run.rst
cts-a,pcs_port,clock tree from clean-6's placement; BUFx4 to BUFx12 tree with BUFx4 sinks; 1579 tree cells; stage power 23.49 mW (clean-6's tree 23.80),12.8,0,5.0,,,,,,power_recovery.rst
cts-b,pcs_port,clock tree from clean-6's placement; as cts-a with BUFx8 sinks; 1148 tree cells; stage power 23.27 mW,26.2,0,5.0,,,,,,power_recovery.rst
cts-c,pcs_port,clock tree from clean-6's placement; as cts-a with cluster size 20 and diameter 50; 320 tree cells; stage power 19.85 mW; worst clock slew 62.7 ps TT,28.9,0,5.0,,,,,,power_recovery.rst
cts-e,pcs_port,clock tree from clean-6's placement; BUFx24 tree resized to 45 ps at SS; stage power 20.85 mW,27.3,0,5.0,,,,,,power_recovery.rst
cts-f,pcs_port,clock tree from clean-6's placement; as cts-c then resized to 55 ps at SS; stage power 19.62 mW; worst clock slew 43.3 ps TT,45.7,0,5.0,,,,,,power_recovery.rst
cts-top-a,pcs_top,clock tree from clean-6's placement; BUFx4 to BUFx16 tree with BUFx4 sinks; own cells 9.32 mW at the stage (clean-6's tree 11.74),,,10.0,,,,,,power_recovery.rst
cts-top-e,pcs_top,clock tree from clean-6's placement; BUFx24 tree resized to 45 ps at SS; own cells 9.41 mW at the stage,,,10.0,,,,,,power_recovery.rst
cts-top-f,pcs_top,clock tree from clean-6's placement; as cts-top-a then resized to 55 ps at SS; own cells 9.21 mW at the stage,,,10.0,,,,,,power_recovery.rst
full1,pcs_port,gated RTL from synthesis to the clock tree; tree as cts-e; stage power 18.77 mW,16.1,0,5.1,,,,,,power_recovery.rst
full2,pcs_port,gated RTL from synthesis to the routed ECO and views; tree as cts-f; stage power 17.91 mW after the tree; ECO rounds reached 3.5 ps (target 5),,,,,,,,,power_recovery.rst
cts-g,pcs_port,clock tree from clean-6's placement; as cts-f with the trunk buffers kept BUFx24 (57); stage power 20.15 mW; routed: trunk pass needed its second try,20.5,0,5.0,,,,,,power_recovery.rst
clean-7,pcs_port,make signoff from a clean clone of 7a78293; stopped at the partition's ECO after full2's sign-off found the trunk markers; no result,,,,,,,,,power_recovery.rst
clean-8,pcs_port,make signoff from a clean clone of 984beb5; stopped at the partition's ECO; its routed partition had 3 Lef58EolKeepOut markers on M2 between two stacks of one net; no result,,,,,,,,,power_recovery.rst
clean-9,pcs_port,make signoff from a clean clone of cf17464 (resumed at the top's clock tree with 6e38165); SIGNOFF PASS (27 checks); power 21.83 mW; trunk rule 0.00 um; release 1.2,50.6,0,8.0,0,0,4978.8,36766,51.80,signoff_run.rst
clean-9,pcs_top,make signoff: first part (cf17464) failed routing on 9 Lef58EolKeepOut markers at the delay chain; resumed from the clock tree with 6e38165; SIGNOFF PASS (28 checks); power 113.58 mW; release 1.2,110.4,0,6.2,0,0,3545.9,27534,62.74,signoff_run.rst
release-port-9,pcs_port,signoff run --release on clean-9's partition database (4c57908); SIGNOFF PASS (28 checks); release 1.2,50.6,0,8.0,0,0,4978.8,36766,51.80,signoff_run.rst
release-top-9,pcs_top,signoff run --release on clean-9's top database (f0658f3); SIGNOFF PASS (29 checks); release 1.2 candidate,110.4,0,6.2,0,0,3545.9,27534,62.74,signoff_run.rst
dev10,pcs_top,clean-9's partition and top placement; top from the clock tree to the ECO with SCAN_IN_HOLD_ALLOWANCE=25 (2d54bb3); ECO rounds -0.4 then +6.8 ps; flat timing PASS (hold +4.8 ps FF; +12.1 ps SS; setup +104.1 ps SS); no sign-off,,,6.8,,,,,,hold_margin.rst
clean-10,pcs_port,make signoff from a clean clone of ba7c053; one uninterrupted run (101 min 47 s on ten threads); SIGNOFF PASS (27 checks); power 21.83 mW; databases and views equal to clean-9's; release 1.2,50.6,0,8.0,0,0,4978.8,36766,51.80,signoff_run.rst
clean-10,pcs_top,make signoff from a clean clone of ba7c053; one uninterrupted run; SIGNOFF PASS (28 checks); power 113.58 mW; flat timing PASS in both modes and corners (hold +4.8 ps FF); release 1.2,110.1,0,6.8,0,0,3546.5,27542,62.74,signoff_run.rst
release-port-10,pcs_port,signoff run --release on clean-10's partition database (61a9105); SIGNOFF PASS (28 checks); release 1.2,50.6,0,8.0,0,0,4978.8,36766,51.80,signoff_run.rst
release-top-10,pcs_top,signoff run --release on clean-10's top database (61a9105); SIGNOFF PASS (29 checks); release 1.2,110.1,0,6.8,0,0,3546.5,27542,62.74,signoff_run.rst
dev-eco-1,pcs_port_eco,ECO of revision 0x7B04 on clean-10's partition with the synthesis buffers left out of the cones (103 cells); signoff run: 41 pins over the slew limit on two new nets of up to 16 loads,45.7,0,8.0,0,0,,,,eco_counters_hold.rst
dev-eco-2,pcs_port_eco,ECO of revision 0x7B04 on clean-10's partition with the synthesis buffers kept (134 cells); signoff run: every physical and logic check passes (frozen; equiv; timing; LVS; IR) before the bench patches,45.7,0,8.0,0,0,4985.2,36836,51.86,eco_counters_hold.rst
clean-12,pcs_port,make signoff from a clean clone of b0d918a; one uninterrupted run (140 min 51 s on ten threads); release 1.2 rebuilt with clean-10's digests; SIGNOFF PASS (27 checks); power 21.83 mW,50.6,0,8.0,0,0,4978.8,36766,51.80,signoff_run.rst
clean-12,pcs_top,make signoff from a clean clone of b0d918a; release 1.2 rebuilt with clean-10's digests; SIGNOFF PASS (28 checks); power 113.58 mW; flat timing PASS (hold +4.8 ps FF),110.1,0,6.8,0,0,3546.5,27542,62.74,signoff_run.rst
clean-12,pcs_port_eco,make signoff from a clean clone of b0d918a; ECO of revision 0x7B04 on the rebuilt release 1.2 partition (134 cells added; 64 removed; 327 nets rerouted); SIGNOFF PASS (28 checks); power 21.87 mW; release 1.3,45.7,0,8.0,0,0,4985.2,36836,51.86,eco_counters_hold.rst
clean-12,pcs_top_eco,make signoff from a clean clone of b0d918a; release 1.2's top with the ECO partition (nothing added; moved or rerouted); SIGNOFF PASS (29 checks); power 113.75 mW; flat timing PASS (hold +4.7 ps FF); release 1.3,110.1,0,6.8,0,0,3546.5,27542,62.74,eco_counters_hold.rst
release-port-eco-12,pcs_port_eco,signoff run --release on clean-12's ECO partition (b8d377e); SIGNOFF PASS (30 checks); release 1.3,45.7,0,8.0,0,0,4985.2,36836,51.86,signoff_run.rst
release-top-eco-12,pcs_top_eco,signoff run --release on clean-12's ECO top (b8d377e); SIGNOFF PASS (31 checks); release 1.3,110.1,0,6.8,0,0,3546.5,27542,62.74,signoff_run.rst
cts-base,pcs_port,clock tree on release 1.2's placed netlist with release 1.2's flow and the new port reference (placement parasitics; insertion 422.0 ps; skew 76.8 ps; branches within 60.2 ps),-0.4,,5.0,,,,,,clock_balance.rst
cts-e1,pcs_port,clock tree with the clock gates in LVT (ICGx4 lane; ICGx3 register) in the middle of their sinks (insertion 357.0 ps; skew 69.8 ps; branches within 59.9 ps),11.7,,5.1,,,,,,clock_balance.rst
cts-e2,pcs_port,as cts-e1 with -balance_levels (figures identical to cts-e1),11.7,,5.1,,,,,,clock_balance.rst
cts-e3,pcs_port,as cts-e1 with macro clustering of 12 within 150 um (the tree builder stopped on signal 6 in sink clustering),,,,,,,,,clock_balance.rst
cts-bal,pcs_port,cts-e1 with the tree builder's delay buffers replaced by a BUFx24 chain for each gated branch tuned by Vt (insertion 331.9 ps; skew 32.5 ps; branches within 15.8 ps),,,13.7,,,,,,clock_balance.rst
e4,pcs_port,release 1.2's placed netlist to the hold ECO with this release's clock tree (insertion 315.3 ps; skew 33.1 ps; branches within 14.7 ps; 1645 hold buffers; signoff timing setup +110.9 / hold +8.4 ps),110.9,0,8.4,,,4912.7,,51.17,clock_balance.rst
dev14,pcs_port,development make signoff of the working tree before the spares' top fixes: partition to views and every partition step passed (insertion 315.9 ps; skew 36.9 ps; spares 1.72% within 21.2 um; metal trial passed); the partition's sign-off step found a folder of an aborted start and was run by hand (timing checks passed),,,,,0,5005.3,,51.89,clock_balance.rst
dev14,pcs_top,top of dev14: the tree ran branches across the partitions to the strip's spare flops and the trunk pass was stopped at 41.8 GB; with the strip's flops hung on leaf buffers (70 trunk nets) it routed with 0 violations; a chain's old end through the strip left a buffer 45.6 um from every spare group,,,,,0,,,,spares_straps.rst
clean-13,pcs_port,make signoff from a clean clone of 41d0bdf (release 1.4); SIGNOFF PASS (34 checks); power 21.72 mW; insertion 315.9 ps; skew 36.5 ps; 1695 hold buffers; spares 1.72%,78.8,0,5.4,0,0,5006.5,36545,51.90,signoff_run.rst
clean-13,pcs_top,make signoff from a clean clone of 41d0bdf (release 1.4); signoff routing FAIL (3 Lef58EolKeepOut markers on M5 of clknet_4_7__leaf_pcs_clk); slack and equivalence passed; 3314 hold buffers; spares 7.63%; flat timing FAIL on 32 unannotated unloaded strap nets (passes with 2f016b8: hold +5.4 ps FF),155.7,0,8.7,0,3,3781.9,28628,63.02,signoff_run.rst
clean-14,pcs_port,make signoff from a clean clone of cec5eda (release 1.4); SIGNOFF PASS (34 checks); the same databases and figures as clean-13,78.8,0,5.4,0,0,5006.5,36545,51.90,signoff_run.rst
clean-14,pcs_top,make signoff from a clean clone of cec5eda (release 1.4); every check passed but routing failed on the stale pending row of the M5 markers (no marker left); 35 of 36 steps passed; power 114.13 mW; IR 1.01%,155.7,0,8.7,0,0,3781.9,28628,63.02,signoff_run.rst
clean-15,pcs_port,make signoff from a clean clone of 032e293 (release 1.4); SIGNOFF PASS (27 passed); final netlist and views equal to clean-14's and GDS equal apart from time stamps,78.8,0,5.4,0,0,5006.5,36545,51.90,signoff_run.rst
clean-15,pcs_top,make signoff from a clean clone of 032e293 (release 1.4); SIGNOFF PASS (28 passed); 36 of 36 steps passed; power 114.13 mW; IR 1.01%; final netlist equal to clean-14's and GDS equal apart from time stamps,155.7,0,8.7,0,0,3781.9,28628,63.02,signoff_run.rst
eco-dev-1,pcs_port_eco,make eco of b9eadbc on clean-15's build (development of release 1.5); 11 spare cells wired; 22 nets routed again; 0 cells added moved or resized; setup +78.8 ps; hold +5.5 ps; views within 0.05 ps,78.8,0,5.5,0,0,5006.5,36545,51.90,eco_lock_lost.rst
clean-17,pcs_port,make signoff from a clean clone of 07ad7c5 (release 1.4 as rebuilt for release 1.5); SIGNOFF PASS (28 passed); final netlist and views with clean-15's digests,78.8,0,5.4,0,0,5006.5,36545,51.90,signoff_run.rst
clean-17,pcs_top,make signoff from a clean clone of 07ad7c5 (release 1.4 as rebuilt for release 1.5); SIGNOFF PASS (29 passed); power 114.13 mW; IR 1.01%,155.7,0,8.7,0,0,3781.9,28628,63.02,signoff_run.rst
clean-17,pcs_port_eco,make signoff from a clean clone of 07ad7c5 (release 1.5; revision 0x7B05 as a metal-only ECO); SIGNOFF PASS (29 passed); 0 cells added removed resized or moved; 22 nets rerouted; power 21.72 mW,78.8,0,5.5,0,0,5006.5,36545,51.90,eco_lock_lost.rst
clean-17,pcs_top_eco,make signoff from a clean clone of 07ad7c5 (release 1.5); SIGNOFF PASS (30 passed); release 1.4's top with the ECO partition; 55 of 55 steps passed; power 114.13 mW,155.7,0,8.7,0,0,3781.9,28628,63.02,signoff_run.rst
clean-18,pcs_port,make signoff from a clean clone of d8a268b (release 1.5) on a machine about twice as slow (about 350 minutes); sign-off passed; reset_x_gates FAIL on the script's 150 s limit; clean-17's figures and digests,78.8,0,5.4,0,0,5006.5,36545,51.90,slow_machine.rst
clean-18,pcs_top,make signoff from a clean clone of d8a268b (release 1.5) on a machine about twice as slow; rtl FAIL under a load of about 12 (48 registers and 21 macro inputs differ and 36 points undecided) on clean-17's netlist; 51 of 55 steps passed,155.7,0,8.7,0,0,3781.9,28628,63.02,slow_machine.rst
clean-18,pcs_port_eco,make signoff from a clean clone of d8a268b (release 1.5) on a machine about twice as slow; sign-off passed; reset_x_gates_eco FAIL on the script's 150 s limit,78.8,0,5.5,0,0,5006.5,36545,51.90,slow_machine.rst
clean-18,pcs_top_eco,make signoff from a clean clone of d8a268b (release 1.5) on a machine about twice as slow; rtl FAIL under load as at pcs_top,155.7,0,8.7,0,0,3781.9,28628,63.02,slow_machine.rst
clean-19,pcs_top,stopped: make signoff from a clean clone of c44c07f (release 1.6); stopped at the top's floorplan (STA-0560: the response exceptions written back with empty pin lists after the scan swap); the partition built in 29 minutes,,,,,,,,,signoff_run.rst
clean-20,pcs_port,stopped: make signoff from a clean clone of 8739a4c (release 1.6); stopped by hand in the partition's build after a development run of its netlist failed the top's spare groups (FLW-0972),,,,,,,,,signoff_run.rst
clean-21,pcs_port,stopped: make signoff from a clean clone of b8b0c34 (release 1.6); stopped by hand after a few minutes when the hard channel blockage failed the detailed placement check in a development run (DPL-0004),,,,,,,,,signoff_run.rst
clean-22,pcs_port,make signoff from a clean clone of 547e3cc (release 1.6); SIGNOFF PASS (28 passed); power 21.71 mW; IR 0.266%; 36 of 37 steps passed,95.2,0,8.0,0,0,5012.4,36607,51.96,signoff_run.rst
clean-22,pcs_top,make signoff from a clean clone of 547e3cc (release 1.6); SIGNOFF FAIL (26 passed; lvs and routing on one M6 short of a signal net against a fab_clk trunk via pad; levels because make reset-x-gates wrote the partition's GDS again after its sign-off); IR 0.912%,174.9,0,6.1,0,1,3830.4,29392,63.08,signoff_run.rst
clean-23,pcs_top,stopped: make signoff from a clean clone of dc122c8 (release 1.6); stopped by hand during the top's sign-off after its final database read afresh showed clean-22's short again (the in-session check had found none); pcs_port SIGNOFF PASS (28 passed) before the stop,,,,,,,,,signoff_run.rst
clean-24,pcs_port,make signoff from a clean clone of 2e0a38b (release 1.6); SIGNOFF PASS (28 passed); power 21.71 mW; IR 0.266%; 37 of 37 steps passed,95.2,0,8.0,0,0,5012.4,36607,51.96,signoff_run.rst
clean-24,pcs_top,make signoff from a clean clone of 2e0a38b (release 1.6); SIGNOFF PASS (29 passed); power 114.43 mW; IR 0.971%; 37 of 37 steps passed,174.9,0,6.1,0,0,3830.4,29392,63.08,signoff_run.rst
local-0e337c48776e,pcs_port,make signoff from a clean clone of 0e337c4 (release 1.6) without RUN; SIGNOFF PASS (28 passed); power 21.71 mW; IR 0.266%; 37 of 37 steps passed,95.2,0,8.0,0,0,5012.4,36607,51.96,signoff_run.rst
local-0e337c48776e,pcs_top,make signoff from a clean clone of 0e337c4 (release 1.6) without RUN; SIGNOFF PASS (29 passed); power 114.43 mW; IR 0.971%; 37 of 37 steps passed,174.9,0,6.1,0,0,3830.4,29392,63.08,signoff_run.rst
local-185f61aca8c4,pcs_port,make signoff from a clean clone of 185f61a (release 1.6) without RUN; SIGNOFF PASS (28 passed); power 21.71 mW; IR 0.266%; 37 of 37 steps passed; every level of runs/signoff.csv signed off; plain make handoff: HANDOFF PASS,95.2,0,8.0,0,0,5012.4,36607,51.96,signoff_run.rst
local-185f61aca8c4,pcs_top,make signoff from a clean clone of 185f61a (release 1.6) without RUN; SIGNOFF PASS (29 passed); power 114.43 mW; IR 0.971%; 37 of 37 steps passed; every level of runs/signoff.csv signed off; plain make handoff: HANDOFF PASS,174.9,0,6.1,0,0,3830.4,29392,63.08,signoff_run.rst
