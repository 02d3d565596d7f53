# MODE
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift capture mbist flow}} {
  error "wbx_bank_group.sdc: SIGNOFF_MODE $sdc_mode is none of func, shift, capture, mbist, flow"
}

# CLOCKS
set core_period 1111
set shift_period 5000

if {$sdc_mode ne "shift"} {
  create_clock -name core_clk -period $core_period [get_ports clk]
  set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
  set_clock_uncertainty -hold 8 [get_clocks core_clk]
}

if {$sdc_mode eq "shift"} {
  create_clock -name shift_clk -period $shift_period [get_ports clk]
}

if {$sdc_mode eq "flow"} {
  # The flow repairs one netlist for both clocks, so the shift clock joins the core clock
  create_clock -name shift_clk -period $shift_period -add [get_ports clk]

  # The top's clock mux passes exactly one of the two clocks to this port
  set_clock_groups -physically_exclusive -group [get_clocks core_clk] -group [get_clocks shift_clk]
}

if {$sdc_mode in {shift flow}} {
  set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks shift_clk]
  set_clock_uncertainty -hold 8 [get_clocks shift_clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so its delays carry twice the usual derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# TEST CONTROLS
if {$sdc_mode in {func mbist}} {
  # Functional and BIST runs keep scan off, and the BIST select stays timed
  set_case_analysis 0 [get_ports test_mode]
  # Scan enable is low outside shift
  set_case_analysis 0 [get_ports scan_en]
}

if {$sdc_mode eq "capture"} {
  # Capture pulses the core clock through the scan flops' functional inputs
  set_case_analysis 1 [get_ports test_mode]
  # Scan enable is low while capturing
  set_case_analysis 0 [get_ports scan_en]
}

if {$sdc_mode eq "shift"} {
  # Shift mode holds test mode high
  set_case_analysis 1 [get_ports test_mode]
  # Scan enable is high while shifting
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS BY INTERFACE
set result_ports [get_ports {wb_valid[*] wb_class[*] wb_tag[*] wb_data[*]}]
set request_ports [get_ports {rd_en[*] rd_index[*]}]
set control_ports [get_ports {rst_n group_id[*] bist_start}]
set test_ports [get_ports {test_mode scan_en}]
set scan_in_ports [get_ports {scan_in[*]}]
set read_ports [get_ports {rd_data[*]}]
set status_ports [get_ports {cr_free[*] err_drop[*] bist_busy bist_done bist_fail[*]}]
set scan_out_ports [get_ports {scan_out[*]}]

# Budgets count from the mean clock arrival at this block's registers. The minimum delays are the
# bank group's own figures (30 ps in, 0 ps out), used in place of the nearest instance's.
source /opt/signoff/sdc.tcl

# CORE CLOCK BUDGETS
if {$sdc_mode ne "shift"} {
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max 550 [concat $result_ports $request_ports $control_ports $scan_in_ports]
  set_input_delay {*}$outside -min 30 [concat $result_ports $request_ports $control_ports $scan_in_ports]
  set_output_delay {*}$outside -max 650 [concat $read_ports $status_ports $scan_out_ports]
  set_output_delay {*}$outside -min 0 [concat $read_ports $status_ports $scan_out_ports]
}

if {$sdc_mode in {func capture mbist}} {
  set_input_delay {*}$outside -max 550 $test_ports
  set_input_delay {*}$outside -min 30 $test_ports
}

# SHIFT CLOCK BUDGETS
set shift_budget [expr {0.4 * $shift_period}]

# Every other input comes from the top's port buffers or registers, which shift on phase 0, one to
# four phases before this group's own edge in any of its four places. Their data therefore changes
# at least 1 ns after the group's previous edge.
set phase_step 1000

if {$sdc_mode eq "shift"} {
  set outside [at_mean_arrival shift_clk]
  set_input_delay {*}$outside -max $shift_budget [concat $result_ports $request_ports $control_ports]
  set_input_delay {*}$outside -min $phase_step [concat $result_ports $request_ports $control_ports]
  set_output_delay {*}$outside -max $shift_budget [concat $read_ports $status_ports]
  set_output_delay {*}$outside -min 0 [concat $read_ports $status_ports]
}

if {$sdc_mode in {shift flow}} {
  set outside [at_mean_arrival shift_clk]

  # Test controls change only while the tester holds the clocks, so the flow times them at the
  # shift period
  set_input_delay {*}$outside -max $shift_budget $test_ports
  set_input_delay {*}$outside -min 0 $test_ports

  # Bank group 3 takes scan_in from the top's ports, whose tester data may change on the group's own
  # edge and settle 40% of the shift period after it, plus the top's route to the group. Every
  # other group takes it from the group upstream, which shifts 1 ns later. The one netlist must
  # close both, so the budget spans them. The top sees only the group's clock pin, so it adds the
  # group's insertion delay in front of bank group 3 itself, where its functional budget on scan_in
  # leaves room for it. The segment downstream captures 4 ns after this one.
  set_input_delay {*}$outside -max [expr {0.5 * $shift_period}] -add_delay $scan_in_ports
  set_input_delay {*}$outside -min 0 -add_delay $scan_in_ports
  set_output_delay {*}$outside -max 1000 -add_delay $scan_out_ports
  set_output_delay {*}$outside -min 0 -add_delay $scan_out_ports
}
