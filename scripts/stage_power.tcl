# Workload power of a database before routing, for judging clock and gating
# changes after the clock tree. Parasitics are placement estimates, so the
# figure is for comparisons between runs at the same stage, never a result.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    set files [glob -nocomplain $platform/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      puts stderr "stage_power: expected one $family $vt typical view, found [llength $files]"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source $platform/../../setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
estimate_parasitics -placement

if {![file exists $::env(ACTIVITY)]} {
  puts stderr "stage_power: no activity file $::env(ACTIVITY)"
  exit 1
}
namespace eval ::so {}
source $::env(ACTIVITY)

# Groups
proc group_of {inst} {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match SDF* $cell] || [string match DFF* $cell]} { return flops }
  if {[string match ICG* $cell]} { return clock_gates }
  if {[regexp {clkbuf|clkload|clknet|clkinv|partition_delay|partition_trunk} $name]} { return clock_tree }
  if {[regexp {(^|/)hold[0-9]} $name]} { return hold_buffers }
  if {[string match fakeregfile* $cell] || [string match pcs_port* $cell]} { return macros }
  return logic
}
set scene [sta::cmd_scene]
array set sum {}
array set count {}
array set clock_cells {}
foreach inst [sta::network_leaf_instances] {
  set group [group_of $inst]
  set power [sta::instance_power $inst $scene]
  foreach index {0 1 2 3} key {internal switching leakage total} {
    set sum($group,$key) [expr {[info exists sum($group,$key)] ? $sum($group,$key) + [lindex $power $index] : [lindex $power $index]}]
  }
  incr count($group)
  if {$group eq "clock_tree"} {
    incr clock_cells([get_property $inst ref_name])
  }
}
set total 0
puts [format "%-14s %7s %10s %10s %10s %10s" group cells internal switching leakage total]
foreach group {flops clock_gates clock_tree hold_buffers logic macros} {
  if {![info exists count($group)]} {
    puts [format "%-14s %7d" $group 0]
    continue
  }
  puts [format "%-14s %7d %10.3f %10.3f %10.3f %10.3f" $group $count($group) \
    [expr {$sum($group,internal) * 1e3}] [expr {$sum($group,switching) * 1e3}] \
    [expr {$sum($group,leakage) * 1e3}] [expr {$sum($group,total) * 1e3}]]
  set total [expr {$total + $sum($group,total)}]
}
puts [format "STAGE_POWER_MW %.3f" [expr {$total * 1e3}]]
foreach cell [lsort [array names clock_cells]] {
  puts "Clock tree cell $cell $clock_cells($cell)"
}
