# Scan shift mode

source /opt/signoff/sdc.tcl

set shift_period 10000
set port_delay [expr {$shift_period / 2}]

# clk_core
create_clock -name clk_core -period $shift_period [get_ports clk_core]

# clk_reg
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift held on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets released while it shifts. In scan mode each reset reaches the ready and valid
# outputs through the synchronizer's bypass and the output gating. That path is timed in the functional mode, and
# with half the shift period at each end it would have no time left here.
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take a wider derate. Their setup and hold
# checks both grow by it, since a smaller hold check would help.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram*]

# Set a group of ports' input and output budget against the mean clock arrival
proc set_port_budget {clock budget ports} {
  set edge [at_mean_arrival $clock]
  if {![llength [get_ports $ports]]} {
    error "no port matches $ports"
  }
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$edge -max $budget $inputs
    set_input_delay {*}$edge -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$edge -max $budget $outputs
    set_output_delay {*}$edge -min 0 $outputs
  }
}

# clk_core ports
set_port_budget clk_core $port_delay {flt_* rx_* rpl_* sch_* rsp_* axi_* db_*}
set_port_budget clk_core $port_delay {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set_port_budget clk_core $port_delay {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}

# clk_reg ports
set_port_budget clk_reg $port_delay {reg_* scan_in[7] scan_out[7]}

# Bound the paths between the two clocks to one shift period, and drop their hold checks, as in the functional mode.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
