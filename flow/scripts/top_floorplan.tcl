source $::env(CFE_PIN_PROCS)
set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set margin [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# The notch's inner corner is the one vertex of the die that lies inside its box.
set points [[$block getDieAreaPolygon] getPoints]
for { set index 0 } { $index < [$points size] } { incr index } {
  set point [$points get $index]
  set x [ord::dbu_to_microns [$point getX]]
  set y [ord::dbu_to_microns [$point getY]]
  if { $x > 0 && $x < $die_width && $y > 0 && $y < $die_height } {
    set notch_right $x
    set notch_bottom $y
  }
}

# QUADS
# One row on the core's south edge, quad 0 at the west, with equal channels
# between them. Quad and channel widths are multiples of 0.432 um. The quads
# stand 1.35 um above the core's edge, which leaves three rows under them below
# the macro halo, and room for the first pair of M6 straps, which feeds those
# rows. The rx port buffers stand there, straight between each die pin and the
# quad pin above it. Run R4 had no rows there, so each buffer stood in the bus
# channel with 90 um nets up and back over the quad (420 ps of slew at SS),
# and R6, with no buffer at all, failed sign-off's port-buffer rule, which
# takes a hardened block's pin for logic. R7 stood the quads 1.08 um up, which
# cut that M6 pair off, and read 2.79% of VDD drop at the strip's east end.
set quad [$db findMaster cfe_quad]
set quad_width [ord::dbu_to_microns [$quad getWidth]]
set quad_height [ord::dbu_to_microns [$quad getHeight]]
set strip 1.35
set quad_y [expr { $margin + $strip }]
set channel [expr { ($die_width - 2 * $margin - 4 * $quad_width) / 3 }]
for { set index 0 } { $index < 4 } { incr index } {
  set x [expr { $margin + $index * ($quad_width + $channel) }]
  place_macro -macro_name u_quad_$index -location [list $x $quad_y] -orientation R0
}

# No rows in the channels between the quads, beside the strip under them. Rows
# in the channels (run R3's first top attempt) drew the rx port buffers
# sideways and overflowed global routing at both die corners.
set quad_top [expr { $quad_y + $quad_height }]
set strip_top [expr { $quad_y - [lindex $::env(MACRO_ROWS_HALO_Y) 0] }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [ord::dbu_to_microns [$box yMin]] < $quad_top && [ord::dbu_to_microns [$box yMax]] > $strip_top + 0.001 } {
    odb::dbRow_destroy $row
  }
}

# SRAMS
# Twelve macros in one row along the east arm's south side, buffer 0 at the
# inner corner. Each macro's pins (all on its west edge, M4) face a logic
# channel of its own, wide enough for the write and read registers and about
# five hold buffers per pin.
set sram_channel 10.8
set sram_width [ord::dbu_to_microns [[$db findMaster fakeregfile_128x64] getWidth]]
set sram_pitch [expr { 0.432 * ceil(($sram_channel + $sram_width) / 0.432) }]
set row_start [expr { $notch_right + $margin }]
foreach inst [$block getInsts] {
  if { ![regexp {u_qbuf_([0-3])\.u_sram_([0-2])\.} [$inst getName] -> buffer sram] } {
    continue
  }
  set slot [expr { 3 * $buffer + $sram }]
  set x [expr { $row_start + $slot * $sram_pitch + $sram_channel }]
  place_macro -macro_name [$inst getName] -location [list $x $notch_bottom] -orientation R0
}

# PINS
# Each lane's pins lie straight below the quad pins that they feed.
for { set index 0 } { $index < 4 } { incr index } {
  set quad_inst [$block findInst u_quad_$index]
  foreach iterm [$quad_inst getITerms] {
    if { ![regexp {^rx_(clk|rst_n|data)_([0-3])(.*)$} [[$iterm getMTerm] getName] -> kind lane bit] } {
      continue
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    place_on_edge rx_${kind}_[expr { 4 * $index + $lane }]$bit south $x 0
  }
}

# core_clk and core_rst_n enter at the notch's inner corner, on its south edge.
place_on_edge core_clk north [expr { $notch_right - 1.0 }] $notch_bottom
place_on_edge core_rst_n north [expr { $notch_right - 2.0 }] $notch_bottom

set east_start [expr { $notch_bottom + 2.0 }]
set east_end [expr { $die_height - $margin - 2.0 }]
set egress [concat eg_valid eg_sof [ports_matching {eg_client\[[0-9]+\]}] \
  [ports_matching {eg_data\[[0-9]+\]}] eg_ready]
set config [concat cfg_req_valid cfg_req_last [ports_matching {cfg_req_data\[[0-9]+\]}] \
  cfg_req_ready cfg_rsp_valid cfg_rsp_last [ports_matching {cfg_rsp_data\[[0-9]+\]}] cfg_rsp_ready]
place_row [concat $egress $config] east $east_start $east_end $die_width

set test [concat scan_clk scan_en test_mode [ports_matching {scan_in_[0-9]+}] \
  [ports_matching {scan_out_[0-9]+}]]
place_row $test north [expr { $notch_right + $margin + 2.0 }] [expr { $die_width - $margin - 2.0 }] $die_height

check_pins_placed
