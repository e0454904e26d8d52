read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)

# HOLD-EXCEPTED PINS
# The shift SDC's own get_pins patterns, matched here by the same tool that
# applies the exception, give the flops the scan shift simulation must watch.
if {[info exists ::env(CHECK_HOLD_SDC)]} {
  set file [open $::env(CHECK_HOLD_SDC)]
  set constraints [read $file]
  close $file
  if {![regexp {set_false_path -hold -to \[get_pins -hierarchical \{([^\}]*)\}\]} $constraints -> patterns]} {
    puts "Error: no hold false path to get_pins -hierarchical in $::env(CHECK_HOLD_SDC)"
    exit 1
  }
  set file [open $::env(CHECK_NETLIST).hold w]
  foreach pin [get_pins -hierarchical $patterns] {
    puts $file [get_full_name $pin]
  }
  close $file
}
