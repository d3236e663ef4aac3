# Flat timing of one level, one mode and one corner in OpenSTA (run by flat_timing.sh)
set out $::env(FLAT_OUT)
set level $::env(FLAT_LEVEL)
set design [dict get {port pcs_port top pcs_top} $level]
set dropped [expr {[info exists ::env(FLAT_DROP_SPEF)] ? $::env(FLAT_DROP_SPEF) : ""}]
set result [open $out/result.txt w]

proc record {args} {
  puts $::result [join $args " "]
  flush $::result
}

proc fail {text} {
  record FAIL $text
  puts "FAIL $text"
}

# Clock gate views
# Each ASAP7 clock gate (ICG*) has two conditional falling arcs from CLK to GCLK
# beside one without a condition, which alone carries the rising edge. Once case
# analysis makes the condition ENA + !ENA SE true (SE held high in shift mode),
# OpenSTA disables the unconditional arc, and no rising edge reaches the gated
# registers. We read a copy of each library with that condition taken out, as
# sign-off does. FLAT_KIT_LIBERTY reads the kit's files unchanged.
set kit_liberty [expr {[info exists ::env(FLAT_KIT_LIBERTY)] && $::env(FLAT_KIT_LIBERTY) ne ""}]
set gate_condition {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
set mended_views 0
proc liberty_view {path} {
  if {$::kit_liberty || [file extension $path] ne ".lib"} {
    return $path
  }
  set input [open $path]
  set text [read $input]
  close $input
  set gates [regexp -all -line {^\s*cell \(ICG} $text]
  if {!$gates} {
    return $path
  }
  set mended [regsub -all $::gate_condition $text {\1} text]
  if {$mended != $gates} {
    error "$path: $mended clock gate arcs mended for $gates clock gates"
  }
  file mkdir $::out/liberty
  set copy $::out/liberty/[file tail $path]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  record VIEW [file tail $path] gates $gates mended $mended
  incr ::mended_views
  return $copy
}

# Libraries and netlists
source $::env(FLAT_ROOT)/flow/scripts/read_corner_libs.tcl
if {$kit_liberty} {
  record NOTE "kit Liberty read unchanged on request"
} elseif {!$mended_views} {
  fail "no clock gate view mended"
}
read_verilog $::env(PORT_NETLIST)
if {$level eq "top"} {
  read_verilog $::env(TOP_NETLIST)
}
link_design $design

# Every leaf cell must have a timing view. Tap, fill and decap cells have none,
# so the reader makes them black boxes, which carry no signal.
set black_boxes {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
    dict incr black_boxes [get_name [$inst cell]]
  }
}
dict for {cell count} $black_boxes {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    record NOTE "$count $cell cells without a timing view (physical only)"
  } else {
    fail "$count instances of $cell have no timing view"
  }
}

# Partition instances
if {$level eq "top"} {
  set partitions [lsort [lmap inst [get_cells *] {
    expr {[get_name [$inst cell]] eq "pcs_port" ? [get_full_name $inst] : [continue]}
  }]]
} else {
  set partitions [list ""]
}
record PARTITIONS [llength $partitions] {*}$partitions

# Parasitics
# The top's file must come first: OpenSTA starts every net of the top afresh
# from it, and each partition's file then adds its part at the partition's pins.
set spef_reads {}
if {$level eq "top"} {
  if {$dropped ne $design} {
    lappend spef_reads [list $::env(TOP_SPEF)]
  }
  foreach instance $partitions {
    if {$dropped ne $instance} {
      lappend spef_reads [list -path $instance $::env(PORT_SPEF)]
    }
  }
} elseif {$dropped ne $design} {
  lappend spef_reads [list $::env(PORT_SPEF)]
}
if {$dropped ne ""} {
  record NOTE "parasitics of $dropped left out on request"
}

foreach arguments $spef_reads {
  read_spef {*}$arguments
}

# Constraints
# The SDC measures the port budgets on the built tree, so the clocks are
# propagated before it is read. Both levels' SDCs set every port load ahead of
# the first timing update (at_mean_arrival), so the parasitics need no second
# read.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's constraints derate only its own register files. In the flat
# netlist the partitions' register files need the same 10%, because they also
# have a typical view only.
if {$level eq "top"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
}

# The net on a pin. A port of the top design reaches its net through its terminal.
proc pin_net {pin} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  return $net
}

proc net_has_load {net} {
  set pins [$net pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      set loaded 1
      break
    }
  }
  $pins finish
  return $loaded
}

# Annotation
# A driver whose pin has no net (a tree's dummy load) needs no parasitics, and
# neither does one whose net has no load (the open cell of a revision strap
# drives a net of its own), as sign-off's parasitics check counts loaded nets.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set unannotated 0
set partial 0
set floating 0
set section ""
set input [open $out/annotation.rpt]
foreach line [split [read $input] "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    set found_unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set found_partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "unannotated"} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && ([pin_net $pin] eq "NULL" || ![net_has_load [pin_net $pin]])} {
      incr floating
    } else {
      incr unannotated
      if {$unannotated <= 20} {
        record UNANNOTATED $name
      }
    }
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partial"} {
    incr partial
    if {$partial <= 20} {
      record PARTIAL $name
    }
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partial"} {
    # a load that the driver's parasitics leave out
  } elseif {[string trim $line] ne ""} {
    fail "unread line in the annotation report: $line"
  }
}
close $input
if {![info exists found_unannotated] || ![info exists found_partial]} {
  fail "annotation report incomplete"
} elseif {$unannotated + $floating != $found_unannotated || $partial != $found_partial} {
  fail "annotation report lists [expr {$unannotated + $floating}] and $partial drivers, against $found_unannotated and $found_partial counted"
} else {
  record ANNOTATION unannotated $unannotated partial $partial floating $floating
}

# Setup and hold
proc endpoint_summary {side} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    fail "no constrained $side path"
    return [list NA NA 0]
  }
  set tns [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  return [list [format %.1f [sta::time_sta_ui $worst]] [format %.1f [sta::time_sta_ui $tns]] $count]
}
record SETUP {*}[endpoint_summary max]
record HOLD {*}[endpoint_summary min]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/hold.rpt

# Worst hold endpoints
set hold_ends [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $hold_ends 0 9] {
  record HOLD_END [format %.1f [sta::time_sta_ui [$end slack]]] [get_full_name [$end pin]] \
    [get_full_name [get_property $end startpoint]]
}

# Clock arrivals
# An arrival is midway between the early and the late arrival of the rising
# edge, as the SDC's port budgets count it.
set register_names {}
foreach inst [all_registers -cells] {
  dict set register_names [get_full_name $inst] 1
}
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set clock_pins {}
foreach pin [all_registers -clock_pins -clock [get_clocks pcs_clk]] {
  if {![string match fakeregfile* [get_name [[$pin instance] cell]]]} {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
}

# A register whose active edge no clock reaches drops out of every check
# above. Case analysis can cut a clock edge where the tree itself is whole, as
# OpenSTA does at a clock gate whose test pin is held high: only the falling
# edge passes there.
sta::worst_slack_cmd max
set clock_pin_count 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  incr clock_pin_count
  set vertex [lindex [$pin vertices] 0]
  set edges [::clock_arrival::active_edge $vertex]
  if {$edges eq ""} {
    set edges {rise fall}
  }
  if {![llength [lmap edge $edges {expr {[dict size [::clock_arrival::at_vertex $vertex $edge]] ? 1 : [continue]}}]]} {
    lappend unclocked [get_full_name $pin]
  }
}
set listing [open $out/unclocked.rpt w]
foreach name $unclocked {
  puts $listing $name
}
close $listing
if {[llength $unclocked]} {
  fail "[llength $unclocked] of $clock_pin_count register clock pins see no clock, listed in $out/unclocked.rpt"
}
record CLOCKED pins $clock_pin_count pcs_clk [dict size $clock_pins] unclocked [llength $unclocked]

proc arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times pcs_clk]} {
    return ""
  }
  set corners [dict get $times pcs_clk]
  if {[dict size $corners] != 1} {
    error "[get_full_name $pin]: expected one corner, found [dict keys $corners]"
  }
  return [sta::time_sta_ui [lindex [dict values $corners] 0]]
}

# The child of the top that holds an instance
proc top_child {inst} {
  set top [sta::top_instance]
  while {[$inst parent] ne $top && [$inst parent] ne "NULL"} {
    set inst [$inst parent]
  }
  return [get_full_name $inst]
}

proc inside {pin partition} {
  expr {$partition eq "" || [top_child [$pin instance]] eq $partition}
}

# Leaf pins on a pin's net, inside the partition
proc port_net_pins {port_pin partition want} {
  set pins {}
  set net [pin_net $port_pin]
  if {$net eq "NULL"} {
    return {}
  }
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_leaf] && [$pin $want] && [inside $pin $partition]} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

# Registers behind an input (forward) or ahead of an output (backward), through
# the buffers and gates between them and the port. The walk stops at clock
# pins and clock gates, so that it never follows a clock tree.
proc port_registers {port_pin partition direction} {
  set want [expr {$direction eq "input" ? "is_load" : "is_driver"}]
  set other [expr {$direction eq "input" ? "is_driver" : "is_load"}]
  set front [port_net_pins $port_pin $partition $want]
  set seen {}
  set registers {}
  for {set depth 0} {[llength $front] && $depth < 40} {incr depth} {
    set next {}
    foreach pin $front {
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[dict exists $::register_clock_pins [get_full_name $pin]] || [string match ICG* [get_name [$inst cell]]]} {
        continue
      }
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[dict exists $::clock_pins $name]} {
        lappend registers $name
        continue
      }
      if {[dict exists $::register_names $name]} {
        continue
      }
      set pin_iterator [$inst pin_iterator]
      while {[$pin_iterator has_next]} {
        set pin2 [$pin_iterator next]
        if {[$pin2 $other] && [$pin2 net] ne "NULL"} {
          lappend next {*}[port_net_pins $pin2 $partition $want]
        }
      }
      $pin_iterator finish
    }
    set front $next
  }
  if {[llength $front]} {
    error "[get_full_name $port_pin]: no register within 40 cells"
  }
  return $registers
}

proc statistics {values} {
  if {![llength $values]} {
    return {NA NA NA}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [format %.1f $mean] [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]
}

# Reference: the top's own pcs_clk registers, or at the partition level all of them
set reference {}
foreach {name pin} $clock_pins {
  if {$level eq "top" && [top_child [$pin instance]] in $partitions} {
    continue
  }
  set time [arrival $pin]
  if {$time ne ""} {
    lappend reference $time
  }
}
if {![llength $reference]} {
  fail "no pcs_clk register outside the partitions"
}
lassign [statistics $reference] reference_mean
record REFERENCE [expr {$level eq "top" ? "top_registers" : "all_registers"}] [llength $reference] $reference_mean

foreach instance $partitions {
  if {$level eq "top"} {
    set port_pins [get_pins $instance/*]
    set clock_pin [get_pins $instance/pcs_clk]
  } else {
    set port_pins [lmap port [get_ports *] {[sta::top_instance] find_pin [get_name $port]}]
    set clock_pin [[sta::top_instance] find_pin pcs_clk]
  }
  set entry_times [lmap pin [port_net_pins $clock_pin $instance is_load] {arrival $pin}]
  set registers {}
  set bare {}
  set port_count 0
  foreach pin $port_pins {
    set port [lindex [split [get_full_name $pin] /] end]
    if {![regexp {^(phy|tp|reg)_} $port]} {
      continue
    }
    incr port_count
    set found [port_registers $pin $instance [get_property $pin direction]]
    if {![llength $found]} {
      lappend bare [get_full_name $pin]
    }
    lappend registers {*}$found
  }
  if {[llength $bare]} {
    fail "[llength $bare] ports without a register: [lrange $bare 0 9]"
  }
  set registers [lsort -unique $registers]
  set times [lmap name $registers {arrival [dict get $clock_pins $name]}]
  set label [expr {$instance eq "" ? $design : $instance}]
  if {![llength $entry_times] || ![llength $times] || "" in $times || "" in $entry_times} {
    fail "$label: clock arrivals missing at the clock pin or the port registers"
    continue
  }
  lassign [statistics $entry_times] pin_mean
  lassign [statistics $times] mean minimum maximum
  record ARRIVAL $label pin $pin_mean ports $port_count registers [llength $registers] \
    mean $mean min $minimum max $maximum reference $reference_mean \
    offset [format %.1f [expr {$mean - $reference_mean}]]
}

# Every pcs_clk register inside each partition, against the same reference
foreach instance $partitions {
  set times {}
  foreach {name pin} $clock_pins {
    if {[inside $pin $instance]} {
      lappend times [arrival $pin]
    }
  }
  set label [expr {$instance eq "" ? $design : $instance}]
  if {![llength $times] || "" in $times} {
    fail "$label: clock arrivals missing at the partition's pcs_clk registers"
    continue
  }
  lassign [statistics $times] mean minimum maximum
  record INSIDE $label registers [llength $times] mean $mean min $minimum max $maximum \
    reference $reference_mean offset [format %.1f [expr {$mean - $reference_mean}]]
}

record END
close $result
