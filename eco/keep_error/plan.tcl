set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/clock.tcl
source flow/common/finish.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# release 2.1's routed top as it was released
extract_routed plan

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "plan: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "plan: no net $name"
  }
  return $net
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "plan: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "plan: [$net getName] has no cell driver"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the buffered copy of an input port: the output of the one buffer on its net
proc buffered_input {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [loads_of $net]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "plan: $port does not drive exactly one buffer"
  }
  return [net_of [[lindex $loads 0] getInst] Y]
}

# spare groups of release 2.1, from its spare list
set groups {}
set channel [open $::env(SPARE_LIST)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] group instance cell kind
  dict lappend groups $group $instance
}
close $channel

proc group_centre {group} {
  global groups
  set xs {}
  set ys {}
  foreach name [dict get $groups $group] {
    lassign [centre [find_inst $name]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# the group with the least summed distance to a list of points
proc nearest_group {points} {
  global groups
  set best {}
  foreach group [dict keys $groups] {
    set at [group_centre $group]
    set sum 0
    foreach point $points {
      incr sum [manhattan $at $point]
    }
    if {![llength $best] || $sum < [lindex $best 1]} {
      set best [list $group $sum]
    }
  }
  return [lindex $best 0]
}

# nets at the ingest port
# in_tkeep[0] has no load yet; the others are taken after their port buffers,
# and the transfer is the ingest's own AND of in_tvalid and in_tready
set keep0 [[$block findBTerm {in_tkeep[0]}] getNet]
if {[llength [loads_of $keep0]] != 0} {
  error "plan: in_tkeep\[0\] already has a load"
}
set keep15 [buffered_input {in_tkeep[15]}]
set last [buffered_input in_tlast]
set valid [buffered_input in_tvalid]
set ready_driver [driver_of [[$block findBTerm in_tready] getNet]]
set ready [net_of $ready_driver A]
set transfer ""
foreach iterm [loads_of $valid] {
  set inst [$iterm getInst]
  if {[string match AND2* [[$inst getMaster] getName]]} {
    set other [expr {[$iterm getMTerm] eq [[$inst getMaster] findMTerm A] ? "B" : "A"}]
    if {[net_of $inst $other] eq $ready} {
      set transfer [net_of $inst Y]
    }
  }
}
if {$transfer eq ""} {
  error "plan: no AND of in_tvalid and in_tready"
}

# nets in the register block
# Synthesis names of release 2.1's netlist, which the equivalence runs prove:
# the clear strobe (a CLEAR performed), and the address decodes that are low
# only for addresses 0 to 3 and only for addresses 3, 7, 11 and 15. The read
# value of bit 4 is pin A1 of the cell that loads done_rdata[4] on a read,
# and a NAND of two terms drives it.
set clear [find_net u_regport/u_regs/_0329_]
set address_high [find_net u_regport/u_regs/_0132_]
set address_low [find_net u_regport/u_regs/_0135_]
set status_flop [find_inst {u_regport/u_regs/done_rdata[4]$_DFFE_PP_}]
set read_mux [driver_of [net_of $status_flop D]]
set read_value [net_of $read_mux A1]
if {![string match AO32* [[$read_mux getMaster] getName]] || [net_of $read_mux A2] ne [net_of $read_mux A3]} {
  error "plan: the read select of done_rdata\[4\] is not as release 2.1 has it"
}
set read_nand [driver_of $read_value]
if {![string match NAND2* [[$read_nand getMaster] getName]]} {
  error "plan: the read value of done_rdata\[4\] does not come from a NAND"
}
set read_term [net_of $read_nand B]
if {![string match INV* [[[driver_of $clear] getMaster] getName]]} {
  error "plan: [$clear getName] is not the clear strobe of release 2.1"
}

# groups
# one by the ingest pins and one by the register block
set keep0_pin [[lindex [[$block findBTerm {in_tkeep[0]}] getBPins] 0] getBBox]
set ingest_points [list [list [expr {([$keep0_pin xMin] + [$keep0_pin xMax]) / 2}] [expr {([$keep0_pin yMin] + [$keep0_pin yMax]) / 2}]]]
foreach net [list $keep15 $last $transfer] {
  lappend ingest_points [centre [driver_of $net]]
}
set register_points [list [centre $read_nand]]
foreach net [list $clear $address_high $address_low] {
  lappend register_points [centre [driver_of $net]]
}
set ingest_group [nearest_group $ingest_points]
set register_group [nearest_group $register_points]

# the flag's flop
# Candidates are the reset flops of the groups within 40 um of the ingest
# group. Each one's clock arrival is compared with the mean over the top's
# registers, which the port budgets count from, at both corners. The nearest
# flop within 10 ps of the mean at both corners is taken, else the one
# nearest the mean at its worse corner. The table also tells whether the
# flop's output net has wire on M6 and above, which the change then routes
# at the plain spacing.
source eco/keep_error/upper_wire.tcl
set upper_nets [read_upper_nets $::env(IN_DEF)]
set arrivals [register_arrivals clk]
set means {}
dict for {corner pins} $arrivals {
  set own [dict filter $pins script {pin time} {expr {![string match u_de/* $pin]}}]
  dict set means $corner [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
}
set ingest_at [group_centre $ingest_group]
set table [open $build/arrivals.tsv w]
puts $table "group\tinstance\tdistance_um\tqn_upper_wire\t[join [lmap corner [dict keys $means] {string cat $corner _arrival_ps}] \t]\t[join [lmap corner [dict keys $means] {string cat $corner _from_mean_ps}] \t]"
set best {}
foreach group [dict keys $groups] {
  set flop spare_${group}_rsff
  set distance [manhattan [group_centre $group] $ingest_at]
  if {$distance > 40 * $dbu} {
    continue
  }
  set times {}
  set gaps {}
  dict for {corner mean} $means {
    set time [dict get $arrivals $corner $flop/CLK]
    lappend times [format %.1f $time]
    lappend gaps [format %.1f [expr {$time - $mean}]]
  }
  set upper [dict exists $upper_nets [[net_of [find_inst $flop] QN] getName]]
  puts $table [format "%s\t%s\t%.1f\t%s\t%s\t%s" $group $flop [expr {$distance / double($dbu)}] [expr {$upper ? "yes" : "no"}] \
    [join $times \t] [join $gaps \t]]
  set score [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
  set score [expr {$score <= 10.0 ? 0.0 : $score}]
  if {![llength $best] || $score < [lindex $best 1] || ($score == [lindex $best 1] && $distance < [lindex $best 2])} {
    set best [list $group $score $distance]
  }
}
dict for {corner mean} $means {
  puts $table [format "mean\t%s\t\t\t%.1f" $corner $mean]
}
close $table
set flop_group [lindex $best 0]
set flop [find_inst spare_${flop_group}_rsff]
set flop_mux [find_inst spare_${flop_group}_rsff__scan_mux]
puts "plan: ingest group $ingest_group, register group $register_group, flag spare_${flop_group}_rsff"

# the flag's reset
# core_rst_n after the scan-mode bypass, at the leaf of its buffer tree that
# is nearest the flop among those with no wire on M6 and above
set reset_root [net_of [find_inst u_reset_sync/u_bypass/u_bypass] Y]
set leaves {}
set queue [list $reset_root]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend queue [net_of $inst Y]
    } elseif {[[$iterm getMTerm] getName] eq "RESETN"} {
      dict set leaves [$net getName] [$inst getName]
    }
  }
}
set flop_at [centre $flop]
set reset_leaf ""
dict for {name inst} $leaves {
  if {[dict exists $upper_nets $name]} {
    continue
  }
  set distance [manhattan [centre [find_inst $inst]] $flop_at]
  if {$reset_leaf eq "" || $distance < $nearest} {
    set reset_leaf $name
    set nearest $distance
  }
}

# connections
# instance, pin, net before, net after; a new net is made by the change
set plan [open $build/plan.tsv w]
puts $plan "instance\tcell\tpin\tbefore\tafter\tfunction"
proc use {inst pin net function} {
  global plan
  set inst [find_inst $inst]
  set before [$inst findITerm $pin]
  set before [expr {[$before getNet] eq "NULL" ? "" : [[$before getNet] getName]}]
  set after [expr {[string match keep_error_* $net] ? $net : [$net getName]}]
  if {$after eq $before} {
    return
  }
  puts $plan "[$inst getName]\t[[$inst getMaster] getName]\t$pin\t$before\t$after\t$function"
}
set ingest spare_${ingest_group}
set register spare_${register_group}
set high_ingest [find_net ${ingest}_high]

# fault term and next value by the ingest pins
# in_tkeep[0] takes two buffers: with one, its hold slack at FF was 8.5 ps,
# the least of the whole top
use ${ingest}_buf2 A $keep0 "port buffer of in_tkeep\[0\]"
use ${ingest}_buf2 Y keep_error_keep0_port "port buffer of in_tkeep\[0\]"
use ${ingest}_buf4 A keep_error_keep0_port "hold delay of in_tkeep\[0\]"
use ${ingest}_buf4 Y keep_error_keep0 "hold delay of in_tkeep\[0\]"
use ${ingest}_oai21 A1 $last "fault: !in_tkeep\[0\] | !in_tlast & !in_tkeep\[15\]"
use ${ingest}_oai21 A2 $keep15 "fault"
use ${ingest}_oai21 B keep_error_keep0 "fault"
use ${ingest}_oai21 Y keep_error_fault "fault"
use ${ingest}_nor2 A [net_of $flop QN] "hold: flag & !clear"
use ${ingest}_nor2 B keep_error_clear "hold"
use ${ingest}_nor2 Y keep_error_hold "hold"
use ${ingest}_ao22 A1 $transfer "next: transfer & fault | hold"
use ${ingest}_ao22 A2 keep_error_fault "next"
use ${ingest}_ao22 B1 keep_error_hold "next"
use ${ingest}_ao22 B2 $high_ingest "next"
use ${ingest}_ao22 Y keep_error_next "next"
use ${ingest}_inv2 A [net_of $flop QN] "flag to the register block"
use ${ingest}_inv2 Y keep_error_flag "flag to the register block"

# the flag
use [$flop_mux getName] A1 keep_error_next "functional input of the scan multiplexer"
use [$flop getName] RESETN [find_net $reset_leaf] "reset by core_rst_n"

# address decode and read value by the register block
# The flag joins the read value at the input of its NAND, whose output net
# has wire on M6: the term at B is gated to NAND(a, b & !(address 3 & flag)),
# which is the read value or address 3 and flag.
use ${register}_buf4 A $clear "clear strobe to the ingest group"
use ${register}_buf4 Y keep_error_clear "clear strobe to the ingest group"
use ${register}_nor2 A $address_high "address 3"
use ${register}_nor2 B $address_low "address 3"
use ${register}_nor2 Y keep_error_address "address 3"
use ${register}_inv1 A $read_term "read term, inverted"
use ${register}_inv1 Y keep_error_term "read term, inverted"
use ${register}_aoi21 A1 keep_error_address "read term unless address 3 and flag"
use ${register}_aoi21 A2 keep_error_flag "read term unless address 3 and flag"
use ${register}_aoi21 B keep_error_term "read term unless address 3 and flag"
use ${register}_aoi21 Y keep_error_read "read term unless address 3 and flag"
use [$read_nand getName] B keep_error_read "read value bit 4: old value or address 3 and flag"
close $plan
