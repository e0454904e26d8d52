source $::env(CFE_SCAN_STITCH)

# LANE PORTS
# Each lane's pins stand under its quad, a few microns from the quad's own rx
# pins, which the quad buffers inside. A port buffer could stand only in the
# bus channel, 90 um north over the quad, and in run R4 the nets from the die
# pins up to those buffers reached 420 ps of slew at SS. So every rx input
# whose port buffer feeds a single quad pin drives that pin directly, as the
# rx clocks already do.
set block [ord::get_db_block]
set lane_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" || ![regexp {^rx_} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] != 1 } {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }
  set output [[$buffer findITerm Y] getNet]
  set quad_pins [lsearch -all -inline -not [$output getITerms] [$buffer findITerm Y]]
  if { [llength $quad_pins] != 1 || [[[[lindex $quad_pins 0] getInst] getMaster] getName] != "cfe_quad" } {
    continue
  }
  set quad_pin [lindex $quad_pins 0]
  $quad_pin disconnect
  $quad_pin connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr lane_ports
}
puts "Lane ports: $lane_ports port buffers taken out"
if { $lane_ports != 336 } {
  error "expected 336 lane ports with a port buffer, found $lane_ports"
}

# BUS REPEATERS
# A net from the top to two or more quads (the register bus, scan enable and
# test mode) runs about 330 um along the quads' north edges, on top of the
# pins. Run R1 left such nets up to 470 ps of slew at SS: every Steiner point
# of the trunk lay on the quads' pin line, where no buffer may stand, so
# design repair gave up on them. Each such net now takes a BUFx12f in the bus
# channel above each quad pin, chained from the east, where the register bus
# and the test ports come in, so that no stretch is longer than the quad
# pitch. Clock nets are left to the tree. They go in after global placement,
# since the buffer removal at its start takes them out, and detailed placement
# legalizes them.
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeater_lift [ord::microns_to_dbu 3.0]
set repeaters 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set quad_pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] == "cfe_quad" } {
      lappend quad_pins $iterm
    }
  }
  if { [llength $quad_pins] < 2 } {
    continue
  }
  if { [regexp {clk} [[[lindex $quad_pins 0] getMTerm] getName]] } {
    continue
  }
  # Easternmost quad pin first.
  set keyed {}
  foreach iterm $quad_pins {
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend keyed [list [expr { -$x }] $x [$box yMax] $iterm]
  }
  set upstream $net
  set index 0
  foreach entry [lsort -integer -index 0 $keyed] {
    lassign $entry distance x y iterm
    set name "[$net getName]_repeater_$index"
    regsub -all {[\[\]\\]} $name _ name
    set inst [odb::dbInst_create $block $repeater_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $upstream
    [$inst findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    $inst setLocation [expr { $x - [$repeater_master getWidth] / 2 }] [expr { $y + $repeater_lift }]
    $inst setPlacementStatus PLACED
    set upstream $output
    incr index
    incr repeaters
  }
}
puts "Bus repeaters: $repeaters"
