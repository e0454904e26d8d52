source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_SOURCE)

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

# The layout and constraints are loaded as write_views.tcl loads them for the
# same corner and mode, so that the latencies belong to the view they go into.
set ::env(TIMING_VIEW) 1
set shift [info exists ::env(SHIFT_SDC)]
set ::env(SIGNOFF_MODE) [expr { $shift ? "shift" : "func" }]
set ::clock_tree_built 1
read_sdc [expr { $shift ? $::env(SHIFT_SDC) : $::env(CFE_SDC) }]
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/$stage.spef
if { $shift } {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Liberty values carry no derate, so the level above can apply its own.
unset_timing_derate

# SINKS
# Register clock pins, and every input of a hardened block. OpenSTA counts a
# block's pin as a register clock only where the block launches data on it,
# which leaves out the quads' rx clocks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# ARRIVALS
report_worst_slack -max

# Each sink's earliest and latest propagated clock arrival, less the time of
# the clock edge, for a rise and a fall at the pin.
set output [open $::env(CFE_TREE_FILE) w]
foreach clock [all_clocks] {
  puts $output "clock [get_name $clock] [get_full_name [get_property $clock sources]]"
}
set count 0
foreach pin [dict values $sinks] {
  set vertex [lindex [$pin vertices] 0]
  set cell [[[$pin instance] cell] name]
  set found {}
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark] } {
          continue
        }
        set source [expr { $mark eq "^" ? "rise" : "fall" }]
        set latency [expr { ([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e12 }]
        set key [list $clock $rf $side]
        if { [dict exists $found $key] } {
          set latency [expr { $side eq "min" ? min($latency, [dict get $found $key]) : max($latency, [dict get $found $key]) }]
        }
        dict set found $key $latency
      }
      $paths finish
    }
  }
  dict for {key latency} $found {
    puts $output [format "%s %s %s %s %s %.3f" [get_full_name $pin] $cell {*}$key $latency]
    incr count
  }
}
close $output
if { $count == 0 } {
  error "tree_latency: no clock reaches a sink"
}
puts "tree_latency: $count arrivals at [dict size $sinks] sinks"
