# Functional mode

source /opt/signoff/sdc.tcl

# Speed grades: the core period and the clk_core interface budgets, in ps. The 1.2 GHz grade keeps each
# interface's share of the period (35.3, 40.2, 45.2 and 50.1 %), rounded up to the next ps. The flow and
# sign-off choose the grade by PFE_SPEED_GRADE, and release 1.1's 1.1 GHz is the default.
set speed_grades {
  1100 {core_period 909 flt_budget 320 rx_budget 365 sch_budget 410 axi_budget 455}
  1200 {core_period 833 flt_budget 295 rx_budget 335 sch_budget 377 axi_budget 418}
}
set speed_grade 1100
if {[info exists ::env(PFE_SPEED_GRADE)]} {
  set speed_grade $::env(PFE_SPEED_GRADE)
}
foreach {name value} [dict get $speed_grades $speed_grade] {
  set $name $value
}
set reg_period 4000

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_reg
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Set one interface's input and output budget against the mean clock arrival
proc set_port_budget {clock budget pattern} {
  set edge [at_mean_arrival $clock]
  if {![llength [get_ports $pattern]]} {
    error "no port matches $pattern"
  }
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$edge -max $budget $inputs
    set_input_delay {*}$edge -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$edge -max $budget $outputs
    set_output_delay {*}$edge -min 0 $outputs
  }
}

# clk_core interfaces
set_port_budget clk_core $flt_budget flt_*
set_port_budget clk_core $rx_budget rx_*
set_port_budget clk_core $rx_budget rpl_*
set_port_budget clk_core $sch_budget sch_*
set_port_budget clk_core $sch_budget rsp_*
set_port_budget clk_core $axi_budget axi_*
set_port_budget clk_core $axi_budget db_*

# clk_reg interface
set_port_budget clk_reg 2000 reg_*

# Bound the register-port handshake between the asynchronous clocks to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The resets assert asynchronously and are released through a synchronizer, so they get the crossing bound.
# A zero delay on each reset's own clock gives its paths a launch: the reset pins of its synchronizer, and for
# rst_reg_n also the data pins of the two plain synchronizers of the register handshake.
# The delay counts from the ideal edge, not from the tree: a reset has no clock at its source, and a reference
# pin would spend the tree's insertion delay out of the bound.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Scan data carries no functional path in this mode, where scan_en holds every scan multiplexer on
# its data input. The ports take half their chain's period, as in the shift mode, and keep their hold
# check, which the layout's repair then meets for the shift mode as well.
set_input_delay {*}[at_mean_arrival clk_core] -max [expr {$core_period / 2.0}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival clk_reg] -max [expr {$reg_period / 2.0}] [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival clk_reg] -min 0 [get_ports {scan_in[7]}]

# The scan outputs carry nothing in this mode: they keep a bound of one core period and no hold check.
set_max_delay $core_period -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
