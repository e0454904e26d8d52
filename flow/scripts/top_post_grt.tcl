# LATE CLOCK LEAVES
# The register tree is balanced on the placement estimate, and a few of its
# nets come out of routing far slower than that estimate. In run R8 the net
# under clkbuf_4_11__f_clk_regs fed 19 leaf buffers over 270 um of M4 to M6.
# Its wire took 17 ps on the placement estimate, 60 ps on the global-route
# estimate and 48 ps once extracted, and its driver 43 ps under 60 fF. The
# leaves at its far end clocked 38 port registers of the configuration unit
# and the egress up to 65 ps after the mean arrival at SS (limit 50), and one
# egress leaf left a clock pin at 60.05 ps of slew at TT (limit 60), 65.4 ps
# at SS.
# Here, on the global-route estimate, every port register is measured as
# sign-off measures it: its latency midway between early and late, against
# the mean over all registers (mean_clock_arrival). The leaves that clock a
# port register more than 30 ps after the mean at SS or FF move off their
# parent net to a copy of the parent's driver, placed among them and fed from
# the same net as the parent's driver. They keep as many buffers as before,
# on shorter and lighter wires. A leaf that leaves a clock pin over 60 ps of
# slew at SS gives the far half of its registers to a copy of its own driver
# in the same way. Only the new buffers are legalized, and the late repair
# below then sees the new clock. An earlier clock takes setup slack from the
# paths into those registers, and some of them carry hold buffers that were
# added for the late clock.
set block [ord::get_db_block]
source /opt/signoff/sdc.tcl
set ::eco_port_skew_limit 30.0
set ::eco_clock_slew_limit 60.0

# Latency in ps of a rising edge at an instance pin, midway between early and
# late, as sign-off's clock check takes it.
proc eco_latency { iterm corner } {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $times core_clk $corner] } {
    return ""
  }
  return [expr { [dict get $times core_clk $corner] * 1e12 }]
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc eco_is_register { inst } {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# The registers behind an input port or ahead of an output port.
proc eco_port_registers { } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni $clock_ports } {
      lappend inputs $port
    }
  }
  set found [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [[get_property $path endpoint] instance]
    if { $inst != "NULL" } {
      dict set found [sta::sta_to_db_inst $inst] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set inst [[get_property $path startpoint] instance]
    if { $inst != "NULL" } {
      dict set found [sta::sta_to_db_inst $inst] 1
    }
  }
  set registers {}
  foreach inst [dict keys $found] {
    if { [eco_is_register $inst] } {
      lappend registers $inst
    }
  }
  return $registers
}

# The port registers' worst offsets from the mean at each corner, and the
# leaf nets of those more than limit ps late.
proc eco_port_skew { registers limit } {
  sta::worst_slack_cmd max
  set late [dict create]
  set report {}
  foreach corner {slow fast} {
    set mean [mean_clock_arrival core_clk $corner]
    set worst 0.0
    set worst_name ""
    set over 0
    foreach inst $registers {
      set clock_pin [$inst findITerm CLK]
      set latency [eco_latency $clock_pin $corner]
      if { $latency == "" } {
        continue
      }
      set offset [expr { $latency - $mean }]
      if { abs($offset) > abs($worst) } {
        set worst $offset
        set worst_name [$inst getName]
      }
      if { $offset > $limit } {
        incr over
        dict set late [[$clock_pin getNet] getName] 1
      }
      if { $offset < -$limit } {
        incr over
      }
    }
    lappend report [format "%s: mean %.1f ps, worst %+.1f ps at %s, %d of %d over %s ps" \
      $corner $mean $worst $worst_name $over [llength $registers] $limit]
  }
  return [list [dict keys $late] $report]
}

proc eco_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The worse of a pin's rise and fall slew, in ps, at SS, where it is highest.
proc eco_pin_slew { name } {
  set pin [sta::find_pin $name]
  return [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
}

proc eco_clock_slews { } {
  set slews {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [eco_is_register $inst] } {
      lappend slews [list [format %.1f [eco_pin_slew [$inst getName]/CLK]] [$inst getName]]
    }
  }
  return [lrange [lsort -real -decreasing -index 0 $slews] 0 2]
}

# A copy of the buffer that drives iterms' net, fed from the same net as that
# buffer, placed at the iterms' centre, and driving the iterms.
proc eco_copy_driver { driver iterms name } {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [eco_center $iterm] iterm_x iterm_y
    incr x $iterm_x
    incr y $iterm_y
  }
  set inst [odb::dbInst_create $block [$driver getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect [[$driver findITerm A] getNet]
  [$inst findITerm Y] connect $output
  $inst setLocation [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]
  $inst setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  return $inst
}

estimate_parasitics -global_routing
set ::eco_registers [eco_port_registers]
puts "Late clock leaves: [llength $::eco_registers] port registers"
foreach line [lindex [eco_port_skew $::eco_registers $::eco_port_skew_limit] 1] {
  puts "Late clock leaves: before, $line"
}
puts "Late clock leaves: before, highest clock pin slews at SS: [eco_clock_slews]"

global_route -start_incremental
set new_insts {}
set touched {}

# The late leaf drivers, grouped by the net that feeds them.
set by_parent [dict create]
foreach leaf_name [lindex [eco_port_skew $::eco_registers $::eco_port_skew_limit] 0] {
  set leaf_driver [eco_driver [$block findNet $leaf_name]]
  if { $leaf_driver == "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]] } {
    puts "Late clock leaves: $leaf_name has no buffer for a driver, left as it is"
    continue
  }
  set leaf_input [[$leaf_driver getInst] findITerm A]
  dict lappend by_parent [[$leaf_input getNet] getName] $leaf_input
}
dict for {parent_name leaf_inputs} $by_parent {
  set parent_driver [eco_driver [$block findNet $parent_name]]
  if { $parent_driver == "NULL" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]] } {
    puts "Late clock leaves: $parent_name has no buffer for a driver, its leaves left as they are"
    continue
  }
  set copy [eco_copy_driver [$parent_driver getInst] $leaf_inputs [[$parent_driver getInst] getName]_late]
  lappend new_insts $copy
  lappend touched $parent_name
  puts "Late clock leaves: [llength $leaf_inputs] leaves off $parent_name onto [$copy getName]:\
    [lmap iterm $leaf_inputs { [$iterm getInst] getName }]"
}

# Leaves with a clock pin over the slew limit, each split once.
foreach inst [$block getInsts] {
  if { ![eco_is_register $inst] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set slew [eco_pin_slew [$inst getName]/CLK]
  if { [$net getName] in $touched || $slew <= $::eco_clock_slew_limit } {
    continue
  }
  set driver [eco_driver $net]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    puts [format "Late clock leaves: %s at %.1f ps of slew, its net has no buffer for a driver" [$inst getName] $slew]
    continue
  }
  lassign [eco_center $driver] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [eco_center $iterm] x y
      lappend sinks [list [expr { abs($x - $driver_x) + abs($y - $driver_y) }] $iterm]
    }
  }
  set far [lmap sink [lrange [lsort -integer -index 0 $sinks] [expr { [llength $sinks] / 2 }] end] { lindex $sink 1 }]
  set copy [eco_copy_driver [$driver getInst] $far [[$driver getInst] getName]_split]
  lappend new_insts $copy
  lappend touched [$net getName]
  puts [format "Late clock leaves: %s at %.1f ps of slew at SS, %d of %d sinks of %s onto %s" \
    [$inst getName] $slew [llength $far] [llength $sinks] [$net getName] [$copy getName]]
}

# Only the new buffers move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if { $inst ni $new_insts && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_leaves.rpt
# The edits above were made on the database, outside the resizer, and leave
# its parasitics marked stale (EST-0104 in the repair below); a placement
# estimate clears that mark before the global-route estimate is made again.
estimate_parasitics -placement
estimate_parasitics -global_routing
foreach line [lindex [eco_port_skew $::eco_registers $::eco_port_skew_limit] 1] {
  puts "Late clock leaves: after, $line"
}
puts "Late clock leaves: after, highest clock pin slews at SS: [eco_clock_slews]"

# LATE REPAIR AT GLOBAL ROUTE
# ORFS repairs slew and capacitance before its timing repair at this stage,
# and the hold buffers that follow are never checked again. Design and timing
# repair run once more here, each followed by legalization and an
# incremental route of the changed nets, as ORFS does.
global_route -start_incremental

# CONFIGURATION AND SCAN INPUT DELAY
# Flat across both levels, the configuration and scan inputs count from the
# mean clock arrival over the quads' registers as well as the top's. At FF
# in shift that reference sat about 40 ps ahead of the top's mean in run R9,
# and flat hold missed by up to 11.4 ps there. Each register behind one of
# those inputs takes a BUFx2 delay buffer at its data pin, about 15 ps at FF,
# which their setup slack (over 180 ps at SS) covers.
set delay_pins [dict create]
foreach port [get_ports {cfg_req_data* scan_in_*}] {
  foreach path [find_timing_paths -from $port -path_delay min -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set inst [$pin instance]
    if { $inst != "NULL" && [eco_is_register [sta::sta_to_db_inst $inst]] } {
      dict set delay_pins [get_full_name $pin] $pin
    }
  }
}
# insert_buffer crashes naming its own buffer in this flat netlist, so
# each buffer and net is named here.
set index 0
dict for {name pin} $delay_pins {
  incr index
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name input_delay_$index -net_name input_delay_${index}_net
}
puts "Input delay: [dict size $delay_pins] register pins behind configuration and scan inputs"

# CONSTANT QUAD OUTPUTS
# csr_rdata[31:16] of the quad are tied low inside it and have no arc in its
# views, so design repair sees no driver on their nets and leaves them as
# they are. In run Q1 one of them ran unbuffered to a register 220 um away
# and read 396 ps of slew. Each such net gets a buffer at the quad's pin.
set index 0
foreach quad [get_cells -filter "ref_name == cfe_quad"] {
  foreach pin [get_pins -of_objects $quad -filter "direction == output"] {
    if { [llength [get_timing_edges -to $pin]] > 0 } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if { [llength $loads] == 0 } {
      continue
    }
    set box [[$block findITerm [get_full_name $pin]] getBBox]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    incr index
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
      -buffer_name constant_output_$index -net_name constant_output_${index}_net
  }
}
puts "Constant quad outputs: $index nets buffered at the quad's pin"

repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_late_design.rpt
estimate_parasitics -global_routing

# In run Q1 the setup repair here met the configuration inputs by taking out
# 160 buffers, among them the ones that design repair had just put on long
# input nets, and left ten pins at up to 703 ps of slew. It keeps every
# buffer now, and design repair runs once more after it.
global_route -start_incremental
repair_timing_helper -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_late_timing.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_late_slew.rpt
estimate_parasitics -global_routing

puts "After late repair:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
