# kinvara_lzc functional mode

source /opt/signoff/sdc.tcl

# Declare ps and fF, which OpenSTA checks against the first Liberty read
set_units -time ps -capacitance fF

# Core clock, 850 MHz
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The bank macros have a typical view only, so their delays carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Scan enable
# A flow may set ::scan_en_free to 1 and leave scan_en free, as it must in shift mode.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  # Hold scan_en low so that the SRAMs and clock gates take their functional enables.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays
set outside [at_mean_arrival clk]

# Record input, west edge
set_input_delay {*}$outside -max 530 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid}]
set_output_delay {*}$outside -max 530 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Compressed output, east edge
set_output_delay {*}$outside -max 470 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$outside -max 470 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Reset, scan and status, south edge
set_input_delay {*}$outside -max 530 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 470 [get_ports {scan_out* st_idle st_error}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out* st_idle st_error}]
