# Shorts against fixed wiring on the ECO's database
# The router checks its wires against each other and against the cells, but
# not always against the trunks' fixed wiring. In clean-22 and clean-23 the
# top's ECO lost the wiring of trunk clknet_3_0_1_fab_clk in its second
# route, laid it again from the trunk pass and routed again, and a signal wire
# on M6 was left across one of the trunk's via pads with no violation counted.
# The router's checker finds that short only in a session that reads the
# database afresh, so this script runs once per pass in a session of its own:
# it checks the whole block, and where there are shorts it routes the signal
# nets they name again and writes the database back. Other marker types of the
# checker are left alone, because sign-off's routing check passes them (101 at
# clean-22's top, at trunk via stacks and router patches). A short in the last
# pass, or one between fixed nets alone, stops the stage.
source $::env(FLOW_DIR)/scripts/route_drc.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set check $::env(RESULTS_DIR)/7_eco_shorts_$::env(PASS).rpt

file delete -force $check
drt::check_drc -output_file $check
if {![file exists $check]} {
  utl::error FLW 935 "the router's checker wrote no report ($check)"
}
set shorts {}
foreach marker [drc_markers $check] {
  if {[lindex $marker 0] eq "Short"} {
    lappend shorts $marker
  }
}
if {![llength $shorts]} {
  puts "SHORTS 0 in pass $::env(PASS)"
  exit 0
}

set nets {}
foreach marker $shorts {
  lassign $marker type layer x0 y0 x1 y1 names
  puts "Short on $layer at ($x0 $y0) - ($x1 $y1): $names"
  foreach name $names {
    set net [drc_find_net $block $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [$net getWireType] ne "FIXED"} {
      dict set nets [$net getName] $net
    }
  }
}
if {$::env(PASS) >= $::env(LAST_PASS) || ![dict size $nets]} {
  utl::error FLW 934 "[llength $shorts] shorts against fixed wiring in pass $::env(PASS) (see $check)"
}

# Route the named nets again
puts "SHORTS [llength $shorts] in pass $::env(PASS); routing again [dict keys $nets]"
global_route -start_incremental
dict for {name net} $nets {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
set report $::env(RESULTS_DIR)/7_eco_shorts_drc.rpt
set route_args [list -output_drc $report -droute_end_iter 64 -verbose 1]
file delete -force $report
detailed_route {*}$route_args
route_drc $route_args $report
write_db $::env(ODB)
