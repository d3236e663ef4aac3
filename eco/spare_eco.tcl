# Metal-only ECO on a routed partition: the patch's gates are wired from spare
# cells and revision straps are moved, with no cell added, removed, resized or
# moved. Only the nets whose pins change are routed again.
source $::env(FLOW_DIR)/scripts/strap_place.tcl
source $::env(FLOW_DIR)/scripts/route_drc.tcl
read_db $::env(BASE_ODB)
source $::env(GATES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(ECO_RESULTS)
file mkdir $results

# Names in the database escape their brackets
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 900 "No instance $name in $::env(BASE_ODB)"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Start state
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Free spares by type: a gate whose inputs are all on its group's tie net and
# whose output drives nothing, and a flop whose D is on the tie net
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z]+)(\d+)$} [$inst getName] -> group type index]} {
    continue
  }
  set tie [find_net spare_${group}_low]
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$type eq "flop"} {
      if {$pin eq "D" && [$iterm getNet] ne $tie} {
        set free 0
      }
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      set free 0
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares $type $inst
  }
}
foreach type [lsort [dict keys $spares]] {
  puts "Free spares: [llength [dict get $spares $type]] $type"
}

proc take_spare {type place} {
  global spares
  if {![dict exists $spares $type] || ![llength [dict get $spares $type]]} {
    utl::error FLW 901 "No free spare $type left"
  }
  set best {}
  set best_distance 0
  foreach inst [dict get $spares $type] {
    set d [distance [center $inst] $place]
    if {$best eq {} || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  dict set spares $type [lsearch -all -inline -not -exact [dict get $spares $type] $best]
  return $best
}

# The flop: the free spare flop nearest the register it serves whose output
# feeds another flop's scan input, so that no chain's end and no port moves
proc feeds_scan_input {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [lsearch -all -inline -not -exact [$net getITerms] [driver_of $net]]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      return 0
    }
    set load [lindex $loads 0]
    set master [[$load getInst] getMaster]
    if {[$master isSequential]} {
      return [expr {[[$load getMTerm] getName] eq "SI"}]
    }
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$load getInst] findITerm Y] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}
set near [center [find_inst [dict get $eco_flop near]]]
set candidates {}
foreach inst [dict get $spares flop] {
  if {[feeds_scan_input $inst]} {
    lappend candidates $inst
  }
}
dict set spares flop $candidates
set flop [take_spare flop $near]
set qn_net [[$flop findITerm QN] getNet]
puts [format "Flop %s: %s, %.3f um from %s" [dict get $eco_flop name] [$flop getName] \
  [expr {[distance [center $flop] $near] / double($dbu)}] [dict get $eco_flop near]]

# Patch nets: @QN is the flop's output; eco_* nets are made; others are
# release 1.4's and must exist
set patch_nets [dict create @QN $qn_net]
proc patch_net {name} {
  global patch_nets block
  if {![dict exists $patch_nets $name]} {
    if {[string match eco_* $name]} {
      dict set patch_nets $name [odb::dbNet_create $block $name]
    } else {
      set net [find_net $name]
      if {$net eq "NULL"} {
        utl::error FLW 902 "No net $name in $::env(BASE_ODB)"
      }
      dict set patch_nets $name $net
    }
  }
  return [dict get $patch_nets $name]
}

# Places of the patch's pins that are known: drivers of existing nets, the
# cut pins and the cells mapped so far
set known [dict create]
foreach cut $eco_cuts {
  lassign $cut inst_name pin net
  dict lappend known $net [center [find_inst $inst_name]]
}
dict lappend known [dict get $eco_flop d] [center $flop]
dict lappend known @QN [center $flop]
proc places_of {net} {
  global known
  if {[dict exists $known $net]} {
    return [dict get $known $net]
  }
  if {[string match eco_* $net] || $net eq "@QN"} {
    return {}
  }
  set driver [driver_of [patch_net $net]]
  if {$driver eq "NULL"} {
    return {}
  }
  return [list [center [$driver getInst]]]
}

# Nearest first, in the gate list's order: each gate takes the free spare of
# its type nearest the mean of its pins' known places. A gate with no known
# place yet waits for the others.
set mapped [dict create]
set todo $eco_gates
set waited 0
while {[llength $todo]} {
  set gate [lindex $todo 0]
  set todo [lrange $todo 1 end]
  lassign $gate name type output pins
  set places [places_of $output]
  foreach {pin net} $pins {
    lappend places {*}[places_of $net]
  }
  if {![llength $places]} {
    if {[incr waited] > [llength $eco_gates]} {
      utl::error FLW 903 "No place known for gates [lmap gate [linsert $todo 0 $gate] {lindex $gate 0}]"
    }
    lappend todo $gate
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  set inst [take_spare $type [list $x $y]]
  dict set mapped $name $inst
  set place [center $inst]
  dict lappend known $output $place
  foreach {pin net} $pins {
    dict lappend known $net $place
  }
  puts [format "Gate %-16s %-4s -> %-20s %s at (%.3f, %.3f), %.3f um from its pins' mean" $name $type [$inst getName] \
    [[$inst getMaster] getName] [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}] \
    [expr {[distance $place [list $x $y]] / double($dbu)}]]
}

# The change. Spare cells, their tie nets and the straps are dont_touch, and
# odb refuses to reconnect a dont_touch pin, so the flags are lifted around it.
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
if {[info exists ::env(ECO_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental
set held {}
proc lift {object} {
  global held
  lappend held $object [$object isDoNotTouch]
  $object setDoNotTouch 0
}
proc reconnect {iterm net} {
  lift [$iterm getInst]
  if {[$iterm getNet] ne "NULL"} {
    lift [$iterm getNet]
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    lift $net
    $iterm connect $net
  }
}

reconnect [$flop findITerm D] [patch_net [dict get $eco_flop d]]
foreach gate $eco_gates {
  lassign $gate name type output pins
  set inst [dict get $mapped $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      reconnect $iterm [patch_net $output]
    }
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 904 "[$inst getName] has no pin $pin"
    }
    reconnect $iterm [patch_net $net]
  }
}
foreach cut $eco_cuts {
  lassign $cut inst_name pin net
  reconnect [[find_inst $inst_name] findITerm $pin] [patch_net $net]
}

# Revision straps: each bit's net moves to the other cell of its pair, and the
# open cell's own net the other way
foreach bit $eco_strap_bits {
  set pair {}
  foreach candidate [revision_straps $block] {
    if {[regexp {gen_bit\\?\[(\d+)\\?\]} [lindex $candidate 0] -> index] && $index == $bit} {
      set pair $candidate
    }
  }
  if {$pair eq {}} {
    utl::error FLW 905 "No revision strap pair of bit $bit"
  }
  lassign $pair key high low loaded
  if {$loaded eq "high"} {
    lassign [list $high $low] from to
  } else {
    lassign [list $low $high] from to
  }
  set from_pin [strap_output $from]
  set to_pin [strap_output $to]
  set bit_net [$from_pin getNet]
  set open_net [$to_pin getNet]
  reconnect $from_pin $open_net
  reconnect $to_pin $bit_net
  puts "Strap bit $bit: net [$bit_net getName] moves from [$from getName] to [$to getName]"
}
foreach {object flag} $held {
  $object setDoNotTouch $flag
}

# Nets whose pins changed lose their wires
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: [llength $changed] nets with changed pins lose their wires"
global_route -end_incremental

# Layers of the new routes' guides
set guide_layers [dict create]
foreach name $changed {
  foreach guide [[$block findNet $name] getGuides] {
    dict set guide_layers [[$guide getLayer] getName] 1
  }
}
puts "ECO guides on layers [lsort [dict keys $guide_layers]]"
foreach name $changed {
  set layers {}
  foreach guide [[$block findNet $name] getGuides] {
    lappend layers [[$guide getLayer] getName]
  }
  puts "Guides of $name: [lsort -unique $layers]"
}
if {[info exists ::env(ECO_STOP_AFTER_GLOBAL_ROUTE)]} {
  exit
}

# Detailed route. A pin left without an access point stops the router
# (DRT-1231); that pin's net then loses its wires too and the route runs again.
set route_report $results/eco_drc.rpt
set route_args [list -output_drc $route_report -droute_end_iter 64 -verbose 1]
if {[info exists ::env(ECO_ROUTE_LAYERS)]} {
  set_routing_layers -signal $::env(ECO_ROUTE_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
}
set taken_out {}
set routed 0
for {set attempt 0} {$attempt < 8} {incr attempt} {
  set log $results/eco_route_$attempt.log
  file delete -force $route_report
  if {![catch {tee -file $log "detailed_route $route_args"} message]} {
    set routed 1
    break
  }
  set text [exec cat $log]
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    utl::error FLW 906 "Detailed route stopped: $message"
  }
  set pin [string map {\\ ""} $pin]
  set slash [string last / $pin]
  set other [[find_inst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
  set other [$other getNet]
  puts "DRT-1231 at $pin: the wires of [$other getName] are taken out"
  lappend taken_out [$other getName]
  if {[$other getWire] ne "NULL"} {
    odb::dbWire_destroy [$other getWire]
  }
}
if {!$routed} {
  utl::error FLW 907 "Detailed route still stops on DRT-1231 after $attempt attempts"
}
if {![file exists $route_report]} {
  utl::error FLW 908 "The router wrote no report $route_report"
}
set violations [llength [drc_markers $route_report]]
puts "ECO route: $violations violations, [llength $changed] nets with changed pins, [llength $taken_out] taken out on DRT-1231"
if {$violations} {
  utl::error FLW 909 "The ECO route left $violations violations ($route_report)"
}

# Every cell where it was, with its master and orientation
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_places $name] || [dict get $start_places $name] ne $now} {
    puts "Cell changed: $name"
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $start_places]} {
  utl::error FLW 910 "$moved cells were added, moved or resized, [llength [$block getInsts]] cells against [dict size $start_places]"
}

# Record of the mapping and the nets routed again
set output [open $results/eco_cells.txt w]
puts $output "flop [dict get $eco_flop name] [$flop getName] [[$flop getMaster] getName]"
foreach gate $eco_gates {
  set inst [dict get $mapped [lindex $gate 0]]
  puts $output "gate [lindex $gate 0] [lindex $gate 1] [$inst getName] [[$inst getMaster] getName]"
}
foreach name $changed {
  puts $output "changed $name"
}
foreach name $taken_out {
  puts $output "taken_out $name"
}
close $output
write_db $results/6_1_fill.odb
