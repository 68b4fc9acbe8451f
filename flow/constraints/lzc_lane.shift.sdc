# lzc_lane scan shift mode

source /opt/signoff/sdc.tcl

# Declare ps and fF, which OpenSTA checks against the first Liberty read
set_units -time ps -capacitance fF

# Shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Scan enable
# A flow may set ::scan_en_free to 1 and leave scan_en free. OpenSTA passes no clock edge
# through a clock gate whose SE is held at 1, so the flow would leave the gated flops untimed.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  # Hold scan_en high: every flop shifts, the SRAMs are idle and the clock gates are open.
  set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays
# Shift takes 4 ns of the 10 ns period outside on every port.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
