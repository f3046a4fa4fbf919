source /opt/signoff/sdc.tcl

# CORE PERIOD
# clk_core runs at 8.695 ns (115 MHz) in revisions A, B and B1. The 135 MHz speed grade of B1 sets the environment
# variable RPE_CORE_PERIOD_NS to 7.407, and the bounds below that follow the core period take it from here.
set core_period 8.695
if {[info exists ::env(RPE_CORE_PERIOD_NS)] && $::env(RPE_CORE_PERIOD_NS) ne ""} {
  set core_period $::env(RPE_CORE_PERIOD_NS)
}

# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset ports drive the flop resets directly, bypassing the synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SCAN PORTS
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]
set_input_delay {*}$core_outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$reg_outside -max 10.0 [get_ports scan_in[7]]
set_input_delay {*}$reg_outside -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$reg_outside -max 10.0 [get_ports scan_out[7]]
set_output_delay {*}$reg_outside -min 0.0 [get_ports scan_out[7]]
set_input_delay {*}$core_outside -max 10.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$reg_outside -max 10.0 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$reg_outside -min 0.0 -add_delay [get_ports {scan_en scan_mode}]

# PIXEL STREAM
set_input_delay {*}$core_outside -max 3.5 [get_ports {pix_valid pix_data[*] pix_sof pix_eol}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {pix_valid pix_data[*] pix_sof pix_eol}]
set_output_delay {*}$core_outside -max 4.3 [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pix_ready]

# PROPOSAL STREAM
set_output_delay {*}$core_outside -max 4.3 [get_ports {prop_tvalid prop_tdata[*] prop_tlast}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {prop_tvalid prop_tdata[*] prop_tlast}]
set_input_delay {*}$core_outside -max 3.5 [get_ports prop_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports prop_tready]

# REGISTER PORT
set_input_delay {*}$reg_outside -max 9.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 9.0 [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*] reg_irq}]

# RESETS
# Reset inputs are asynchronous to both clocks. In shift they reach every flop directly, and that delay is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# No hold relation exists between an asynchronous reset input and either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# CLOCK CROSSINGS
# The chains never cross domains, and functional crossings keep the bound of the functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The two clocks stay asynchronous in shift, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Functional crossings from clk_core keep the bound of the functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The two clocks stay asynchronous in shift, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
