# Port budget reference against the registers' mean clock arrivals, on a
# routed partition, in a session with the corners CORNERS loaded (one corner
# as in sign-off and the views, or "slow fast" as in the flow). With
# ONE_SINK set, one more register is clocked from a leaf net first, as a
# one-sink change to the tree. Prints one REFERENCE line for each corner and
# kind of delay, and fails on a reference that misses the mean by more than
# TOLERANCE_PS at the corner where its checks bind.
set corners $::env(CORNERS)
define_corners {*}$corners
rename read_liberty read_liberty_all
foreach corner $corners {
  set ::env(LIB_CORNER) $corner
  proc read_liberty {path} "read_liberty_all -corner $corner \$path"
  source $::env(FLOW_DIR)/scripts/read_corner_libs.tcl
}
rename read_liberty ""
rename read_liberty_all read_liberty

read_db $::env(ODB)
set block [ord::get_db_block]

if {[info exists ::env(ONE_SINK)]} {
  # One register more on the leaf net of the register nearest the die's centre
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set best "NULL"
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set sink [odb::dbInst_create $block [$best getMaster] port_reference_sink]
  [$sink findITerm CLK] connect [[$best findITerm CLK] getNet]
  lassign [$best getLocation] x y
  $sink setLocation $x $y
  $sink setPlacementStatus PLACED
  puts "One sink more: port_reference_sink on [[[$best findITerm CLK] getNet] getName], beside [$best getName]"
}

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

lassign [::clock_arrival::measure pcs_clk] name pins means
set sums {}
set count 0
dict for {pin _} $pins {
  set times [::port_reference::arrivals $pin pcs_clk]
  if {[dict size $times] != [llength $corners]} {
    continue
  }
  incr count
  dict for {corner sides} $times {
    foreach side {max min} {
      dict set sums $corner $side [expr {[dict get $sides $side] + \
        ([dict exists $sums $corner $side] ? [dict get $sums $corner $side] : 0.0)}]
    }
  }
}
set reference [lindex $::port_reference::words [expr {[lsearch $::port_reference::words -reference_pin] + 1}]]
if {$reference eq ""} {
  puts "FAIL port_reference: the SDC named no reference register"
  exit 1
}
set times [::port_reference::arrivals $reference pcs_clk]
set slowest [lindex [lsort -real -decreasing -stride 2 -index 1 [concat {*}[dict map {corner sides} $sums {dict get $sides max}]]] 0]
set fastest [lindex [lsort -real -increasing -stride 2 -index 1 [concat {*}[dict map {corner sides} $sums {dict get $sides min}]]] 0]
# Arrival at an input port, {corner seconds}, latest or earliest
proc port_arrivals {port side} {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ pcs_clk \^} [$path tag] -> corner]} {
      continue
    }
    set time [$path arrival]
    if {![dict exists $found $corner] || ($side eq "max" ? $time > [dict get $found $corner] : $time < [dict get $found $corner])} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# Inputs are read from the timer's arrivals at a PHY input (budgets 430 and
# 0 ps), outputs from the distances that the SDC added to their delays.
set input_max [port_arrivals {phy_rx_data[0]} max]
set input_min [port_arrivals {phy_rx_data[0]} min]
set tolerance $::env(TOLERANCE_PS)
set failed 0
foreach corner $corners {
  set late_mean [sta::time_sta_ui [expr {[dict get $sums $corner max] / $count}]]
  set early_mean [sta::time_sta_ui [expr {[dict get $sums $corner min] / $count}]]
  set late [sta::time_sta_ui [dict get $times $corner max]]
  set early [sta::time_sta_ui [dict get $times $corner min]]
  if {![dict exists $input_max $corner] || ![dict exists $input_min $corner]} {
    puts "FAIL port_reference: no arrival at phy_rx_data\[0\] at $corner"
    exit 1
  }
  set references [list [expr {[sta::time_sta_ui [dict get $input_max $corner]] - 430}] \
    [sta::time_sta_ui [dict get $input_min $corner]] \
    [expr {$early - $::port_reference::offset(output,max)}] [expr {$late - $::port_reference::offset(output,min)}]]
  foreach kind {input,max input,min output,max output,min} at $references \
    mean [list $late_mean $early_mean $early_mean $late_mean] binds [list $slowest $fastest $slowest $fastest] {
    set error [expr {$at - $mean}]
    set judged [expr {$corner eq $binds}]
    set verdict [expr {!$judged ? "info" : (abs($error) <= $tolerance ? "pass" : "FAIL")}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts [format "REFERENCE %s corner %s %s: reference %.3f ps, mean %.3f ps, off by %+.3f ps (%s)" \
      [join $corners +] $corner $kind $at $mean $error $verdict]
  }
}
puts [format "REFERENCE %s: %d registers, reference %s" [join $corners +] $count [sta::get_full_name $reference]]
exit [expr {$failed ? 1 : 0}]
