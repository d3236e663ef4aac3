# Mean clock arrival at the registers behind each clock gate, and the spread
# of those means, on a routed database at one corner (LIB_CORNER, SPEF).
# Prints one BRANCH line per gate and one BRANCH_SPREAD line per clock.
source $::env(FLOW_DIR)/scripts/read_corner_libs.tcl
foreach lib [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : {}}] {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The gate (or clock port) that a register's clock comes through
proc gate_of {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "(port)"
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver_inst getName]
    }
    set net "NULL"
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return "(port)"
}

set all [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict size $all]} {
  puts "FAIL branch_arrival: no register clock pin has an arrival"
  exit 1
}
dict for {clock pins} $all {
  set sums [dict create]
  set counts [dict create]
  dict for {pin corners} $pins {
    set name [sta::get_full_name $pin]
    if {![string match */CLK $name]} {
      continue
    }
    set gate [gate_of $pin]
    dict for {corner time} $corners {
      dict set sums $gate [expr {[dict exists $sums $gate] ? [dict get $sums $gate] + $time : $time}]
    }
    dict incr counts $gate
  }
  set means {}
  dict for {gate count} $counts {
    set mean [expr {[dict get $sums $gate] / $count * 1e12}]
    lappend means $mean
    puts [format "BRANCH %s %s %d %.1f" $clock $gate $count $mean]
  }
  puts [format "BRANCH_SPREAD %s %s %d branches %.1f ps" $clock $::env(LIB_CORNER) [llength $means] \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
}
