# lzc_lane functional mode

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

# The SRAM macros have a typical view only, so their delays carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Scan enable
# A flow may set ::scan_en_free to 1 and leave scan_en free, as it must in shift mode.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  # Hold scan_en low so that the SRAMs and clock gates take their functional enables.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# The timing view leaves the driver out, because write_timing_model would add it to every arc.
if {![info exists ::lane_timing_view] || !$::lane_timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Every port is registered beside its pin, and the top takes 70% of the period on each side.
set outside [at_mean_arrival clk]
set budget 823

# Record input from the distributor
set_input_delay {*}$outside -max $budget [get_ports {rin_valid rin_data* rin_last rin_bytes* rin_kind*}]
set_input_delay {*}$outside -min 0 [get_ports {rin_valid rin_data* rin_last rin_bytes* rin_kind*}]
set_output_delay {*}$outside -max $budget [get_ports rin_credit]
set_output_delay {*}$outside -min 0 [get_ports rin_credit]

# Frame output to the merger
set_output_delay {*}$outside -max $budget [get_ports {rout_valid rout_data* rout_last rout_bytes* rout_head_*}]
set_output_delay {*}$outside -min 0 [get_ports {rout_valid rout_data* rout_last rout_bytes* rout_head_*}]
set_input_delay {*}$outside -max $budget [get_ports rout_credit]
set_input_delay {*}$outside -min 0 [get_ports rout_credit]

# Bank requests and responses
set_output_delay {*}$outside -max $budget [get_ports {bk_ireq_* bk_dreq_*}]
set_output_delay {*}$outside -min 0 [get_ports {bk_ireq_* bk_dreq_*}]
set_input_delay {*}$outside -max $budget [get_ports {bk_own* bk_irsp_* bk_drsp_*}]
set_input_delay {*}$outside -min 0 [get_ports {bk_own* bk_irsp_* bk_drsp_*}]

# Reset, scan and status
set_input_delay {*}$outside -max $budget [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out* st_idle}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out* st_idle}]
