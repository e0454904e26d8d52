source $::env(CFE_SCAN_STITCH)

# LANE PORTS
# Each rx input's port buffer goes into the strip under its quad, straight
# between the die pin and the quad pin, and detailed placement legalizes it
# there. Global placement would pull it about as far, but this way none
# strays into the bus channel.
set block [ord::get_db_block]
set strip_y [[$block getCoreArea] yMin]
set lane_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" || ![regexp {^rx_(data|rst_n)_} [$bterm getName]] } {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if { [llength $loads] != 1 } {
    error "rx port [$bterm getName] has [llength $loads] loads, not one port buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2 }]
  $buffer setLocation $x $strip_y
  $buffer setPlacementStatus PLACED
  incr lane_ports
}
puts "Lane ports: $lane_ports port buffers placed under the quads"
if { $lane_ports != 336 } {
  error "expected 336 rx data and reset ports, found $lane_ports"
}

# SCAN OUTPUT NETS
# A net that the stitch took off a scan output port keeps the port's name.
# write_verilog would then join it to the port, which shorts the chain's last
# flop to its own port buffer, so such a net is renamed.
foreach bterm [$block getBTerms] {
  set namesake [$block findNet [$bterm getName]]
  if { $namesake != "NULL" && $namesake != [$bterm getNet] } {
    $namesake rename "[$bterm getName]_chain"
  }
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
