# scan chains
# each chain holds flops of one clock, cut into bands of equal count across
# the die and ordered as a snake through each band; a chain ends on no
# synchronizer's first stage
set block [ord::get_db_block]
proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "scan: no cell $name"
  }
  return $found
}

# scan cells by clock
proc scan_cells {clock} {
  set cells {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# the pin that takes the shift data: SI of a scan flop, or the multiplexer of
# an asynchronous one
proc shift_input {inst} {
  set pin [$inst findITerm SI]
  if {$pin ne "NULL"} {
    return $pin
  }
  set mux [[ord::get_db_block] findInst "[$inst getName]__scan_mux"]
  if {$mux eq "NULL"} {
    error "scan: [$inst getName] has no scan input"
  }
  return [$mux findITerm B1]
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
    $pin connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}__net"]
    $bterm connect $net
  }
  return $net
}

# a scan output that the RTL ties low loses its tie cell
proc free_output {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[regexp {^TIE} [[$driver getMaster] getName]]} {
        set used 0
        foreach other [$driver getITerms] {
          if {[$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  return $net
}

proc first_stage {inst} {
  expr {[regexp {(^|/)(stage1|sync_q1|meta)[\[\$]} "[$inst getName]\$"] }
}

proc snake_order {cells chains} {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $cells]
  set count [llength $sorted]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $sorted $first $last]
    # rows of ten flops, alternating in x, stacked in y
    set band [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
    }}} $band]
    set snake {}
    for {set row 0} {$row * 10 < [llength $band]} {incr row} {
      set part [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
      }}} [lrange $band [expr {$row * 10}] [expr {$row * 10 + 9}]]]
      if {$row % 2} {
        set part [lreverse $part]
      }
      lappend snake {*}$part
    }
    # no chain ends on a synchronizer's first stage
    if {[llength $snake] > 1 && [first_stage [lindex $snake end]]} {
      for {set index [expr {[llength $snake] - 2}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $snake $index]]} {
          set snake [lreplace $snake $index $index [lindex $snake end] [lindex $snake $index]]
          set snake [lreplace $snake end end]
          break
        }
      }
    }
    lappend ordered $snake
  }
  return $ordered
}

# Each chain leaves through an AND with scan_mode: the last flop has no reset,
# so outside test its port would be unknown where the RTL ties it low. A
# buffer drives the port, as every output port has one.
proc stitch {clock first_chain chains report} {
  set cells [scan_cells $clock]
  set gate_master [master AND2x2_ASAP7_75t_R]
  set buffer_master [master BUFx2_ASAP7_75t_R]
  set scan_mode [port_net scan_mode]
  set index $first_chain
  foreach chain [snake_order $cells $chains] {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
      set pin [shift_input $inst]
      $pin disconnect
      $pin connect $previous
      set previous [output_net $inst]
    }
    set out_net [free_output "scan_out\[$index\]"]
    set gate [odb::dbInst_create [ord::get_db_block] $gate_master "scan_out_gate_$index"]
    set gated_net [odb::dbNet_create [ord::get_db_block] "scan_out_gated_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm Y] connect $gated_net
    set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $out_net
    puts $report "$index\t[llength $chain]\t$clock\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
    puts "chain $index: [llength $chain] flops of $clock, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
  }
}
