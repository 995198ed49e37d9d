# the hand-off netlists alone, and every object that the hand-off UPF names
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(DE_NETLIST)
link_design -hier bioko_dce

# A name counts as found when exactly one object answers to it and that
# object's full name is the name without its escapes, so that a wildcard
# or a near match is not taken for it.
set lookups {
  instance get_cells
  element {get_cells get_pins}
  pin {get_pins get_ports}
  signal {get_nets get_pins get_ports}
}
set listing [open $::env(NAMES_FILE)]
set looked_up 0
set missing 0
while {[gets $listing line] >= 0} {
  lassign [split $line "\t"] kind name
  if {![dict exists $lookups $kind]} {
    puts "upf names: no lookup for the kind $kind of $name"
    incr missing
    continue
  }
  set found 0
  foreach command [dict get $lookups $kind] {
    set objects [$command -quiet $name]
    if {[llength $objects] == 1 && [get_full_name $objects] eq [string map {\\ {}} $name]} {
      set found 1
      break
    }
  }
  incr looked_up
  if {!$found} {
    puts "upf names: $kind $name is not in the netlist"
    incr missing
  }
}
close $listing
puts "upf names: $looked_up looked up, $missing missing"
if {$missing > 0} {
  exit 1
}
