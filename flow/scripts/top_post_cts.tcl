set block [ord::get_db_block]

# Late arrival of a rising clock edge at one corner, in ps. Arrivals are
# brought up to date first, since the netlist changes between calls.
proc corner_rise { iterm corner } {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> path_corner] && $path_corner == $corner } {
      set time [expr { [$path arrival] * 1e12 }]
      if { $latest == "" || $time > $latest } {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The register behind a net, looking through buffers and inverters.
proc register_behind { net } {
  while { $net != "NULL" } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { [$inst findITerm CLK] != "NULL" } {
      return $inst
    }
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / max([llength $values], 1) }]
}

proc center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A clock buffer driven from net, its output on a new net, placed at x y (dbu).
proc clock_buffer { net master name x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  return $output
}

# A delay buffer between net and the given loads, placed at the first load
# or at the driver of net.
proc delay_loads { net loads name { master BUFx4_ASAP7_75t_L } { at_driver 0 } } {
  lassign [center [expr { $at_driver ? [net_driver $net] : [lindex $loads 0] }]] x y
  set output [clock_buffer $net $master $name $x $y]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  return $output
}

# PROPAGATED CLOCKS
set ::clock_tree_built 1
source $::env(CFE_SDC)

# CLOCK MUX
foreach place $::cfe_mux_places {
  lassign $place name x y
  set inst [$block findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CLOCK ROOT
# The mux is a weak AO22x2, so it drives one BUFx12 beside it, and that buffer
# drives the tree and the quads' branches.
set mux_output [[$block findInst u_core_clock_mux.u_mux] findITerm Y]
lassign [center $mux_output] mux_x mux_y
set loads {}
foreach iterm [[$mux_output getNet] getITerms] {
  if { $iterm != $mux_output } {
    lappend loads $iterm
  }
}
set root [clock_buffer [$mux_output getNet] BUFx12_ASAP7_75t_SL clock_root $mux_x $mux_y]
foreach load $loads {
  $load disconnect
  $load connect $root
}

# SLOW CLOCK NETS
# A tree net whose loads see more than 220 ps of slew on this estimate is
# split: the half of its loads farther from its driver moves to a BUFx12 at
# their centre. In run R7 one net of the register tree fed 20 leaf buffers
# spread over 120 um, read 281 ps here and 340 ps after routing (limit 320).
# This comes ahead of the trims below, which balance what it delays.
proc worst_load_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr { max($worst, [get_property $pin $property]) }]
    }
  }
  return $worst
}

estimate_parasitics -placement
set slow_nets {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if { [$net getSigType] == "CLOCK" && $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] \
    && [worst_load_slew $net] > 220 } {
    lappend slow_nets $net
  }
}
foreach net $slow_nets {
  lassign [center [net_driver $net]] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [center $iterm] x y
      lappend loads [list [expr { abs($x - $driver_x) + abs($y - $driver_y) }] $x $y $iterm]
    }
  }
  set far [lrange [lsort -integer -index 0 $loads] [expr { [llength $loads] / 2 }] end]
  set far_x [expr { [tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / [llength $far] }]
  set far_y [expr { [tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / [llength $far] }]
  regsub -all {[^A-Za-z0-9_]} [$net getName] _ name
  set output [clock_buffer $net BUFx12_ASAP7_75t_SL ${name}_split $far_x $far_y]
  foreach load $far {
    set iterm [lindex $load 3]
    $iterm disconnect
    $iterm connect $output
  }
}
puts "Slow clock nets: [llength $slow_nets] split"

# EARLY LEAVES
# The tree builder leaves a few leaf buffers of the register tree well ahead
# of the rest. In run R5 twelve ungated leaves of about 16 registers each sat
# 20 to 27 ps ahead of the ungated mean at SS after routing. Each ungated leaf
# whose registers are more than 12 ps ahead of that mean takes a BUFx4 delay
# buffer at its input, a round at a time. This comes first, because the SRAM
# taps below are placed against their leaves.
proc behind_gate { iterm } {
  set inst [$iterm getInst]
  while { [string match BUF* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return 0
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
  }
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register { inst } {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

estimate_parasitics -placement
set leaf_drivers {}
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  if { [$output getNet] == "NULL" || [[$output getNet] getSigType] != "CLOCK" || [behind_gate $output] } {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] && [is_register [$iterm getInst]] } {
      lappend leaf_drivers $output
      break
    }
  }
}
proc leaf_registers { driver } {
  set pins {}
  foreach iterm [[$driver getNet] getITerms] {
    if { [$iterm isInputSignal] && [is_register [$iterm getInst]] } {
      lappend pins $iterm
    }
  }
  return $pins
}
set leaf_mean [mean [concat {*}[lmap driver $leaf_drivers { lmap iterm [leaf_registers $driver] { corner_rise $iterm slow } }]]]
set leaf_delays 0
for { set round 1 } { $round <= 3 } { incr round } {
  set moved 0
  foreach driver $leaf_drivers {
    if { [mean [lmap iterm [leaf_registers $driver] { corner_rise $iterm slow }]] > $leaf_mean - 12 } {
      continue
    }
    set input [[$driver getInst] findITerm A]
    delay_loads [$input getNet] [list $input] [[$driver getInst] getName]_delay_$round
    incr moved
  }
  if { $moved == 0 } {
    break
  }
  incr leaf_delays $moved
  estimate_parasitics -placement
}
puts [format "Early leaves: %d leaves, %d delay buffers, ungated registers at %.1f ps at SS" \
  [llength $leaf_drivers] $leaf_delays $leaf_mean]

# MACRO CLOCK PINS
# Each SRAM clock pin gets a BUFx12 of its own beside the pin. It is fed from
# the tree net whose arrival at SS lies closest below 65 ps ahead of the leaf
# that clocks most of the registers on that port's inputs, within 40 um of the
# pin, or within 100 um where no nearer net is early enough. With the BUFx12
# and its wire that leaves the pin about 40 ps ahead of those registers at SS
# and 27 ps at FF, where the registers' clock-to-output covers most of the
# macro's 50 ps hold. The lead is set at SS because skew across both levels is
# judged there: run R4 set it at FF, and the pins then sat up to 100 ps ahead
# of their registers at SS.
# A tap behind an ICG would clock the SRAM only while that gate is enabled, so
# buffers in a gated branch are no candidates. R1 tapped u_qbuf_3's SRAMs so,
# and its final netlist lost their reads and writes in simulation.
set taps {}
foreach iterm [$block getITerms] {
  if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != "CLOCK" } {
    continue
  }
  if { [string match BUF* [[[$iterm getInst] getMaster] getName]] && ![behind_gate $iterm] } {
    lappend taps [list $iterm [center $iterm] [corner_rise $iterm slow]]
  }
}

set macro_taps {}
foreach entry $::cfe_macro_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set side [string index $pin_name 0]
  set leaves [dict create]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [string index [[$iterm getMTerm] getName] 0] != $side } {
      continue
    }
    set register [register_behind [$iterm getNet]]
    if { $register != "NULL" } {
      dict incr leaves [[[$register findITerm CLK] getNet] getName]
    }
  }
  if { [dict size $leaves] == 0 } {
    error "no register drives the $side inputs of $inst_name"
  }
  set leaf [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]]
  set target [expr { [corner_rise [net_driver $leaf] slow] - 65 }]
  set pin [$inst findITerm $pin_name]
  lassign [center $pin] x y
  set best {}
  foreach reach {40.0 100.0} {
    foreach tap $taps {
      lassign $tap driver place arrival
      lassign $place tap_x tap_y
      if { abs($tap_x - $x) + abs($tap_y - $y) > [ord::microns_to_dbu $reach] } {
        continue
      }
      set score [expr { $arrival <= $target ? $target - $arrival : 1000 + $arrival - $target }]
      if { $best == {} || $score < [lindex $best 0] } {
        set best [list $score $driver]
      }
    }
    if { $best != {} && [lindex $best 0] < 1000 } {
      break
    }
  }
  if { $best == {} } {
    error "no clock net within 100 um of $inst_name/$pin_name"
  }
  $pin connect [clock_buffer [[lindex $best 1] getNet] BUFx12_ASAP7_75t_SL ${inst_name}_${pin_name}_buffer $x $y]
  lappend macro_taps [list $pin $leaf]
}
estimate_parasitics -placement

# A pin that lands more than 50 ps ahead of its leaf at SS takes BUFx4 delay
# buffers ahead of it, a round at a time. In run R1 the taps within reach left
# some pins up to 117 ps ahead.
set tap_delays 0
for { set round 1 } { $round <= 6 } { incr round } {
  set moved 0
  foreach tap $macro_taps {
    lassign $tap pin leaf
    if { [corner_rise [net_driver $leaf] slow] - [corner_rise $pin slow] > 50 } {
      delay_loads [$pin getNet] [list $pin] [[$pin getInst] getName]_[[$pin getMTerm] getName]_delay_$round
      incr moved
    }
  }
  if { $moved == 0 } {
    break
  }
  incr tap_delays $moved
  estimate_parasitics -placement
}
puts "Post-CTS: $tap_delays delay buffers on macro clock pins"
foreach tap $macro_taps {
  lassign $tap pin leaf
  puts [format "Post-CTS: %s/%s %.0f ps ahead of %s at SS, %.0f ps at FF" [[$pin getInst] getName] [[$pin getMTerm] getName] \
    [expr { [corner_rise [net_driver $leaf] slow] - [corner_rise $pin slow] }] [$leaf getName] \
    [expr { [corner_rise [net_driver $leaf] fast] - [corner_rise $pin fast] }]]
}

# GATED BRANCHES
# The tree builder balances each ICG's clock pin, not the registers behind it,
# against the ungated registers, so the gated registers arrive early. Each ICG
# whose registers are more than 10 ps ahead of the ungated mean at SS takes
# delay buffers at its clock input, a round at a time. With 15 ps, run R4 left
# 316 gated registers 20 ps ahead of the ungated mean after routing.
proc gate_registers { gate } {
  return [clock_sinks [[$gate findITerm GCLK] getNet]]
}

proc clock_sinks { net } {
  set sinks {}
  if { $net == "NULL" } {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm Y] getNet]]]
    } elseif { [[$iterm getMTerm] getName] == "CLK" } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

estimate_parasitics -placement
set gates {}
set gated {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
    foreach iterm [gate_registers $inst] {
      dict set gated [[$iterm getInst] getName] 1
    }
  }
}
set ungated {}
foreach inst [$block getInsts] {
  if { [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] && ![dict exists $gated [$inst getName]] } {
    lappend ungated [$inst findITerm CLK]
  }
}
set ungated_mean [mean [lmap iterm $ungated { corner_rise $iterm slow }]]
set gate_delays 0
for { set round 1 } { $round <= 10 } { incr round } {
  set moved 0
  foreach gate $gates {
    set registers [gate_registers $gate]
    if { [llength $registers] == 0 || [mean [lmap iterm $registers { corner_rise $iterm slow }]] > $ungated_mean - 10 } {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    delay_loads [$clock_pin getNet] [list $clock_pin] [$gate getName]_delay_$round
    incr moved
  }
  if { $moved == 0 } {
    break
  }
  incr gate_delays $moved
  estimate_parasitics -placement
}
puts [format "Gated branches: %d ICGs, %d delay buffers, ungated registers at %.1f ps at SS" \
  [llength $gates] $gate_delays $ungated_mean]

# QUAD CLOCK BRANCHES
# The quads' core_clk pins hang on a balanced tree of BUFx12 repeaters in the
# bus channel: a trunk from the root to the middle of the quad row, two equal
# arms to the middle of each pair of quads, and four equal legs down to the
# pins, with a repeater every 40 um or less. Every branch then has the same
# wire and the same cells at every corner. Run R4 gave each quad a chain of its
# own length, balanced by delay buffers on the placement estimate, and after
# routing quad 1 arrived 20 ps ahead of quad 0.
proc repeater_path { net name from to step } {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set vertical [expr { abs($to_y - $from_y) }]
  set length [expr { $vertical + abs($to_x - $from_x) }]
  set count [expr { max(1, int(ceil(double($length) / $step))) }]
  for { set index 1 } { $index <= $count } { incr index } {
    set distance [expr { double($length) * $index / $count }]
    if { $distance <= $vertical } {
      set x $from_x
      set y [expr { $from_y + ($to_y > $from_y ? 1 : -1) * $distance }]
    } else {
      set x [expr { $from_x + ($to_x > $from_x ? 1 : -1) * ($distance - $vertical) }]
      set y $to_y
    }
    set net [clock_buffer $net BUFx12_ASAP7_75t_SL ${name}_$index $x $y]
  }
  return [list $net $count]
}

set step [ord::microns_to_dbu 40.0]
set quad_pins {}
foreach quad_name $::cfe_quad_clock_pins {
  set pin [[$block findInst $quad_name] findITerm core_clk]
  lappend quad_pins [list $quad_name $pin {*}[center $pin]]
}
set quad_pins [lsort -integer -index 2 $quad_pins]
if { [llength $quad_pins] != 4 } {
  error "expected four quad clock pins, found [llength $quad_pins]"
}
set channel_y [expr { [lindex $quad_pins 0 3] + [ord::microns_to_dbu 3.0] }]
set pair_x {}
foreach pair {{0 1} {2 3}} {
  lappend pair_x [expr { ([lindex $quad_pins [lindex $pair 0] 2] + [lindex $quad_pins [lindex $pair 1] 2]) / 2 }]
}
set middle_x [expr { ([lindex $pair_x 0] + [lindex $pair_x 1]) / 2 }]
lassign [repeater_path $root quad_clock_trunk [list $mux_x $mux_y] [list $middle_x $channel_y] $step] trunk trunk_count
foreach pair {{0 1} {2 3}} side {0 1} {
  set arm_x [lindex $pair_x $side]
  lassign [repeater_path $trunk quad_clock_arm_$side [list $middle_x $channel_y] [list $arm_x $channel_y] $step] arm arm_count
  foreach index $pair {
    lassign [lindex $quad_pins $index] quad_name pin pin_x pin_y
    lassign [repeater_path $arm ${quad_name}_clock [list $arm_x $channel_y] [list $pin_x $channel_y] $step] leg leg_count
    $pin connect $leg
  }
}
puts "Quad clock: $trunk_count repeaters in the trunk, $arm_count in each arm, $leg_count in each leg"

# A pin that still arrives more than 8 ps before the latest takes a BUFx4 delay
# buffer, about 15 ps at SS, until none does.
estimate_parasitics -placement
set arrivals [dict create]
foreach quad_name $::cfe_quad_clock_pins {
  dict set arrivals $quad_name [corner_rise [[$block findInst $quad_name] findITerm core_clk] slow]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set delays 0
foreach quad_name $::cfe_quad_clock_pins {
  set pin [[$block findInst $quad_name] findITerm core_clk]
  set count 0
  while { [corner_rise $pin slow] < $latest - 8 && $count < 4 } {
    incr count
    delay_loads [$pin getNet] [list $pin] ${quad_name}_clock_delay_$count
    estimate_parasitics -placement
  }
  incr delays $count
}
set arrivals [lmap quad_name $::cfe_quad_clock_pins { format %.0f [corner_rise [[$block findInst $quad_name] findITerm core_clk] slow] }]
puts "Quad clock: $delays delay buffers, pins at $arrivals ps at SS"

# BLOCK LATENCY
# The quads' registers sit the quad's own mean latency behind its core_clk pin.
# The top's tree has long wires and scales less than the quads' trees between
# corners, so it can match them at one corner only. Its registers are set late
# at SS by as much as they are early at FF, which leaves hold across the quad
# boundary to the clock-to-output and wire at both corners. Delay buffers go
# ahead of the whole tree, or ahead of every quad pin. Those ahead of the tree
# are BUFx12 beside the root, since a weaker one would slow the register and
# the gate trees unequally on the long wires to their roots.
# The estimate here is not what routing gives, so the top's registers are set
# late on the estimate by the allowance that CFE_TOP_CLOCK_ALLOWANCE gives for
# each corner.
set ::block_latency [dict create]
foreach file_name $::env(CFE_BLOCK_LATENCY) {
  regexp {_([a-z]+)\.latency$} $file_name -> corner
  set latency_file [open $file_name]
  foreach line [split [read $latency_file] "\n"] {
    if { [llength $line] == 3 } {
      dict set ::block_latency $corner [lindex $line 0] [lindex $line 2]
    }
  }
  close $latency_file
}

proc quad_registers { corner } {
  set block [ord::get_db_block]
  set pins [lmap quad_name $::cfe_quad_clock_pins { corner_rise [[$block findInst $quad_name] findITerm core_clk] $corner }]
  return [expr { [mean $pins] + [dict get $::block_latency $corner core_clk] }]
}

proc top_registers { corner } {
  set values {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] } {
      set value [corner_rise [$inst findITerm CLK] $corner]
      if { $value != "" } {
        lappend values $value
      }
    }
  }
  return [mean $values]
}

proc boundary_offset { } {
  set offsets {}
  foreach corner {slow fast} allowance $::env(CFE_TOP_CLOCK_ALLOWANCE) {
    lappend offsets [expr { [top_registers $corner] - [quad_registers $corner] - $allowance }]
  }
  return $offsets
}

set offsets [boundary_offset]
puts [format "Block latency: top registers %+.1f ps from their target at SS, %+.1f ps at FF" {*}$offsets]
set tree_net $root
set tree_delays 0
while { [mean $offsets] < -10 && $tree_delays < 20 } {
  set loads {}
  foreach iterm [$tree_net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] getName] != "quad_clock_trunk_1" } {
      lappend loads $iterm
    }
  }
  incr tree_delays
  set tree_net [delay_loads $tree_net $loads clock_tree_delay_$tree_delays BUFx12_ASAP7_75t_SL 1]
  estimate_parasitics -placement
  set offsets [boundary_offset]
}
set trunk_delays 0
while { [mean $offsets] > 10 && $trunk_delays < 10 } {
  incr trunk_delays
  set trunk_input [[$block findInst quad_clock_trunk_1] findITerm A]
  delay_loads [$trunk_input getNet] [list $trunk_input] quad_clock_delay_$trunk_delays BUFx12_ASAP7_75t_SL 1
  estimate_parasitics -placement
  set offsets [boundary_offset]
}
puts [format "Block latency: %d delay buffers ahead of the tree, %d ahead of the quads' trunk, top registers %+.1f ps from their target at SS, %+.1f ps at FF" \
  $tree_delays $trunk_delays {*}$offsets]
puts [format "Block latency: top registers at %.1f ps at SS, %.1f ps at FF" [top_registers slow] [top_registers fast]]

# HOLD REPAIR
# Most of the top's hold buffers go on the SRAMs' inputs and the paths from the
# quads' block ports. In run R6 the repair after the tree stopped at
# repair_timing's default cap of 20% of the instances (RSZ-0060, at 4,313
# buffers), so the shared post-tree script runs it here with a cap of 40%.
rename repair_timing_helper cfe_capped_repair_timing_helper
proc repair_timing_helper { args } {
  cfe_capped_repair_timing_helper -max_buffer_percent 40 {*}$args
}

source $::env(CFE_SCRIPTS)/post_cts.tcl
