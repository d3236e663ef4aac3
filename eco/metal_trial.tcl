# Metal-only trial on a copy of the routed partition: every revision strap
# moves to the other cell of its pair, and only those nets are routed again
source $::env(FLOW_DIR)/scripts/strap_place.tcl
source $::env(FLOW_DIR)/scripts/route_drc.tcl
source $::env(FLOW_DIR)/scripts/trunk_lay.tcl
read_db $::env(BASE_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(TRIAL_OUT)
file mkdir $results

# Every cell as it stands, fill and taps included
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set start_places [cell_places $block]

# Strap pairs of the bits, each bit's net on the loaded cell
set bits $::env(STRAP_BITS)
set moves {}
foreach pair [revision_straps $block] {
  lassign $pair key high low loaded
  if {![regexp {gen_bit\\?\[(\d+)\\?\]} $key -> bit] || $bit ni $bits} {
    continue
  }
  if {$loaded eq "high"} {
    set from $high
    set to $low
  } else {
    set from $low
    set to $high
  }
  set from_pin [strap_output $from]
  set to_pin [strap_output $to]
  set net [$from_pin getNet]

  # The other cell's output is open, or on a net of its own with no other
  # pin, which then changes places with the bit's net.
  set open_net [$to_pin getNet]
  if {$open_net ne "NULL" && [llength [$open_net getITerms]] + [llength [$open_net getBTerms]] > 1} {
    utl::error FLW 961 "[$to getName]/[[$to_pin getMTerm] getName] is not open: net [$open_net getName] has other pins"
  }
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 962 "Strap net [$net getName] has no routing in $::env(BASE_ODB)"
  }
  set from_box [$from getBBox]
  set to_box [$to getBBox]
  set distance [expr {(abs(([$from_box xMin] + [$from_box xMax]) - ([$to_box xMin] + [$to_box xMax])) +
                       abs(([$from_box yMin] + [$from_box yMax]) - ([$to_box yMin] + [$to_box yMax]))) / 2.0 / $dbu}]
  puts [format "Strap bit %d: net %s moves from %s (%s) to %s (%s), %.3f um apart" $bit [$net getName] \
    [$from getName] [[$from getMaster] getName] [$to getName] [[$to getMaster] getName] $distance]
  lappend moves [list $bit $from $to $from_pin $to_pin $net $open_net]
}
if {[llength $moves] != [llength $bits]} {
  utl::error FLW 960 "[llength $moves] revision strap pairs of bits {$bits} in $::env(BASE_ODB), [llength $bits] expected"
}

# The moves. The straps and their nets are dont_touch from synthesis on, and
# odb refuses to connect a dont_touch pin, so the flags are lifted around each.
set_routing_layers -signal M2-M6 -clock M5-M6
global_route -start_incremental
foreach move $moves {
  lassign $move bit from to from_pin to_pin net open_net
  set held [list $from [$from isDoNotTouch] $to [$to isDoNotTouch] $net [$net isDoNotTouch]]
  if {$open_net ne "NULL"} {
    lappend held $open_net [$open_net isDoNotTouch]
  }
  foreach {object flag} $held {
    $object setDoNotTouch 0
  }
  $from_pin disconnect
  if {$open_net ne "NULL"} {
    $to_pin disconnect
    $from_pin connect $open_net
  }
  $to_pin connect $net
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

# Detailed route. A pin left without an access point stops the router
# (DRT-1231), as in the functional ECO; that pin's net loses its wires too and
# the route runs again.
set route_report $results/trial_drc.rpt
set route_args [list -output_drc $route_report -droute_end_iter 64 -verbose 1]
set strap_nets {}
foreach move $moves {
  lappend strap_nets [[lindex $move 5] getName]
}
set rerouted $strap_nets
set routed 0
for {set attempt 0} {$attempt < 8} {incr attempt} {
  set log $results/trial_route_$attempt.log
  file delete -force $route_report
  if {![catch {tee -file $log "detailed_route $route_args"} message]} {
    set routed 1
    break
  }
  set text [exec cat $log]
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    utl::error FLW 963 "Detailed route stopped: $message"
  }
  set pin [string map {\\ ""} $pin]
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
  }
  set other [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  puts "DRT-1231 at $pin: the wires of [$other getName] are taken out"
  lappend rerouted [$other getName]
  if {[$other getWire] ne "NULL"} {
    odb::dbWire_destroy [$other getWire]
  }
}
if {!$routed} {
  utl::error FLW 964 "Detailed route still stops on DRT-1231 after $attempt attempts"
}

# Trunk nets that lost their fixed wiring are laid again from the trunk pass
set lost {}
foreach other [$block getNets] {
  if {[$other getWireType] eq "FIXED" && [$other getWire] eq "NULL"} {
    lappend lost [$other getName]
  }
}
if {[llength $lost]} {
  puts "Trunk nets without wiring after the route, laid again: $lost"
  trunk_lay [file dirname $::env(BASE_ODB)]/trunk_pass/trunks.txt $lost
  file delete -force $route_report
  detailed_route {*}$route_args
}

# Results: no router violation, each bit's net routed on its new cell, and
# every cell where it was
set violations [llength [drc_markers $route_report]]
puts "Trial route: $violations violations, [llength $rerouted] nets routed again: $rerouted"
if {![file exists $route_report]} {
  utl::error FLW 965 "The router wrote no report $route_report"
}
if {$violations} {
  utl::error FLW 966 "Trial route left $violations violations ($route_report)"
}
foreach move $moves {
  lassign $move bit from to from_pin to_pin net open_net
  if {[$from_pin getNet] ne $open_net || [$to_pin getNet] ne $net || [$net getWire] eq "NULL"} {
    utl::error FLW 967 "Strap net [$net getName] is not routed on [$to getName] alone"
  }
}
set end_places [cell_places $block]
set changed 0
foreach name [lsort -unique [concat [dict keys $start_places] [dict keys $end_places]]] {
  foreach places [list $start_places $end_places] label {was is} {
    set $label [expr {[dict exists $places $name] ? [dict get $places $name] : "none"}]
  }
  if {$was ne $is} {
    puts "Cell changed: $name was $was, is $is"
    incr changed
  }
}
if {$changed} {
  utl::error FLW 968 "$changed cells were added, removed or moved by the trial"
}

# Nets taken out, for the wiring comparison with the base
set listing [open $results/rerouted_nets.txt w]
foreach name $strap_nets {
  puts $listing "strap $name"
}
foreach name [lrange $rerouted [llength $strap_nets] end] {
  puts $listing "taken_out $name"
}
close $listing

# Netlist without the cells that have no signal pin (fill, decap, taps), as
# the flow writes 6_final.v
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_db $results/pcs_port_trial.odb
write_verilog -remove_cells $physical $results/pcs_port_trial.v
puts "Trial written: $results/pcs_port_trial.odb, $results/pcs_port_trial.v"
