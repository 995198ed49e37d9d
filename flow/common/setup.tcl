set level $::env(LEVEL)
set build $::env(BUILD_DIR)

# corners
# from the clock tree on, setup and hold are repaired at SS and FF together
if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
  define_corners slow fast
  foreach lib $::env(LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}

if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $level
}

# constraints
# any message while the SDC is read, such as a pattern that matches nothing
# or an unknown clock, stops the stage
proc read_constraints {} {
  sta::redirect_string_begin
  set sdc_failed [catch {read_sdc $::env(SDC_FILE)} sdc_error]
  # Behind a tree the first timing update runs within the SDC, and it tells
  # of arcs that the fast libraries lack (STA-1122) and of pins of the
  # partition's model that switch together (STA-3792): those are no SDC faults.
  set sdc_messages [string trim [join [lsearch -all -inline -not -regexp [split [sta::redirect_string_end] "\n"] {STA-(1122|3792)}] "\n"]]
  if {$sdc_failed || $sdc_messages ne ""} {
    puts $sdc_messages
    error "constraints: $::env(SDC_FILE) does not read cleanly[expr {$sdc_failed ? ": $sdc_error" : ""}]"
  }
}
read_constraints

# wire values
source $::env(PLATFORM_DIR)/setRC.tcl
# the platform leaves M8 and M9 without resistance, which stops grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

set_dont_use $::env(DONT_USE)

# signals and clocks stay on M2 to M7; M8 and M9 carry the grid. A new
# floorplan sets this once its tracks exist.
if {[info exists ::env(IN_DB)]} {
  set_routing_layers -signal M2-M7 -clock M2-M7
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  # physical-only cells have no function and no Liberty view
  write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $::env(FILLER_CELLS)] $build/$name.v
}
