# Scan chain stitch by location

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Find the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops by clock domain
set domains [dict create clk_core {} clk_reg {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    error "scan flop [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
}

# Order one strip of flops: north along its west half, south along its east half
proc strip_order {insts} {
  set by_x [lsort -real -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap item [concat $west $east] { lindex $item 0 }]
}

# Split flops into strips of equal count, west to east
proc strips {insts count} {
  set by_x [lsort -real -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] }]]
  set result {}
  set total [llength $by_x]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    lappend result [strip_order [lmap item [lrange $by_x $first $last] { lindex $item 0 }]]
  }
  return $result
}

# Keep a synchronizer's first stage off the end of a chain, where scan_out would sample it
proc move_sync_off_end {chain} {
  set last [lindex $chain end]
  if {![regexp {first_stage} [$last getName]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    if {![regexp {first_stage} [[lindex $chain $index] getName]]} {
      set other [lindex $chain $index]
      lset chain $index $last
      lset chain end $other
      return $chain
    }
  }
  error "chain holds only synchronizer stages"
}

# Return the net on a pin, made if the pin has none
proc pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Join a port to a net, freeing its old net and any tie cell left without loads
proc port_to_net {bterm net} {
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      set tie {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set tie [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbNet_destroy $old
        if {$tie ne ""} {
          odb::dbInst_destroy $tie
        }
      }
    }
  }
  $bterm connect $net
}

set chains [concat [strips [dict get $domains clk_core] [expr {$chain_count - 1}]] [strips [dict get $domains clk_reg] 1]]

# Stitch each chain: scan_in, SI to QN along the order, last QN to scan_out
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set chain [move_sync_off_end $chain]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan port $index missing"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [pin_net $block [$inst findITerm QN] "[$inst getName]_scan_qn"]
  }
  port_to_net $scan_out $net
  set domain [expr {$index < $chain_count - 1 ? "clk_core" : "clk_reg"}]
  puts $record "chain $index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  puts "Scan stitch: chain $index on $domain, [llength $chain] flops"
  incr index
}
close $record
