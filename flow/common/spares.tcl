# spare groups
# One group on the row sites of every grid square of the level's own
# standard-cell area, for later metal-only changes. A square with no free row
# site (a macro, its halo, or at the top the partition's box) gets no group;
# a group is never moved into another square.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set spare_pitch 20.0
set spare_domain [expr {$::env(LEVEL) eq "bioko_de" ? "VDD_DE" : "VDD"}]

# group contents
# Two rows: gates on the first, with the ties at its ends, and the select,
# the flops and the reset flop's scan multiplexer on the second. Where no
# two-row slot fits (the 4 um gaps between the top's index memories), the
# same cells stand in four shorter rows.
set spare_forms {
  {
    {
      {tielo TIELOx1_ASAP7_75t_R} {inv1 INVx1_ASAP7_75t_R} {inv2 INVx2_ASAP7_75t_R}
      {buf2 BUFx2_ASAP7_75t_R} {buf4 BUFx4_ASAP7_75t_R} {nand2 NAND2x1_ASAP7_75t_R}
      {nor2 NOR2x1_ASAP7_75t_R} {aoi21 AOI21x1_ASAP7_75t_R} {aoi22 AOI22x1_ASAP7_75t_R}
      {oai21 OAI21x1_ASAP7_75t_R} {oai22 OAI22x1_ASAP7_75t_R} {tiehi TIEHIx1_ASAP7_75t_R}
    }
    {
      {xor2 XOR2x2_ASAP7_75t_R} {ao22 AO22x1_ASAP7_75t_R} {sdff SDFHx1_ASAP7_75t_R}
      {rsff DFFASRHQNx1_ASAP7_75t_R} {rsff__scan_mux AO22x1_ASAP7_75t_R}
    }
  }
  {
    {
      {tielo TIELOx1_ASAP7_75t_R} {inv1 INVx1_ASAP7_75t_R} {inv2 INVx2_ASAP7_75t_R}
      {buf2 BUFx2_ASAP7_75t_R} {buf4 BUFx4_ASAP7_75t_R} {nand2 NAND2x1_ASAP7_75t_R}
      {nor2 NOR2x1_ASAP7_75t_R} {tiehi TIEHIx1_ASAP7_75t_R}
    }
    {
      {aoi21 AOI21x1_ASAP7_75t_R} {aoi22 AOI22x1_ASAP7_75t_R} {oai21 OAI21x1_ASAP7_75t_R}
      {oai22 OAI22x1_ASAP7_75t_R}
    }
    {
      {xor2 XOR2x2_ASAP7_75t_R} {ao22 AO22x1_ASAP7_75t_R} {sdff SDFHx1_ASAP7_75t_R}
    }
    {
      {rsff DFFASRHQNx1_ASAP7_75t_R} {rsff__scan_mux AO22x1_ASAP7_75t_R}
    }
  }
}
# input ties: half of the gates on the high tie, so that neither tie drives
# more than about 17 pins
set spare_high {nand2 aoi21 aoi22 ao22}

proc spare_master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "spares: no cell $name"
  }
  return $found
}

# the widest row of each form
set form_widths {}
foreach form $spare_forms {
  set widest 0
  foreach row $form {
    set width 0
    foreach entry $row {
      incr width [[spare_master [lindex $entry 1]] getWidth]
    }
    set widest [expr {max($widest, $width)}]
  }
  lappend form_widths $widest
}

# free intervals of each row
# every placed cell and block is taken out, blocks with their halo
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [$halo xMin]}]
    set y0 [expr {$y0 - [$halo yMin]}]
    set x1 [expr {$x1 + [$halo xMax]}]
    set y1 [expr {$y1 + [$halo yMax]}]
  }
  lappend obstacles [list $x0 $y0 $x1 $y1]
}

# row segments at one height are joined, since macros split the rows
set row_levels {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
      continue
    }
    set cut {}
    foreach interval $free {
      lassign $interval a b
      if {$x1 <= $a || $x0 >= $b} {
        lappend cut $interval
        continue
      }
      if {$x0 > $a} {
        lappend cut [list $a $x0]
      }
      if {$x1 < $b} {
        lappend cut [list $x1 $b]
      }
    }
    set free $cut
  }
  set key [$box yMin]
  if {[dict exists $row_levels $key]} {
    dict with row_levels $key {
      lappend intervals {*}$free
    }
  } else {
    dict set row_levels $key [dict create y1 [$box yMax] orient [$row getOrient] site [[$row getSite] getWidth] \
      origin [$box xMin] intervals $free]
  }
}
set rows {}
foreach key [lsort -integer [dict keys $row_levels]] {
  dict with row_levels $key {
    lappend rows [list $key $y1 $orient $site $origin [lsort -integer -index 0 $intervals]]
  }
}

# intervals free in two neighbouring rows
proc spare_overlap {first second} {
  set both {}
  foreach a $first {
    foreach b $second {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} {
        lappend both [list $x0 $x1]
      }
    }
  }
  return $both
}

# grid
# squares of equal size that tile the core, about spare_pitch on a side
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_dx [$core dx]
set core_dy [$core dy]
set columns [expr {int(ceil($core_dx / ($spare_pitch * $dbu) - 1e-6))}]
set grid_rows [expr {int(ceil($core_dy / ($spare_pitch * $dbu) - 1e-6))}]
set pitch_x [expr {double($core_dx) / $columns}]
set pitch_y [expr {double($core_dy) / $grid_rows}]

# each group takes the slot of its square nearest the square's centre, in
# the first form that has one there
set groups {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set sx0 [expr {$core_x0 + $column * $pitch_x}]
    set sx1 [expr {$sx0 + $pitch_x}]
    set sy0 [expr {$core_y0 + $row * $pitch_y}]
    set sy1 [expr {$sy0 + $pitch_y}]
    set cx [expr {($sx0 + $sx1) / 2}]
    set cy [expr {($sy0 + $sy1) / 2}]
    set best {}
    for {set form_index 0} {$form_index < [llength $spare_forms]} {incr form_index} {
      set width [lindex $form_widths $form_index]
      set height [llength [lindex $spare_forms $form_index]]
      for {set index 0} {$index + $height <= [llength $rows]} {incr index} {
        lassign [lindex $rows $index] y0 - - site origin free
        set y1 [lindex $rows [expr {$index + $height - 1}] 1]
        if {$y0 < $sy0 || $y1 > $sy1} {
          continue
        }
        # the rows must abut, and the slot be free in each
        set abutting 1
        for {set above 1} {$above < $height} {incr above} {
          if {[lindex $rows [expr {$index + $above}] 0] != [lindex $rows [expr {$index + $above - 1}] 1]} {
            set abutting 0
            break
          }
          set free [spare_overlap $free [lindex $rows [expr {$index + $above}] 5]]
        }
        if {!$abutting} {
          continue
        }
        foreach interval $free {
          lassign $interval a b
          set a [expr {max($a, int(ceil($sx0)))}]
          set b [expr {min($b, int(floor($sx1)))}]
          # on the site grid, as near the centre as the interval allows
          set x [expr {$cx - $width / 2}]
          set x [expr {min(max($x, $a), $b - $width)}]
          set x [expr {$origin + int(ceil(($x - $origin) / double($site))) * $site}]
          if {$x < $a || $x + $width > $b} {
            continue
          }
          set distance [expr {abs($x + $width / 2.0 - $cx) + abs(($y0 + $y1) / 2.0 - $cy)}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $x $index $form_index]
          }
        }
      }
      if {[llength $best]} {
        break
      }
    }
    if {![llength $best]} {
      continue
    }
    lassign $best - x index form_index
    set width [lindex $form_widths $form_index]
    set height [llength [lindex $spare_forms $form_index]]
    lappend groups [list [format "g%02d_%02d" $column $row] $x $index $form_index]
    # the slot leaves its rows
    for {set taken $index} {$taken < $index + $height} {incr taken} {
      set cut {}
      foreach interval [lindex $rows $taken 5] {
        lassign $interval a b
        if {$x + $width <= $a || $x >= $b} {
          lappend cut $interval
          continue
        }
        if {$x > $a} {
          lappend cut [list $a $x]
        }
        if {$x + $width < $b} {
          lappend cut [list [expr {$x + $width}] $b]
        }
      }
      lset rows $taken 5 $cut
    }
  }
}
if {![llength $groups]} {
  error "spares: no grid square holds a free slot"
}

# reg_clk spare flops, in release 2.3
# The groups nearest the register port's pins, beside which its host side is
# registered, get a reset flop on reg_clk with its scan multiplexer each, in
# a slot of their own square. The pins stand for the host's registers, which
# are not yet placed.
set reg_clk_spares [expr {[info exists ::env(REG_CLK_SPARES)] && $::env(REG_CLK_SPARES)}]
set reg_slots {}
if {$reg_clk_spares && $::env(LEVEL) eq "bioko_dce"} {
  # The four nearest groups within 40 um. Release 2.3's stood within 30 um;
  # the square outline's grid leaves two there.
  set reg_reach [expr {40.0 * $dbu}]
  set reg_count 4
  set pins_box {}
  foreach bterm [$block getBTerms] {
    if {![string match reg_* [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    if {![llength $pins_box]} {
      set pins_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $pins_box x0 y0 x1 y1
    set pins_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  if {![llength $pins_box]} {
    error "spares: no register port pin placed"
  }
  lassign $pins_box px0 py0 px1 py1

  # groups by their distance from the pins
  set near {}
  foreach group $groups {
    lassign $group name x index form_index
    set gx1 [expr {$x + [lindex $form_widths $form_index]}]
    set gy0 [lindex $rows $index 0]
    set gy1 [lindex $rows [expr {$index + [llength [lindex $spare_forms $form_index]] - 1}] 1]
    set distance [expr {max($x - $px1, 0, $px0 - $gx1) + max($gy0 - $py1, 0, $py0 - $gy1)}]
    if {$distance <= $reg_reach} {
      lappend near [list $distance $name $x $gy0 $gx1 $gy1]
    }
  }
  set near [lrange [lsort -real -index 0 $near] 0 [expr {$reg_count - 1}]]

  # a one-row slot in the group's square, as near the group as it fits
  set reg_width [expr {[[spare_master DFFASRHQNx1_ASAP7_75t_R] getWidth] + [[spare_master AO22x1_ASAP7_75t_R] getWidth]}]
  foreach entry $near {
    lassign $entry - name gx0 gy0 gx1 gy1
    scan $name "g%d_%d" column row
    set sx0 [expr {$core_x0 + $column * $pitch_x}]
    set sx1 [expr {$sx0 + $pitch_x}]
    set sy0 [expr {$core_y0 + $row * $pitch_y}]
    set sy1 [expr {$sy0 + $pitch_y}]
    set best {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] y0 y1 - site origin free
      if {$y0 < $sy0 || $y1 > $sy1} {
        continue
      }
      foreach interval $free {
        lassign $interval a b
        set a [expr {max($a, int(ceil($sx0)))}]
        set b [expr {min($b, int(floor($sx1)))}]
        set x [expr {min(max(($gx0 + $gx1) / 2 - $reg_width / 2, $a), $b - $reg_width)}]
        set x [expr {$origin + int(ceil(($x - $origin) / double($site))) * $site}]
        if {$x < $a || $x + $reg_width > $b} {
          continue
        }
        set distance [expr {max($x - $gx1, 0, $gx0 - $x - $reg_width) + max($y0 - $gy1, 0, $gy0 - $y1)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $x $index]
        }
      }
    }
    if {![llength $best]} {
      puts "spares: group $name has no free slot for a reg_clk flop in its square"
      continue
    }
    lassign $best - x index
    dict set reg_slots $name [list $x $index]
    set cut {}
    foreach interval [lindex $rows $index 5] {
      lassign $interval a b
      if {$x + $reg_width <= $a || $x >= $b} {
        lappend cut $interval
        continue
      }
      if {$x > $a} {
        lappend cut [list $a $x]
      }
      if {$x + $reg_width < $b} {
        lappend cut [list [expr {$x + $reg_width}] $b]
      }
    }
    lset rows $index 5 $cut
  }
  if {[dict size $reg_slots] < 2} {
    error "spares: [dict size $reg_slots] groups within [expr {$reg_reach / $dbu}] um of the register port's pins hold a reg_clk flop, 2 at least are needed"
  }
}

# nets that the flops take
proc spare_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "spares: no net $name"
  }
  return $net
}
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "spares: no clk port net"
}
set clock_net [$clock_port getNet]
set scan_enable [spare_net scan_en]
set scan_enable_n [spare_net scan_en_n]

# the register port's clock and the host's reset after the scan-mode bypass:
# the one net at a reset or set pin of the host's reset flops that no tie drives
if {[dict size $reg_slots]} {
  set reg_clock_port [$block findBTerm reg_clk]
  if {$reg_clock_port eq "NULL" || [$reg_clock_port getNet] eq "NULL"} {
    error "spares: no reg_clk port net"
  }
  set reg_clock_net [$reg_clock_port getNet]
  set reg_resets {}
  # the reg_clk copy of the clk reset is reset by the clk domain itself
  foreach inst [$block getInsts] {
    if {![string match u_regport/u_host/* [$inst getName]] || ![string match DFFASRHQN* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match u_regport/u_host/u_clk_reset_sync/* [$inst getName]]} {
      continue
    }
    foreach pin {RESETN SETN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || $net in $reg_resets} {
        continue
      }
      set tied 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend reg_resets $net
      }
    }
  }
  if {[llength $reg_resets] != 1} {
    error "spares: [llength $reg_resets] reset nets at the register port host's reset flops, one expected"
  }
  set reg_reset_net [lindex $reg_resets 0]
}

# cells and ties
# Gates, ties and their nets are fixed and kept from repair at once. The
# flops and the scan multiplexer stay free of don't-touch, since the stitch
# reconnects their scan inputs and the tree builder their clocks; they are
# fixed in place, and the spare check follows them.
set spare_list [open $build/spares.tsv w]
puts $spare_list "group\tinstance\tcell\tkind\tx_um\ty_um\torient\tdomain\ttie_low\ttie_high[expr {$reg_clk_spares ? "\tclock" : ""}]"
set cells 0
foreach group $groups {
  lassign $group name x index form_index
  set low_net [odb::dbNet_create $block spare_${name}_low]
  set high_net [odb::dbNet_create $block spare_${name}_high]
  set placed {}
  set offset 0
  foreach cells_of_row [lindex $spare_forms $form_index] {
    lassign [lindex $rows [expr {$index + $offset}]] y - orient
    incr offset
    set cell_x $x
    foreach entry $cells_of_row {
      lassign $entry role cell
      set inst [odb::dbInst_create $block [spare_master $cell] spare_${name}_$role]
      $inst setOrient $orient
      $inst setLocation $cell_x $y
      $inst setPlacementStatus PLACED
      dict set placed $role $inst
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
    }
  }
  if {[dict exists $reg_slots $name]} {
    lassign [dict get $reg_slots $name] cell_x reg_index
    lassign [lindex $rows $reg_index] y - orient
    foreach {role cell} {regff DFFASRHQNx1_ASAP7_75t_R regff__scan_mux AO22x1_ASAP7_75t_R} {
      set inst [odb::dbInst_create $block [spare_master $cell] spare_${name}_$role]
      $inst setOrient $orient
      $inst setLocation $cell_x $y
      $inst setPlacementStatus PLACED
      dict set placed $role $inst
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
    }
  }
  foreach role [dict keys $placed] {
    set inst [dict get $placed $role]
    set master [$inst getMaster]
    switch -glob -- $role {
      tielo {
        [$inst findITerm L] connect $low_net
        set kind tie
      }
      tiehi {
        [$inst findITerm H] connect $high_net
        set kind tie
      }
      sdff {
        [$inst findITerm D] connect $low_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect $clock_net
        set kind flop
      }
      rsff {
        set data [odb::dbNet_create $block spare_${name}_rsff__scan_d]
        [$inst findITerm D] connect $data
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SETN] connect $high_net
        [$inst findITerm RESETN] connect $high_net
        set kind flop
      }
      rsff__scan_mux {
        [$inst findITerm A1] connect $low_net
        [$inst findITerm A2] connect $scan_enable_n
        [$inst findITerm B2] connect $scan_enable
        [$inst findITerm Y] connect [$block findNet spare_${name}_rsff__scan_d]
        set kind mux
      }
      regff {
        set data [odb::dbNet_create $block spare_${name}_regff__scan_d]
        [$inst findITerm D] connect $data
        [$inst findITerm CLK] connect $reg_clock_net
        [$inst findITerm SETN] connect $high_net
        [$inst findITerm RESETN] connect $reg_reset_net
        set kind flop
      }
      regff__scan_mux {
        [$inst findITerm A1] connect $low_net
        [$inst findITerm A2] connect $scan_enable_n
        [$inst findITerm B2] connect $scan_enable
        [$inst findITerm Y] connect [$block findNet spare_${name}_regff__scan_d]
        set kind mux
      }
      default {
        set tie [expr {$role in $spare_high ? $high_net : $low_net}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
        set kind gate
      }
    }
    if {$kind in {gate tie}} {
      $inst setDoNotTouch 1
    }
    set location [$inst getLocation]
    set line [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\t%s" $name [$inst getName] [$master getName] $kind \
      [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] [$inst getOrient] \
      $spare_domain [$low_net getName] [$high_net getName]]
    # flops and their multiplexers with their clock, gates and ties with none
    if {$reg_clk_spares} {
      append line "\t" [expr {$kind in {flop mux} ? ([string match regff* $role] ? "reg_clk" : "clk") : ""}]
    }
    puts $spare_list $line
    incr cells
  }
  foreach inst [dict values $placed] {
    $inst setPlacementStatus FIRM
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
}
close $spare_list
global_connect
if {[dict size $reg_slots]} {
  puts "spares: [dict size $reg_slots] reg_clk flops, reset on [$reg_reset_net getName], in groups [join [dict keys $reg_slots] {, }]"
}

# coverage of the row sites
# the largest Manhattan distance from a free row site to the nearest group,
# sampled every micron; sign-off's spare check measures placed cells
set boxes {}
foreach group $groups {
  lassign $group name x index form_index
  set y0 [lindex $rows $index 0]
  set y1 [lindex $rows [expr {$index + [llength [lindex $spare_forms $form_index]] - 1}] 1]
  lappend boxes [list $x $y0 [expr {$x + [lindex $form_widths $form_index]}] $y1]
}
set step $dbu
set worst 0
set worst_at {}
foreach row $rows {
  lassign $row y0 y1 - - - free
  set y [expr {($y0 + $y1) / 2}]
  foreach interval $free {
    lassign $interval a b
    for {set x $a} {$x <= $b} {incr x $step} {
      set nearest {}
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set distance [expr {max($bx0 - $x, 0, $x - $bx1) + max($by0 - $y, 0, $y - $by1)}]
        if {![llength $nearest] || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [list $x $y]
      }
    }
  }
}
puts [format "spares: %d groups of %d cells on a %d x %d grid of %.2f x %.2f um, %s, largest distance from a row site %.1f um at (%.1f, %.1f)" \
  [llength $groups] $cells $columns $grid_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $spare_domain \
  [expr {$worst / double($dbu)}] [expr {[lindex $worst_at 0] / double($dbu)}] [expr {[lindex $worst_at 1] / double($dbu)}]]
