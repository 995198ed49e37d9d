set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/timing_report.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/finish.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# slack of the release as routed
extract_routed eco_start

# names as the netlist writes them, or with the brackets that the database escapes
proc find_inst {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name"
}

proc find_net {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc iterm_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# the DEF's orientations as the database names them
set orients {N R0 S R180 FN MY FS MX}

# the patch
set patch {}
set channel [open $::env(ECO_PATCH)]
foreach line [split [read $channel] "\n"] {
  if {$line ne ""} {
    lappend patch [split $line "\t"]
  }
}
close $channel

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# nets whose pins change lose their wires and are routed again
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}

# cells that no longer serve
set removed 0
foreach fields $patch {
  if {[lindex $fields 0] ne "remove"} {
    continue
  }
  set inst [find_inst [lindex $fields 1]]
  if {[[$inst getMaster] getName] ne [lindex $fields 2]} {
    error "eco: [lindex $fields 1] is a [[$inst getMaster] getName], not a [lindex $fields 2]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      touch $net
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}

# filler cells where the new cells go
set unfilled 0
foreach fields $patch {
  if {[lindex $fields 0] ne "unfill"} {
    continue
  }
  set inst [find_inst [lindex $fields 1]]
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    error "eco: [lindex $fields 1] is no filler cell"
  }
  odb::dbInst_destroy $inst
  incr unfilled
}

# new cells at their sites, and their connections
set added 0
foreach fields $patch {
  switch [lindex $fields 0] {
    add {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      odb::dbInst_create $block $master $name
      incr added
    }
    place {
      lassign $fields - name x y orient
      set inst [find_inst $name]
      $inst setOrient [dict get $orients $orient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    connect {
      lassign $fields - name pin net_name
      set net [find_net $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      [iterm_of [find_inst $name] $pin] connect $net
      touch $net
    }
    reconnect {
      lassign $fields - name pin old_name new_name
      set iterm [iterm_of [find_inst $name] $pin]
      set old [$iterm getNet]
      if {$old eq "NULL" || $old ne [find_net $old_name]} {
        error "eco: $name/$pin is not on $old_name"
      }
      $iterm disconnect
      touch $old
      set new [find_net $new_name]
      if {$new eq "NULL"} {
        error "eco: no net $new_name"
      }
      $iterm connect $new
      touch $new
    }
  }
}

# filler again in what the new cells leave free
set filled 0
set filler_wide [$db findMaster FILLER_ASAP7_75t_R]
set filler_narrow [$db findMaster FILLERxp5_ASAP7_75t_R]
foreach fields $patch {
  if {[lindex $fields 0] ne "fill"} {
    continue
  }
  lassign $fields - left right y orient
  set x $left
  while {$x < $right} {
    set master [expr {$right - $x >= [$filler_wide getWidth] ? $filler_wide : $filler_narrow}]
    set inst [odb::dbInst_create $block $master "eco_fill_[incr filled]"]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
  }
}
global_connect

# nets left with no pin go; the others are routed again
set rerouted 0
set deleted 0
foreach net $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr deleted
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $added cells added, $removed removed, $unfilled filler cells gave way, $filled placed"
puts "eco: $rerouted nets to route, $deleted nets deleted"

global_route -end_incremental
detailed_route -output_drc $build/final.route_drc.rpt -verbose 1
puts "route: [finish_route] markers left after mending"

extract_routed final

report_insertion clk final
report_insertion reg_clk final
report_pin_arrival u_de/clk final
report_corners final
timing_report final none

check_begin final
check_constraints final
check_legal_placement final
check_supplies final {VDD VDD_DE VSS}
check_routing final
report_design_area
save_stage final
check_end final
