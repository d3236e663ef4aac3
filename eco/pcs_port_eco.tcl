# Functional ECO of revision 0x7B04 on release 1.2's routed partition
# It ran through the make targets of release 1.3 (commit b0d918a), which set its environment
source $::env(FLOW_DIR)/scripts/eco_libs.tcl
source $::env(FLOW_DIR)/scripts/route_drc.tcl
source $::env(FLOW_DIR)/scripts/trunk_lay.tcl
read_db $::env(BASE_RESULTS)/6_final.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef -corner slow $::env(BASE_RESULTS)/6_final.spef
read_spef -corner fast $::env(BASE_RESULTS)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
source $::env(PATCH_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(ECO_RESULTS)
file mkdir $results

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Buffers that repair or hold fixing put in front of a pin are passed back to
# the net they buffer, short of a port.
proc root_net {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} {
      return $net
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]]} {
      return $net
    }
    set net $input
  }
  return $net
}

# Cone sources in the routed database
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
set net_of [dict create]
dict for {name source} $eco_sources {
  lassign $source kind what
  switch $kind {
    register {
      set inst [$block findInst $what]
      if {$inst eq "NULL"} {
        utl::error FLW 940 "cone source register $what is not in the database"
      }
      dict set net_of $name [[$inst findITerm QN] getNet]
    }
    net {
      set found NULL
      foreach load $what {
        lassign $load inst_name pin
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
          set found [root_net [[$inst findITerm $pin] getNet]]
          break
        }
      }
      if {$found eq "NULL"} {
        utl::error FLW 941 "no load of cone source $name is left in the database"
      }
      dict set net_of $name $found
    }
    added {
    }
  }
}

# Pins of every net before the change, so that the nets whose pins change
# lose their wires and are routed again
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
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
remove_fillers
global_route -start_incremental

# Changed registers lose their old next-state nets
set old_d_nets {}
foreach register $eco_registers {
  lassign $register name kind added pins
  if {$added} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 942 "changed register $name is not in the database"
  }
  set d [$inst findITerm D]
  lappend old_d_nets [$d getNet]
  $d disconnect
}

# Added registers become scan flops
set reference [$block findInst $::env(ECO_REFERENCE_FLOP)]
set added_flops {}
foreach register $eco_registers {
  lassign $register name kind added pins
  if {!$added} {
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $kind -> drive vt]} {
    utl::error FLW 943 "added register $name is a $kind, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$inst findITerm CLK] connect [[$reference findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$reference findITerm SE] getNet]
  set qn [odb::dbNet_create $block "${eco_net_prefix}_[regsub -all {[^A-Za-z0-9_]} $name _]_qn"]
  [$inst findITerm QN] connect $qn
  dict set net_of [dict get $pins QN] $qn
  lappend added_flops $inst
}

# Nets inside the cones
proc cone_net {name} {
  global net_of block eco_net_prefix
  if {![dict exists $net_of $name]} {
    dict set net_of $name [odb::dbNet_create $block "${eco_net_prefix}_[regsub -all {[^A-Za-z0-9_]} $name _]"]
  }
  return [dict get $net_of $name]
}

set new_insts $added_flops
foreach cell $eco_cells {
  lassign $cell name kind pins
  set master [$db findMaster $kind]
  if {$master eq "NULL"} {
    utl::error FLW 944 "no master $kind"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [cone_net $net]
  }
  lappend new_insts $inst
}
foreach register $eco_registers {
  lassign $register name kind added pins
  [[$block findInst $name] findITerm D] connect [cone_net [dict get $pins D]]
}

# Dead gates of the old cones
set removed {}
set queue $old_d_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$net isSpecial] || [load_count $net] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || ![dict exists $start_insts [$inst getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    lappend queue {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Scan: the added flop goes into a chain just ahead of the nearest flop of the
# unit whose scan input comes from another flop, so that no chain's first or
# last flop, and no port's timing, changes.
proc chain_successor {reference} {
  global block
  lassign [$reference getLocation] x0 y0
  set best NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || $inst eq $reference || ![string match u_port_regs/* [$inst getName]] || [$si getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [root_net [$si getNet]]]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 946 "no flop of the unit takes its scan input from another flop"
  }
  return $best
}
foreach inst $added_flops {
  set successor [chain_successor $reference]
  puts "Scan: [$inst getName] goes ahead of [$successor getName]"
  set si [$successor findITerm SI]
  set chain_net [$si getNet]
  $si disconnect
  [$inst findITerm SI] connect $chain_net
  $si connect [[$inst findITerm QN] getNet]
}

# New cells go near the pins they join, then into free sites with every start
# cell held in place.
set dbu [$block getDbUnitsPerMicron]
foreach inst $new_insts {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $start_insts [$other_inst getName]] && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {$inst in $added_flops || ![llength $xs]} {
    lassign [$reference getLocation] x y
  } else {
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "ECO patch: [llength $new_insts] cells added ([llength $added_flops] flops), [llength $removed] removed"

proc place_new {} {
  global block start_insts
  source $::env(FLOW_DIR)/scripts/padding.tcl
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
place_new
global_connect

# Hold, both corners, with the routed parasitics on the start's nets
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0}]
repair_timing -hold -hold_margin $hold_margin -verbose
global_connect
place_new

# Nets whose pins changed or moved
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set moved [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $start_places [$inst getName]] && [dict get $start_places [$inst getName]] ne [$inst getLocation]} {
      set moved 1
    }
  }
  if {$moved} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: [llength $changed] nets with changed pins lose their wires"
global_route -end_incremental

# Detailed route of the changed nets. A pin that is left without an access
# point stops the router (DRT-1231); the wires of that pin's net are then taken
# out and the route runs again.
set route_report $results/eco_drc.rpt
set route_args [list -output_drc $route_report -droute_end_iter 64 -verbose 1]
set rerouted {}
for {set attempt 0} {$attempt < 8} {incr attempt} {
  set log $results/eco_route_$attempt.log
  file delete -force $route_report
  if {![catch {tee -file $log "detailed_route $route_args"} message]} {
    break
  }
  set text [exec cat $log]
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    utl::error FLW 945 "detailed route stopped: $message"
  }
  set pin [string map {\\ ""} $pin]
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  puts "DRT-1231 at $pin: the wires of [$net getName] are taken out"
  lappend rerouted [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Trunk nets that lost their fixed wiring are laid again from the trunk pass.
set lost {}
foreach net [$block getNets] {
  if {[$net getWireType] eq "FIXED" && [$net getWire] eq "NULL"} {
    lappend lost [$net getName]
  }
}
if {[llength $lost]} {
  puts "Trunk nets without wiring after the route, laid again: $lost"
  trunk_lay $::env(BASE_RESULTS)/trunk_pass/trunks.txt $lost
  detailed_route {*}$route_args
}
set violations [llength [drc_markers $route_report]]
puts "ECO route: $violations violations, [llength $rerouted] nets taken out on DRT-1231"

filler_placement [concat {*}[lmap vt {L R SL} {list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

set output [open $results/eco_cells.txt w]
foreach line $removed {
  puts $output "removed $line"
}
foreach inst $new_insts {
  puts $output "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $changed {
  puts $output "changed $name"
}
foreach name $rerouted {
  puts $output "taken out $name"
}
close $output
write_db $results/6_1_fill.odb
