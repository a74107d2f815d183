# Scan flop swap

# The ASAP7 scan flop SDFHx<n> has the pins of DFFHQNx<n> plus SE and SI, and its QN also inverts.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# Replace one flop by its scan twin under the same name, on the same nets
proc swap_to_scan {block inst scan_master scan_enable} {
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
  $scan setLocation {*}[$inst getLocation]
  $scan setOrient [$inst getOrient]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }

  # Hold the enable on every scan flop now; the chain input is joined at the stitch.
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
}

# Swap every plain rising-edge flop
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  if {$scan_master eq "NULL"} {
    incr kept
    continue
  }
  swap_to_scan $block $inst $scan_master $scan_enable
  incr swapped
}

# Report the flops that stay plain
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
puts "Scan swap: $swapped flops swapped, $kept without a scan twin, [llength $plain] plain flops left"
foreach line $plain {
  puts "  plain: $line"
}
