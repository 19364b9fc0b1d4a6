# Scan shift mode

# Clock
# In test mode the ingress clock multiplexer selects clk, so one clock
# shifts every chain.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift holds test mode and the scan enable high for the whole pattern load.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Functional data inputs
# scan_en is held at 1, so every scan flip-flop loads SCD and never its D
# input, and hold between registers at D belongs to func and mbist. Timed
# here, hold repair in shift put 1.4 ns of delay cells on ingress FIFO read
# paths that miss setup in func. make check-scan shows that every scan
# flip-flop's SCE comes from scan_en.
# The ingress crossing endpoints keep their hold check here: func and mbist
# cut it as an asynchronous crossing, while in a capture cycle the ingress
# multiplexer puts the write side on clk, so these are clk paths. They are
# the head register and the first stage of each synchronizer, 108 D pins.
# Paths from the ports keep their hold check too.
set crossing_endpoint {^u_ingress\.(head\[[0-9]+\]_reg|u_sync_[a-z_]+\.stage1(\[[0-9]+\])?_reg)/D$}
set held_pins {}
set crossing_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] \
    -filter "direction == input && lib_pin_name == D"] {
  if {[regexp $crossing_endpoint [get_full_name $pin]]} {
    lappend crossing_pins $pin
  } else {
    lappend held_pins $pin
  }
}
if {[llength $crossing_pins] != 108} {
  error "found [llength $crossing_pins] ingress crossing endpoints, expected 108"
}
set_false_path -hold -from [all_registers] -to $held_pins

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {soft_in* s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready test_mode scan_en scan_in*}]
set outputs [get_ports {soft_out* s_axis_tready m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid scan_out*}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Asynchronous resets
# In test mode the reset synchronizers pass rst_n and desp_rst_n straight to
# the registers, and the tester holds them released during shift, so their
# paths are bounded to one shift period instead of a clocked budget.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n desp_rst_n}]
# An asynchronous assertion has no hold relation to the clock.
set_false_path -hold -from [get_ports {rst_n desp_rst_n}]
