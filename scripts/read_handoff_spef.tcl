# Hand-off netlist and SPEF read back together

set prefix $::env(HANDOFF_PREFIX)
set top $::env(HANDOFF_TOP)
set corner $::env(HANDOFF_CORNER)
set slew $::env(HANDOFF_SLEW)

# Read the kit's libraries, the netlist and its SPEF
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $prefix.v
link_design $top
puts "Readback: $corner netlist $prefix.v, [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"
read_spef $prefix.spef
puts "Readback: $corner SPEF $prefix.spef read"

# Mean clock arrival at the registers, which the port budgets count from. The clock ports get a transition
# and no driving cell, as the timing models have them.
create_clock -name clk_core -period $::env(HANDOFF_CORE_PERIOD) [get_ports clk_core]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_input_transition $slew [get_ports {clk_core clk_reg}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach clock {clk_core clk_reg} {
  puts [format "Readback: arrival %s %s %.1f ps" $clock $corner [mean_clock_arrival $clock]]
}
if {$corner ne "slow"} {
  exit
}

# Count the drivers without parasitics, and tell the loaded ones from those that drive nothing
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set loaded {}
set unloaded {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [string match "*annotated*" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    continue
  }
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
                     [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads} {
    lappend loaded "$name ([get_full_name $net], $loads loads)"
  } else {
    lappend unloaded $name
  }
}
puts [string trim $report]
set kinds {}
foreach name $unloaded {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    dict incr kinds "input ports"
  } elseif {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict incr kinds "SRAM outputs"
  } else {
    dict incr kinds "outputs of [get_property [get_cells -of_objects $pin] ref_name]"
  }
}
puts "Readback: [llength $loaded] unannotated drivers with loads, [llength $unloaded] without loads: [join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }]"
foreach row [lrange $loaded 0 19] {
  puts "Readback:   loaded $row"
}

# The timing models, as a top's timer reads them, against the netlist's ports
set ports [lmap port [get_ports *] {get_full_name $port}]
foreach model {slow typical fast} {
  read_liberty $prefix.$model.lib
  set missing {}
  foreach port $ports {
    if {[get_lib_pins -quiet ${top}_$model/$top/$port] eq ""} {
      lappend missing $port
    }
  }
  puts "Readback: model $prefix.$model.lib, cell $top, [expr {[llength $ports] - [llength $missing]}] of [llength $ports] ports [lrange $missing 0 4]"
}
