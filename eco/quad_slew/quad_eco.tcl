source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# The routed wires, one read for each corner, as sign-off reads them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_check_types -max_slew -max_capacitance -violators

# SLEW REPAIR BY SIZE
# In run N2 the routed quad read up to 336 ps of slew on a placement buffer's
# net of 113 loads, against the 320 ps limit, where the global-route estimate
# had met it. Every driver whose extracted net reads above the limit less
# 10% takes the next larger cell of its family, one step a round.
proc eco_net_slew { net } {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if { $slew != "" && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

proc eco_larger_cell { master } {
  if { ![regexp {^(.*[^0-9])([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> stem drive fast suffix] } {
    return ""
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${stem}*${suffix}] {
    set name [get_name $cell]
    if { [get_property $cell dont_use] } {
      continue
    }
    if { [regexp "^[string map {. \\.} $stem](\[0-9\]+)(f?)$suffix\$" $name -> other other_fast] && $other > $drive } {
      lappend sizes [list $other $name]
    }
  }
  return [lindex [lsort -integer -index 0 -unique $sizes] 0 1]
}

# The kit's Liberty sets 320 ps as the default maximum transition.
set target [expr { 0.9 * 320 }]
set block [ord::get_db_block]
set resized [dict create]
for { set round 1 } { $round <= 4 } { incr round } {
  set stepped 0
  foreach driver [get_pins -hierarchical -quiet -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $driver]
    if { $net == "" || [sta::is_clock $driver] || [eco_net_slew $net] <= $target } {
      continue
    }
    set inst [$driver instance]
    set larger [eco_larger_cell [get_property $inst ref_name]]
    if { $larger == "" } {
      puts "Slew ECO: [get_full_name $driver] [get_property $inst ref_name] has no larger size"
      continue
    }
    puts "Slew ECO: round $round, [get_full_name $inst] [get_property $inst ref_name] to $larger"
    replace_cell $inst $larger
    dict set resized [get_full_name $inst] 1
    incr stepped
  }
  if { $stepped == 0 } {
    break
  }
}
puts "Slew ECO: [dict size $resized] drivers resized"

# LEGALIZATION
global_route -start_incremental
# Unchanged cells are locked, so only the resized ones and the fill move.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
remove_fillers
foreach inst [$block getInsts] {
  if { ![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect

# ROUTING OF THE CHANGED NETS
# Nets of resized or moved cells lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr { ![dict exists $places $name] || [dict get $places $name] != [$inst getLocation] }]
  if { !$moved && ![dict exists $resized $name] } {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "Slew ECO: [dict size $touched] nets routed again"

# Only the changed nets get new guides, and the router keeps the wires of the
# rest in its first passes.
global_route -end_incremental
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$arguments
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  error "Slew ECO: the design has unrouted nets"
}

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
