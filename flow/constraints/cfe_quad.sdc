# CLOCKS

create_clock -name core_clk -period 1000 [get_ports core_clk]
foreach port [get_ports rx_clk_*] {
    create_clock -name [get_property $port name] -period 2352 $port
}

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 71 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE

# Functional mode: each lane clock mux passes its rx_clk, and the reset synchronizers follow their inputs
set_case_analysis 0 [get_ports test_mode]
# Scan flops take D and the EB clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# The flow repairs the func mode alone, so there scan_in stays free and gets a hold bound (FLOW HOLD TARGETS).
set cfe_flow [expr {![info exists ::env(SIGNOFF_MODE)]}]
if {!$cfe_flow} {
    # The kit's scan flops keep their SI checks whatever SE is, so scan_in is held here and timed in shift mode only
    set_case_analysis 0 [get_ports scan_in_*]
}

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

# SERDES LANES

# The lane pins sit a few microns from the die pins, so the SerDes window applies here unchanged, against rx_clk at the pin.
foreach clock [get_clocks rx_clk_*] {
    set lane [string range [get_property $clock name] 7 end]
    set_input_delay -clock $clock -max 1060 [get_ports rx_data_${lane}\[*\]]
    set_input_delay -clock $clock -min 100 [get_ports rx_data_${lane}\[*\]]
}

# BLOCK PORT AND REGISTER BUS

# The top registers these ports within about 150 um of our north edge, on a tree balanced to our mean latency.
# Its side of each path is at most 50 ps clock-to-output or 25 ps setup, 150 ps of repeated wire and 50 ps of
# skew, so 300 ps is given outside each way and 670 ps remains inside after uncertainty.
set outside [at_mean_arrival core_clk]
set inputs [get_ports {core_rst_n csr_req csr_we csr_addr* csr_wdata*}]
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {blk_valid blk_lane* blk_data* csr_ack csr_rdata*}]
set_output_delay {*}$outside -max 300 $outputs
# Sign-off holds these outputs to 0 after the mean arrival. In the shift mode that mean also takes in the lanes' rx
# registers, and run R1 read it up to 92 ps later at SS (44 ps at FF), so the flow's func repair keeps 100 ps more.
set_output_delay {*}$outside -min [expr {$cfe_flow ? -100 : 0}] $outputs

# FLOW HOLD TARGETS

# The flow only: scan_in meets the first SI within the shift mode's hold bound, 0 after the mean arrival. Chains 0 to 3
# run in the rx domains, whose trees arrive later than that mean in shift (84 ps short at SS in run R2), so their
# scan_in is held against the rx clock's source instead, which asks for the whole tree's insertion.
if {$cfe_flow} {
    set_input_delay {*}$outside -min 0 [get_ports {scan_in_4 scan_in_5 scan_in_6 scan_in_7}]
    for {set lane 0} {$lane < 4} {incr lane} {
        set_input_delay -clock rx_clk_$lane -min 0 [get_ports scan_in_$lane]
    }
}

# FLOW FANOUT LIMIT

# The flow only. In run N2 two of the buffers that design repair put on the elastic buffers' read select drove 113 and
# 121 loads and read 336 ps of slew once routed, where the global-route estimate had met 256 ps. A limit of 48 loads
# makes repair split such nets before routing.
if {$cfe_flow} {
    set_max_fanout 48 [current_design]
}

# LANE RESETS

# rx_rst_n_* is asynchronous and reaches only the clear pins of its lane's cfe_reset_sync, so only its delay is bounded.
set_max_delay 700 -ignore_clock_latency -from [get_ports rx_rst_n_*]
# No removal check against an asynchronous source
set_false_path -hold -from [get_ports rx_rst_n_*]

# CLOCK DOMAIN CROSSINGS

foreach clock [get_clocks rx_clk_*] {
    # Core to rx: core_down, the configuration toggle and the read-pointer image end on cfe_sync first stages,
    # and the configuration word is held until its toggle has crossed. Only the delay is bounded.
    set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $clock
    # No hold relation between asynchronous clocks
    set_false_path -hold -from [get_clocks core_clk] -to $clock
    # rx to core: rx_down, rx_reset, the status toggle, the write pointer and the rate count end on cfe_sync first stages.
    # Status words and EB entries are read only after their toggle or pointer has crossed.
    set_max_delay 700 -ignore_clock_latency -from $clock -to [get_clocks core_clk]
    # No hold relation between asynchronous clocks
    set_false_path -hold -from $clock -to [get_clocks core_clk]
}
