# Constraints of ici shared by the modes; ici_func.sdc and ici_shift.sdc set sdc_mode
set mode $sdc_mode
if {$mode ni {func shift}} {
    error "ici_common.sdc: unknown mode $mode"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clocks
# A speed grade's functional file sets clk_func_period before it sources this one; the
# variable serves that one read only.
if {$mode eq "func"} {
    set clk_period [expr {[info exists clk_func_period] ? $clk_func_period : 10.937}]
    set pclk_period 20.0
} else {
    set clk_period 40.0
    set pclk_period 40.0
}
unset -nocomplain clk_func_period
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.33 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
if {$mode eq "func"} {
    # Scan is held off in functional mode, so the scan muxes of the flops pass functional data.
    set_case_analysis 0 [get_ports scan_en]
    # The test mode input is held off in functional mode.
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # Shift mode holds every scan flop on its scan input and every clock gate open.
    set_case_analysis 1 [get_ports scan_en]
    # Shifting runs in scan mode, where the synchronized resets come straight from their ports.
    set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Equalizer stream
set_input_delay {*}$clk_outside -max 7.1 [get_ports {eq_valid eq_data[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {eq_valid eq_data[*]}]
set_output_delay {*}$clk_outside -max 7.1 [get_ports eq_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports eq_ready]

# Demapper stream
set_input_delay {*}$clk_outside -max 4.4 [get_ports dm_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports dm_ready]
set_output_delay {*}$clk_outside -max 4.9 [get_ports {dm_valid dm_data[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {dm_valid dm_data[*]}]

# APB4 target
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# Memory BIST
set_input_delay {*}$clk_outside -max 5.5 [get_ports bist_start]
set_input_delay {*}$clk_outside -min 0.0 [get_ports bist_start]
set_output_delay {*}$clk_outside -max 5.5 [get_ports {bist_done bist_fail}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {bist_done bist_fail}]

# Scan
# Chains 0 to 6 shift on clk and chain 7 on pclk. The chain ports carry data only while shifting,
# and each scan output is gated by scan_en, so it stays low in functional mode.
if {$mode eq "func"} {
    # Outside test the chip holds the chain inputs low, and no flop selects them anyway.
    set_case_analysis 0 [get_ports {scan_in[*]}]
} else {
    set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set_input_delay {*}$clk_outside -max 16.0 $clk_scan_in
    set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
    set_input_delay {*}$pclk_outside -max 16.0 [get_ports {scan_in[7]}]
    set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[7]}]
    set_output_delay {*}$clk_outside -max 16.0 $clk_scan_out
    set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
    set_output_delay {*}$pclk_outside -max 16.0 [get_ports {scan_out[7]}]
    set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[7]}]
    set_input_delay {*}$clk_outside -max 16.0 [get_ports {scan_en scan_mode}]
    set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_en scan_mode}]
    set_input_delay {*}$pclk_outside -max 16.0 [get_ports {scan_en scan_mode}] -add_delay
    set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_en scan_mode}] -add_delay
}

# Resets
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0.0 [get_ports presetn]
# Both resets assert asynchronously and release through two-flop synchronizers in each domain,
# so the release only needs to arrive within one period of the faster clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The resets are asynchronous to both clocks, so their flops have no removal relation to meet.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Every crossing goes through a synchronized handshake, so we bound the data to one clk period
# to keep the words stable ahead of the synchronized strobe.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
