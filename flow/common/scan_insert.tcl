# scan flops
# flops with a scan twin are swapped for it; flops with an asynchronous reset
# keep their cell behind a multiplexer, since no scan flop of the kit has one
set block [ord::get_db_block]
set db [ord::get_db]
proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "scan: no cell $name"
  }
  return $found
}
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no net scan_en"
}
set scan_enable_n [odb::dbNet_create $block scan_en_n]
set inverter [odb::dbInst_create $block [master INVx2_ASAP7_75t_R] scan_en_inverter]
[$inverter findITerm A] connect $scan_enable
[$inverter findITerm Y] connect $scan_enable_n

set swapped 0
set muxed 0
set gates 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} $cell - edge drive vt]} {
    set name [$inst getName]
    set new [odb::dbInst_create $block [master SDF${edge}x${drive}_ASAP7_75t_$vt] ${name}__scan]
    foreach pin {D CLK QN} {
      set net [net_of $inst $pin]
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    [$new findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $new rename $name
    incr swapped
  } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_(\w+)$} $cell - vt]} {
    set name [$inst getName]
    set data [net_of $inst D]
    set muxed_data [odb::dbNet_create $block ${name}__scan_d]
    set mux [odb::dbInst_create $block [master AO22x1_ASAP7_75t_R] ${name}__scan_mux]
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $muxed_data
    [$mux findITerm A1] connect $data
    [$mux findITerm A2] connect $scan_enable_n
    [$mux findITerm B2] connect $scan_enable
    [$mux findITerm Y] connect $muxed_data
    incr muxed
  } elseif {[regexp {^ICG} $cell]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
      $test_enable disconnect
      $test_enable connect $scan_enable
      incr gates
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $cell] && ![regexp {^SDF} $cell]} {
    error "scan: $cell ([$inst getName]) has no scan form"
  }
}
puts "scan: $swapped flops swapped for scan flops, $muxed asynchronous flops behind a scan multiplexer, $gates clock gates moved to scan_en"
