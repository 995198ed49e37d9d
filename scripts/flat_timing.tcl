# flat timing of the top with the partition linked in, one mode and corner a
# session; the worst slacks, the worst paths and, in the functional mode, the
# clock arrival at every register and SRAM clock pin are written to OUT_PREFIX.*
# with READING=top the session reads the top alone instead, and writes the
# reference pin of each clock to REFERENCE_FILE
set out $::env(OUT_PREFIX)

foreach lib $::env(LIBS) {
  read_liberty $lib
}

# reference pin of each clock's port budgets in the constraints as read
proc reference_pins {sdc} {
  write_sdc $sdc
  set file [open $sdc]
  set pins {}
  foreach line [split [read $file] "\n"] {
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line - clock pin]} {
      continue
    }
    if {[dict exists $pins $clock] && [dict get $pins $clock] ne $pin} {
      error "flat timing: $clock counts from [dict get $pins $clock] and from $pin"
    }
    dict set pins $clock $pin
  }
  close $file
  return $pins
}

# the top alone
# the partition is its timing view of the corner, as in the top's sign-off,
# and the register that each clock's port budgets count from is written for
# the flat reading, which then counts from the same register by name
if {$::env(READING) eq "top"} {
  read_liberty $::env(DE_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design bioko_dce
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built $::env(CLOCK_TREE)
  read_sdc $::env(SDC_FILE)
  set file [open $::env(REFERENCE_FILE) w]
  dict for {clock pin} [reference_pins $out.top.sdc] {
    puts $file [list $clock $pin]
  }
  close $file
  exit
}

read_verilog $::env(TOP_NETLIST)
read_verilog $::env(DE_NETLIST)
link_design bioko_dce

# parasitics
# the SDC's port budgets measure the tree, so the wires are read first; the
# SPEFs are read again after the SDC, since set_load changes the loads
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  read_spef -path u_de $::env(DE_SPEF)
}
read_parasitics

# constraints, with the top alone's reference registers once the tree is built
set ::clock_tree_built $::env(CLOCK_TREE)
if {$::clock_tree_built} {
  set file [open $::env(REFERENCE_FILE)]
  set ::bioko_reference_pins [read $file]
  close $file
}
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# the top's SDC derates only its own SRAMs; the partition's have a typical
# view only as well, and carry the same 10% as in the partition's SDC
# (eight 256x128 banks, or four 256x256 in release 4.0)
set partition_srams [concat [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"] \
  [get_cells -quiet -hierarchical -filter "ref_name == fakeram7_256x256"]]
if {[llength $partition_srams] == 0} {
  error "flat timing: no buffer macro in the partition"
}
set_timing_derate -early 0.90 -cell_delay $partition_srams
set_timing_derate -late 1.10 -cell_delay $partition_srams
read_parasitics

# slack
set summary [open $out.summary w]
lassign $::env(PARASITICS) top_wires partition_wires
puts $summary "parasitics_top $top_wires"
puts $summary "parasitics_partition $partition_wires"
puts $summary "clock_tree $::clock_tree_built"
set references [reference_pins $out.sdc]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pin -
  if {[dict exists $references $name]} {
    set pin [dict get $references $name]
  }
  puts $summary "reference_$name $pin"
}
foreach {side name} {max setup min hold} {
  with_output_to_variable text { report_worst_slack -$side -digits 2 }
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text - slack]} {
    error "flat timing: unread worst $name slack: $text"
  }
  puts $summary "${name}_slack $slack"
  with_output_to_variable text { report_tns -$side -digits 2 }
  if {[regexp {tns \S+ (-?[0-9.]+)} $text - total]} {
    puts $summary "${name}_tns $total"
  }
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 2 > $out.$name.rpt
}
# drivers with loads but no wires mean a SPEF of another netlist; tie cells
# drive constants and carry no wire in a placement estimate
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text - count]} {
  error "flat timing: unread annotation report"
}
puts $summary "unannotated_drivers $count"
set missing {}
foreach line [split $text "\n"] {
  if {![regexp {^ (\S+)$} $line - name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
puts $summary "unannotated_loads [llength $missing]"
puts $summary "unannotated_first [lindex [concat $missing -] 0]"
close $summary

# worst setup and hold path from each named port, for a change's record
if {[info exists ::env(REPORT_FROM)] && $::env(REPORT_FROM) ne ""} {
  set ports [open $out.ports.tsv w]
  puts $ports "port\tcheck\tslack_ps\tend"
  foreach port $::env(REPORT_FROM) {
    foreach {side name} {max setup min hold} {
      set path_end [lindex [find_timing_paths -path_delay $side -from [get_ports $port] -group_path_count 1] 0]
      if {$path_end eq ""} {
        error "flat timing: no $name path from $port"
      }
      puts $ports [format "%s\t%s\t%.2f\t%s" $port $name [sta::time_sta_ui [$path_end slack]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  close $ports
}

# failing endpoints, for the tables of the closure records
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS)} {
  set ends [open $out.endpoints.tsv w]
  puts $ends "check\tslack_ps\tstart\tend"
  foreach {side name} {max setup min hold} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 -slack_max 0] {
      set start [get_full_name [get_property $path_end startpoint]]
      set end [get_full_name [get_property $path_end endpoint]]
      puts $ends [format "%s\t%.2f\t%s\t%s" $name [sta::time_sta_ui [$path_end slack]] $start $end]
    }
  }
  close $ends
}

# clock arrival at the sinks of clk
# early and late rise arrival at each register clock pin and SRAM clock pin,
# with the fanout of the net that drives it
if {$::env(CLOCK_SINKS)} {
  set sinks [open $out.clock.tsv w]
  puts $sinks "pin\tearly\tlate\tfanout"
  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set pin [get_pins -of_objects $macro -filter "name == clk"]
    dict set pins [get_full_name $pin] $pin
  }
  dict for {name pin} $pins {
    with_output_to_variable text { report_arrival $pin }
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text - early late]} {
      error "flat timing: no rising clk arrival at [get_full_name $pin]: $text"
    }
    set net [get_nets -of_objects $pin]
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    puts $sinks "$name\t$early\t$late\t$fanout"
  }
  close $sinks
}
