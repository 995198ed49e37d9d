set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/timing_report.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/finish.tcl

# north pin band
# With NORTH_PIN_KEEPOUT set, M5 is kept out of the last 0.5 um below the
# north edge on the tracks between neighbouring pins. In release 3.0 the
# top's wires into five records pins ended 38 nm inside the edge, and their
# end-of-line keep-out on M5 met this level's wires on those tracks (the
# top's sign-off routing check, 14 markers). The keep-out goes again before
# the layout is saved.
set keepouts {}
if {[info exists ::env(NORTH_PIN_KEEPOUT)] && $::env(NORTH_PIN_KEEPOUT)} {
  set block [ord::get_db_block]
  set north [[$block getDieArea] yMax]
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set pin_x {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M5" && [$box yMax] >= $north} {
          lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  set pin_x [lsort -integer $pin_x]
  # the three tracks either side of each pin, or up to the next pin
  set side [ord::microns_to_dbu 0.036]
  set reach [ord::microns_to_dbu 0.144]
  set depth [ord::microns_to_dbu 0.5]
  set near [ord::microns_to_dbu 0.3]
  set previous ""
  foreach x $pin_x next [concat [lrange $pin_x 1 end] {{}}] {
    if {$previous eq "" || $x - $previous >= $near} {
      lappend keepouts [odb::dbObstruction_create $block $m5 [expr {$x - $reach}] [expr {$north - $depth}] \
        [expr {$x - $side}] $north]
    }
    set right [expr {$next ne "" && $next - $x < $near ? $next - $side : $x + $reach}]
    lappend keepouts [odb::dbObstruction_create $block $m5 [expr {$x + $side}] [expr {$north - $depth}] $right $north]
    set previous $x
  }
  puts "route: M5 kept out beside [llength $pin_x] north pins, [llength $keepouts] areas"
}

# detailed route
detailed_route -output_drc $build/final.route_drc.rpt -verbose 1
# markers the rounds leave, such as spacing to the partition's edge shapes
puts "route: [finish_route] markers left after mending"

# extracted timing, with one round of repair where it misses
extract_routed 5_2_route
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  repair_routed_timing -rounds 2 -hold_margin 5 -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
  extract_routed 5_3_repair
}

# power recovery, release 2.3
if {[info exists ::env(POWER_RECOVERY)] && $::env(POWER_RECOVERY) eq "1"} {
  source flow/common/recover.tcl
}

# filler
# plain filler only: decap cells laid after routing can break spacing to wires.
# Each flavour in use needs its own, since a gap takes the implant of its row
# neighbours.
filler_placement $::env(FILLER_CELLS)
global_connect

report_insertion clk final
report_corners final
timing_report final none

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

check_begin final
check_constraints final
check_legal_placement final
check_supplies final {VDD_DE VSS}
check_routing final
report_design_area
save_stage final
check_end final
