# vclk in scan shift
create_clock -name vclk -period 20.0 [get_ports vclk]
set_clock_uncertainty -setup 0.185 [get_clocks vclk]
set_clock_uncertainty -hold 0.05 [get_clocks vclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test pins
# The test controller holds scan_en and scan_mode high for the whole shift (Oneida-SCL integration
# notes, Test), so every flip-flop takes its scan input, every clock gate is open and the reset
# synchronizer is bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The test controller keeps vrst_n released during shift, and with the bypass it would otherwise
# clear the chains.
set_case_analysis 1 [get_ports vrst_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports vclk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {vrst_n s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {vtg_line_start scan_en scan_mode scan_in*}]
set_load 0.020 [get_ports s_axis_tready]
set_load 0.050 [get_ports {m_axis_* err_* scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival vclk]

# scan chains
set_input_delay {*}$outside -max 8.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 8.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# video in and out, strobe and errors keep their functional budgets
set video_in [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 2.8 $video_in
set_input_delay {*}$outside -min 0.0 $video_in
set_output_delay {*}$outside -max 2.8 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]
set_output_delay {*}$outside -max 3.1 [get_ports {m_axis_* err_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_* err_*}]
set_input_delay {*}$outside -max 2.5 [get_ports vtg_line_start]
set_input_delay {*}$outside -min 0.0 [get_ports vtg_line_start]
