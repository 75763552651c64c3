# vclk
create_clock -name vclk -period 6.1728 [get_ports vclk]
set_clock_uncertainty -setup 0.185 [get_clocks vclk]
set_clock_uncertainty -hold 0.05 [get_clocks vclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test pins
# scan_mode is low in functional operation (Oneida-SCL interface, Ports), which cuts the reset
# synchronizer's bypass, so only the synchronized reset reaches the flip-flops.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is low in functional operation as well (same section). The flow leaves it free, so that
# the shift paths through the scan multiplexers get hold repair; sign-off holds it low.
if {![info exists ::flow_test_pins_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports vclk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {vrst_n s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {vtg_line_start scan_en scan_mode scan_in*}]
set_load 0.020 [get_ports s_axis_tready]
set_load 0.050 [get_ports {m_axis_* err_* scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival vclk]

# video in from the read DMA
set video_in [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 2.8 $video_in
set_input_delay {*}$outside -min 0.0 $video_in
set_output_delay {*}$outside -max 2.8 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# video out to the encoder
set_output_delay {*}$outside -max 3.1 [get_ports m_axis_*]
set_output_delay {*}$outside -min 0.0 [get_ports m_axis_*]

# line-start strobe from the timing generator
set_input_delay {*}$outside -max 2.5 [get_ports vtg_line_start]
set_input_delay {*}$outside -min 0.0 [get_ports vtg_line_start]

# error pulses, along the video spine with video out
set_output_delay {*}$outside -max 3.1 [get_ports err_*]
set_output_delay {*}$outside -min 0.0 [get_ports err_*]

# scan pins from and to the test controller
set_input_delay {*}$outside -max 2.5 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 2.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# reset
# vrst_n reaches only the reset synchronizer and its scan bypass, so it has no input delay. 1.0 to
# 1.2 clear on its fall and synchronize its release, and from 1.3 the synchronizer samples both of
# its edges. The bound keeps the synchronizer's first stage within half a period of its pin.
set_max_delay -ignore_clock_latency 3.0 -from [get_ports vrst_n]
# The synchronizer takes the release in any phase of vclk, so the pin has no hold check.
set_false_path -hold -from [get_ports vrst_n]
