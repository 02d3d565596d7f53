# MODE
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  error "squilla_wbx.sdc: set SIGNOFF_MODE to func, shift, capture, mbist or flow"
}
if {$sdc_mode ni {func shift capture mbist flow}} {
  error "squilla_wbx.sdc: SIGNOFF_MODE $sdc_mode is none of func, shift, capture, mbist, flow"
}

set functional [expr {$sdc_mode ne "shift"}]
set shifting [expr {$sdc_mode in {shift flow}}]

# CORE CLOCK
set core_period 1111

if {$functional} {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
  set_clock_uncertainty -hold 8 [get_clocks core_clk]
}

# AHB CLOCK
set ahb_period 2000

if {$functional} {
  create_clock -name hclk -period $ahb_period [get_ports hclk]
  set_clock_uncertainty -setup [expr {0.03 * $ahb_period}] [get_clocks hclk]
  set_clock_uncertainty -hold 8 [get_clocks hclk]
}

# TAP CLOCK
set tap_period 20000

create_clock -name tck -period $tap_period [get_ports tck]
set_clock_uncertainty -setup [expr {0.03 * $tap_period}] [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# SCAN CLOCKS
set scan_period 1000
set shift_period 5000
set shift_phases 5

if {$shifting} {
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
  set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
}

# Phase k passes one scan_clk pulse in five, k pulses after the common edge. The clocks sit on the
# outputs of the divider's clock gates, one gate after its ring register, so the tree builder and
# the timer see a plain gated clock and no divider output.
if {$shifting} {
  set shift_gates [get_cells -filter "ref_name =~ ICG*" u_shift_clocks*]
  if {[llength $shift_gates] != $shift_phases} {
    error "squilla_wbx.sdc: found [llength $shift_gates] clock gates in the shift clock divider, not $shift_phases"
  }
  foreach gate $shift_gates {
    if {![regexp {phase\[(\d+)\]} [get_full_name $gate] -> phase]} {
      error "squilla_wbx.sdc: no phase number in [get_full_name $gate]"
    }
    set rise [expr {2 * $phase + 1}]
    create_generated_clock -name shift_clk$phase -source [get_ports scan_clk] -master_clock scan_clk \
      -edges [list $rise [expr {$rise + 1}] [expr {$rise + 2 * $shift_phases}]] [get_pins -of_objects $gate -filter "direction == output"]
    set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks shift_clk$phase]
    set_clock_uncertainty -hold 8 [get_clocks shift_clk$phase]
  }
}

# MODES
if {$sdc_mode in {func mbist}} {
  # Functional and memory test runs keep scan off; the BIST select registers stay timed both ways
  set_case_analysis 0 [get_ports test_mode]
  # Scan enable is low outside shift
  set_case_analysis 0 [get_ports scan_en]
}

if {$sdc_mode eq "capture"} {
  # Capture pulses the functional clocks through the scan flops' functional inputs
  set_case_analysis 1 [get_ports test_mode]
  # Scan enable is low while capturing
  set_case_analysis 0 [get_ports scan_en]
}

if {$sdc_mode eq "shift"} {
  # Shift holds test mode high, so every clock mux passes its shift phase
  set_case_analysis 1 [get_ports test_mode]
  # Scan enable is high while shifting
  set_case_analysis 1 [get_ports scan_en]
}

if {!$shifting} {
  # The tester holds the scan clock low outside shift, which stops the shift clock divider
  set_case_analysis 0 [get_ports scan_clk]
}

if {$sdc_mode eq "flow"} {
  # The flow leaves the test controls free, so every clock mux passes both of its clocks; a mux
  # passes exactly one of them in any real mode
  set_clock_groups -logically_exclusive -group [get_clocks {core_clk hclk}] \
    -group [get_clocks {scan_clk shift_clk*}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The FP register file has a typical view only, so it carries twice the usual derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]


# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS BY INTERFACE
set result_ports [get_ports {wb_valid[*] wb_class[*] wb_tag[*] wb_data[*]}]
set request_ports [get_ports {rq_valid[*] rq_replay[*] rq_tag[*]}]
set operand_ports [get_ports {op_valid[*] op_retry[*] op_data[*]}]
set credit_ports [get_ports {cr_free[*] cr_ready}]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set reset_port [get_ports core_rst_n]
set test_ports [get_ports {test_mode scan_en}]
set scan_in_ports [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set tap_inputs [get_ports {trst_n tms tdi}]
set tap_outputs [get_ports tdo]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

set test_budget 0.4

# CORE CLOCK INTERFACES
if {$functional} {
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max 610 $result_ports
  set_input_delay {*}$outside -min 30 $result_ports
  set_input_delay {*}$outside -max 555 $request_ports
  set_input_delay {*}$outside -min 30 $request_ports
  set_output_delay {*}$outside -max 500 $operand_ports
  set_output_delay {*}$outside -min 0 $operand_ports
  set_output_delay {*}$outside -max 445 $credit_ports
  set_output_delay {*}$outside -min 0 $credit_ports

  set_input_delay {*}$outside -max [expr {$test_budget * $core_period}] [concat $reset_port $scan_in_ports]
  set_input_delay {*}$outside -min 0 [concat $reset_port $scan_in_ports]
  set_output_delay {*}$outside -max [expr {$test_budget * $core_period}] $scan_out_ports
  set_output_delay {*}$outside -min 0 $scan_out_ports
}

# AHB-LITE
if {$functional} {
  set outside [at_mean_arrival hclk]
  set_input_delay {*}$outside -max 1000 $ahb_inputs
  set_input_delay {*}$outside -min 30 $ahb_inputs
  set_output_delay {*}$outside -max 1000 $ahb_outputs
  set_output_delay {*}$outside -min 0 $ahb_outputs
}

# TAP
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max [expr {$test_budget * $tap_period}] $tap_inputs
set_input_delay {*}$outside -min 0 $tap_inputs
set_output_delay {*}$outside -max [expr {$test_budget * $tap_period}] $tap_outputs
set_output_delay {*}$outside -min 0 $tap_outputs

# SHIFT INTERFACES
set shift_budget [expr {$test_budget * $shift_period}]

# In shift the top's own registers take shift_clk0. The flow repairs one netlist for every mode, so
# it takes these budgets beside the functional ones.
if {$shifting} {
  set outside [at_mean_arrival shift_clk0]
  set shift_inputs [concat $result_ports $request_ports $ahb_inputs $reset_port]
  set shift_outputs [concat $operand_ports $credit_ports $ahb_outputs]
  set_input_delay {*}$outside -max $shift_budget -add_delay $shift_inputs
  set_input_delay {*}$outside -min 0 -add_delay $shift_inputs
  set_output_delay {*}$outside -max $shift_budget -add_delay $shift_outputs
  set_output_delay {*}$outside -min 0 -add_delay $shift_outputs
}

# The scan inputs go straight to bank group 3 on shift_clk4, whose own registers the top cannot see,
# so they count from the clock at the group's clock pin, as the group's own budget does
if {$shifting} {
  set outside [list -clock shift_clk4 -reference_pin [get_pins u_bank_group3/clk]]
  set_input_delay {*}$outside -max $shift_budget -add_delay $scan_in_ports
  set_input_delay {*}$outside -min 0 -add_delay $scan_in_ports

  set outside [at_mean_arrival shift_clk0]
  set_output_delay {*}$outside -max $shift_budget -add_delay $scan_out_ports
  set_output_delay {*}$outside -min 0 -add_delay $scan_out_ports
}

if {$sdc_mode eq "flow"} {
  set outside [at_mean_arrival shift_clk0]
  set_input_delay {*}$outside -max 0 $test_ports
  set_input_delay {*}$outside -min 0 $test_ports
  # The tester changes the test controls only while it holds the clocks and gives the next pulse a
  # shift period later, so the flow bounds them to that period and checks no hold on them
  set_max_delay $shift_period -from $test_ports
  set_false_path -hold -from $test_ports
}

# CROSSINGS
set periods [dict create core_clk $core_period hclk $ahb_period tck $tap_period shift_clk0 $shift_period]
set families {}

if {$functional} {
  lappend families {core_clk hclk tck}
}

if {$shifting} {
  lappend families {shift_clk0 tck}
}

# The clock domains meet only through synchronizers and handshakes. Each crossing is bounded to the
# shorter of its two periods, so a synchronizer sees new data within one of its cycles, and its hold
# check is cut because the receiving side waits for a settled value.
foreach domains $families {
  foreach launch $domains {
    foreach capture $domains {
      if {$launch eq $capture} continue
      set bound [expr {min([dict get $periods $launch], [dict get $periods $capture])}]
      set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $bound
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
