# Trial, not part of the flow: route a level's clock trunk nets alone, with the
# detailed router's routing range set to the two trunk layers, so that the only
# way from a cell pin up to the trunk layers is a stack of vias. Run on a
# globally routed database:
#
#   IN_ODB=.../5_1_grt.odb OUT_ODB=trial.odb TLO=M5 THI=M6 CLOCKS=pcs_clk \
#     openroad -no_init -exit scripts/trunk_range_trial.tcl
#
# Every other signal net is taken off its pins for the trial (the output
# database is for inspection only), and the guides of nets on the block's
# ports are set aside, since the router checks that each port pin is reached
# by a guide. Each trunk guide is copied onto both trunk layers, so that no
# guide holds a trunk net below them. Record: runs/trunk_routing_range.rst.

set_thread_count 8
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lo $::env(TLO)
set hi $::env(THI)

# Trunk nets as scripts/check_layout.py counts them: clock nets reached from
# the clock ports (and every net marked as a clock) through buffers, inverters
# and clock gates that drive a further buffer or inverter.
proc trunk_nets {block ports} {
  set queue {}
  foreach p $ports {
    set bt [$block findBTerm $p]
    if {$bt ne "NULL" && [$bt getNet] ne "NULL"} {
      lappend queue [$bt getNet]
    }
  }
  foreach n [$block getNets] {
    if {[$n getSigType] eq "CLOCK"} {
      lappend queue $n
    }
  }
  set seen [dict create]
  set trunk {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set drives 0
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} {
        continue
      }
      set inst [$it getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set outs {}
      foreach o [$inst getITerms] {
        if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
          lappend outs [$o getNet]
        }
      }
      if {[regexp {BUF|HB|INV|CKINV} [$master getName]]} {
        set loaded 0
        foreach on $outs {
          foreach t [$on getITerms] {
            if {[$t isInputSignal]} {
              set loaded 1
            }
          }
        }
        if {$loaded} {
          set drives 1
          lappend queue {*}$outs
        }
      } elseif {[$master findMTerm GCLK] ne "NULL" && [[$it getMTerm] getName] eq "CLK"} {
        foreach o [$inst getITerms] {
          if {[[$o getMTerm] getName] eq "GCLK" && [$o getNet] ne "NULL"} {
            lappend queue [$o getNet]
          }
        }
      }
    }
    if {$drives} {
      lappend trunk $net
    }
  }
  return $trunk
}

set trunk [trunk_nets $block [split $::env(CLOCKS) ,]]
set is_trunk [dict create]
foreach n $trunk {
  dict set is_trunk [$n getId] 1
}
set held 0
set set_aside 0
foreach n [$block getNets] {
  if {[dict exists $is_trunk [$n getId]] || [$n isSpecial]
      || [$n getSigType] in {POWER GROUND}} {
    continue
  }
  foreach it [$n getITerms] {
    $it disconnect
    incr held
  }
  if {[llength [$n getBTerms]]} {
    foreach g [$n getGuides] {
      odb::dbGuide_destroy $g
      incr set_aside
    }
  }
}
set added 0
foreach n $trunk {
  set boxes {}
  foreach g [$n getGuides] {
    lappend boxes [$g getBox]
  }
  foreach box $boxes {
    foreach layer [list [$tech findLayer $lo] [$tech findLayer $hi]] {
      odb::dbGuide_create $n $layer $layer $box 0
      incr added
    }
  }
}
puts "Trunk nets: [llength $trunk]; pins taken off other nets: $held;\
  port-net guides set aside: $set_aside; trunk guides added on $lo and $hi: $added"
set_routing_layers -signal $lo-$hi
detailed_route -verbose 1 -droute_end_iter 20 -disable_via_gen
write_db $::env(OUT_ODB)
