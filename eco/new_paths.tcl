# Setup and hold of the ECO's new paths at one corner, with the ECO's own
# parasitics: every endpoint that a patch net drives
source $::env(FLOW_DIR)/scripts/read_corner_libs.tcl
read_db $::env(ODB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set endpoints {}
foreach net [[ord::get_db_block] getNets] {
  if {![string match eco_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential]} {
      lappend endpoints "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {![llength $endpoints]} {
  utl::error FLW 920 "No register input on a net named eco_* in $::env(ODB)"
}
foreach endpoint [lsort $endpoints] {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      utl::error FLW 921 "No $delay path to $endpoint"
    }
    puts [format "NEW PATH %s %s %s slack %.1f ps from %s" $::env(LIB_CORNER) [dict get {max setup min hold} $delay] \
      $endpoint [expr {1e12 * [$path slack]}] [get_full_name [[[$path path] start_path] pin]]]
  }
}
