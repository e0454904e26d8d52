# CLOCKS

# The top's clock mux already puts scan_clk on core_clk in shift, so both ports carry the one test clock
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE

# Shift mode: each lane clock mux passes scan_clk, and the reset synchronizers are held released
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SI and every EB clock gate is open
set_case_analysis 1 [get_ports scan_en]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD

# Timing views are written with TIMING_VIEW set. write_timing_model would add the driving cell's delay to every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS

# The test controller shifts on the same balanced scan_clk. Scan ports get 3000 ps outside each way, and every
# other data port the same, because the port registers still toggle while the chains shift through them.
set outside [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# CLOCK DOMAIN CROSSINGS

# Every flop loads SI in this mode, so a D pin is never captured. The first synchronizer stages and forced_type_rx,
# which take the crossings, sit on trees that the two domains' clock paths reach at different times, and only their
# D pins lose the hold check. check-scan forces each such D opposite to SI at every shift edge and fails if D is taken.
set_false_path -hold -to [get_pins -hierarchical {*_sync.stage_1*/D *.forced_type_rx*/D}]
