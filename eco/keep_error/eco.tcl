set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/timing_report.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/finish.tcl

set block [ord::get_db_block]

# endpoint slacks, setup at SS and hold at FF, for the comparison with
# release 2.1 of every path that the change does not touch
proc write_endpoint_slacks {path} {
  sta::redirect_file_begin $path
  report_checks -path_delay max -scene slow -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2
  report_checks -path_delay min -scene fast -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2
  sta::redirect_file_end
}

# slack of release 2.1 as routed
extract_routed eco_start
write_endpoint_slacks $build/eco_start.endpoints.txt

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# the plan
set plan {}
set channel [open $::env(KEEP_PLAN)]
gets $channel
while {[gets $channel line] >= 0} {
  if {$line ne ""} {
    lappend plan [split $line "\t"]
  }
}
close $channel

# signals stay on M2 to M5, so that M6 to M9 and their vias are release 2.1's
set_routing_layers -signal M2-M5 -clock M2-M7
global_route -start_incremental

# connections
# Spare gates and tie nets are don't-touch, which also stops a connection:
# it is lifted for each change and set again after it.
set touched {}
set created 0
foreach row $plan {
  lassign $row name cell pin before after
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $cell} {
    error "eco: $name is a [[$inst getMaster] getName], not a $cell"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {($old eq "NULL" && $before ne "") || ($old ne "NULL" && [$old getName] ne $before)} {
    error "eco: $name/$pin is not on '$before'"
  }
  set new [$block findNet $after]
  if {$new eq "NULL"} {
    set new [odb::dbNet_create $block $after]
    incr created
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach net [list $old $new] {
    if {$net ne "NULL"} {
      dict set held [$net getName] [$net isDoNotTouch]
      $net setDoNotTouch 0
      if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $new
  $inst setDoNotTouch $kept
}
dict for {name kept} $held {
  [$block findNet $name] setDoNotTouch $kept
}

# A net that loses a pin loses its wires; the others are routed again along
# their guides, so that their wires on M6 and above come back as they were.
set losing {}
foreach row $plan {
  lassign $row name cell pin before after
  if {$before ne ""} {
    lappend losing $before
  }
}
set rerouted 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getName] in $losing} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: [llength $plan] connections, $created nets made, $rerouted nets to route"

global_route -end_incremental

# Changed nets with no wire on M6 and above take three times the layers'
# spacing, so that their new wires add little coupling to the nets that they
# pass (with the plain spacing a chunker path moved by 4.9 ps), and are
# routed first on M2 to M5 alone. The changed nets with upper wire follow
# at the plain spacing, with every other net held.
source eco/keep_error/upper_wire.tcl
set upper_nets [read_upper_nets $::env(IN_DEF)]
create_ndr -name keep_error_spacing -spacing *3
set spaced {}
set upper {}
foreach net $touched {
  if {[dict exists $upper_nets [$net getName]]} {
    lappend upper $net
  } else {
    assign_ndr -ndr keep_error_spacing -net [$net getName]
    lappend spaced $net
  }
}
puts "eco: [llength $spaced] changed nets at three times the spacing, [llength $upper] with upper wire at the plain spacing"

# Every other net's wires are fixed while the changed nets are routed, since
# the router otherwise moves sound wires to make way (260 nets in the first
# try, some on M6 and M7).
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $touched $net] >= 0} {
    continue
  }
  $net setWireType FIXED
  lappend held_nets $net
}
foreach net $upper {
  $net setWireType FIXED
}
detailed_route -output_drc $build/final.route_drc.rpt -verbose 1 -droute_time_limit 600 -top_routing_layer M5
puts "route: [finish_route] markers left after mending, first pass"
foreach net $spaced {
  $net setWireType FIXED
}
foreach net $upper {
  $net setWireType ROUTED
}
detailed_route -output_drc $build/final.route_drc_upper.rpt -verbose 1 -droute_time_limit 600 -top_routing_layer M7
puts "route: [finish_route] markers left after mending, second pass"
foreach net [concat $held_nets $spaced] {
  $net setWireType ROUTED
}
puts "eco: [llength $held_nets] other nets held while routing"

extract_routed final
write_endpoint_slacks $build/final.endpoints.txt

# the endpoints of every path through a changed net
set touched_ends [open $build/final.touched.txt w]
foreach net $touched {
  foreach pin [get_fanout -from [get_nets [$net getName]] -endpoints_only] {
    puts $touched_ends [get_full_name $pin]
  }
}
close $touched_ends

report_insertion clk final
report_insertion reg_clk final
report_pin_arrival u_de/clk final
report_corners final
timing_report final none

# the change's paths at both corners: from the ingest inputs and the clear
# strobe through the flag, and from the flag to done_rdata[4]
set flag [lindex [lsearch -inline -index 2 [lsearch -all -inline -index 1 $plan DFFASRHQNx1_ASAP7_75t_R] RESETN] 0]
sta::redirect_file_begin $build/final.change_paths.txt
foreach port {{in_tkeep[0]} {in_tkeep[15]} in_tlast in_tvalid} {
  foreach delay {max min} {
    report_checks -path_delay $delay -from [get_ports $port] -to [get_pins $flag/D] -format full_clock_expanded -fields {slew cap} -digits 1
  }
}
foreach delay {max min} {
  report_checks -path_delay $delay -through [get_nets keep_error_clear] -format full_clock_expanded -fields {slew cap} -digits 1
  report_checks -path_delay $delay -from [get_pins $flag/CLK] -through [get_nets keep_error_read] -format full_clock_expanded -fields {slew cap} -digits 1
}
sta::redirect_file_end

check_begin final
check_constraints final
check_legal_placement final
check_supplies final {VDD VDD_DE VSS}
check_routing final
report_design_area
save_stage final
check_end final
