# bumps and their feed points
# bumps on a 50 um pitch over the die, power and ground alternating; a power
# bump over the partition carries VDD_DE, elsewhere VDD. Each bump feeds the
# M9 straps of its net under its 16 um pad, which sign-off takes as sources.
set block [ord::get_db_block]
set bump_pitch 50.0
set pad_size 16.0
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set partition [$block findInst u_de]
set partition_box [$partition getBBox]

proc m9_straps {net} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend boxes [lmap edge {xMin yMin xMax yMax} {ord::dbu_to_microns [$wire $edge]}]
      }
    }
  }
  return $boxes
}
set straps {}
foreach net {VDD VDD_DE VSS} {
  dict set straps $net [m9_straps $net]
}

set table [open $build/bumps.tsv w]
puts $table "bump\tnet\tx_um\ty_um\tsources"
set sources {}
set row 0
for {set y [expr {$bump_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
  set column 0
  for {set x [expr {$bump_pitch / 2}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    set over_partition [expr {[ord::microns_to_dbu $x] > [$partition_box xMin] && [ord::microns_to_dbu $x] < [$partition_box xMax] \
      && [ord::microns_to_dbu $y] > [$partition_box yMin] && [ord::microns_to_dbu $y] < [$partition_box yMax]}]
    if {($row + $column) % 2} {
      set net VSS
    } elseif {$over_partition} {
      set net VDD_DE
    } else {
      set net VDD
    }
    set points {}
    foreach box [dict get $straps $net] {
      lassign $box x0 y0 x1 y1
      if {$x1 < $x - $pad_size / 2 || $x0 > $x + $pad_size / 2 || $y1 < $y - $pad_size / 2 || $y0 > $y + $pad_size / 2} {
        continue
      }
      lappend points [list M9 [format %.3f [expr {($x0 + $x1) / 2}]] [format %.3f [expr {max($y0, min($y1, $y))}]]]
    }
    if {![llength $points]} {
      error "bumps: no $net strap under the bump at $x $y"
    }
    dict lappend sources $net {*}$points
    puts $table "r${row}c${column}\t$net\t$x\t$y\t[join $points {; }]"
    incr column
  }
  incr row
}
close $table

set snippet [open $build/power_sources.toml w]
dict for {net points} $sources {
  puts $snippet "sources.$net = \[[join [lmap point $points {format {["%s", %s, %s]} {*}$point}] {, }]\]"
}
close $snippet
puts "bumps: [dict size $sources] nets, [llength [concat {*}[dict values $sources]]] feed points, written to $build/bumps.tsv"
