source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_SOURCE)

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

# CORNERS names exactly one corner here. The model is written from the
# committed constraints with TIMING_VIEW set, which leaves out the ports'
# driving cell that write_timing_model would add to every arc.
set ::env(TIMING_VIEW) 1
# The views carry the func mode as sign-off reads it, not the flow's extra
# hold targets on the scan ports. A second session with SHIFT_SDC set adds
# the scan ports' arcs of the shift mode.
set shift [info exists ::env(SHIFT_SDC)]
set ::env(SIGNOFF_MODE) [expr { $shift ? "shift" : "func" }]
if { ![string match {[123]_*} $stage] } {
  set ::clock_tree_built 1
}
read_sdc [expr { $shift ? $::env(SHIFT_SDC) : $::env(CFE_SDC) }]
source $::env(LAYER_PARASITICS_FILE)

if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# SHIFT MODE
if { $shift } {
  # OpenSTA passes no clock through the kit's clock gates while SE is held at
  # 1, so every chain through a gated register would go untimed. scan_en is
  # left free instead. It reaches only SE pins and the gates in front of
  # scan_out, so the chains' arcs keep their values.
  unset_case_analysis [get_ports scan_en]

  # write_timing_model relates every arc of a clock to each port the clock is
  # defined on. The quad takes the test clock on scan_clk and core_clk, so each
  # port gets a clock of its own, which keeps every chain's arcs on the port
  # whose tree clocks it.
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if { [llength $sources] > 1 } {
      set period [get_property $clock period]
      foreach port $sources {
        create_clock -name [get_full_name $port] -period $period $port
      }
    }
  }
  if { [info exists ::clock_tree_built] } {
    set_propagated_clock [all_clocks]
  }
}

# The top's tree starts at the quad's pin, so the model keeps no source latency.
set_clock_latency -source 0 [all_clocks]
set library $::env(DESIGN_NAME)_$::env(CORNERS)
set view $::env(RESULTS_DIR)/$library.lib

# The func session's model is the view. The shift session's model lends it the
# scan ports' arcs, each under a condition that only the shift mode meets, so
# that the func mode at the level above sees no new arc.
if { $shift } {
  set shift_view $::env(OBJECTS_DIR)/${library}_shift.lib
  write_timing_model -library_name $library -cell_name $::env(DESIGN_NAME) $shift_view
  exec $::env(PYTHON_EXE) $::env(CFE_SCRIPTS)/merge_scan_arcs.py --cell $::env(DESIGN_NAME) \
    --when "test_mode & scan_en" $view $shift_view scan_in_* scan_out_* >@ stdout 2>@ stderr
  exit
}

write_timing_model -library_name $library -cell_name $::env(DESIGN_NAME) $view
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# CLOCK LATENCY
# Each clock's mean register latency at this corner, midway between early and
# late, then the late mean alone. The top balances its own registers to it.
report_worst_slack -max
set output [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).latency w]
foreach clock [all_clocks] {
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set vertex [lindex [$pin vertices] 0]
    set min_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set max_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $min_path != "NULL" && $max_path != "NULL" } {
      lappend early [expr { [$min_path arrival] * 1e12 }]
      lappend late [expr { [$max_path arrival] * 1e12 }]
    }
  }
  if { [llength $late] } {
    set late_mean [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]
    set middle [expr { ([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2 * [llength $late]) }]
    puts $output [format "%s %.1f %.1f" [get_name $clock] $middle $late_mean]
  }
}
close $output
