# Scan chain reorder by clock leaf

# The chains were stitched by location before the tree existed, so neighbours in a chain often hang on
# different leaves, and each such hop needs hold buffers. Each chain keeps its flops and ends, and is
# stitched again leaf by leaf, so that most hops stay within one leaf net.
set block [ord::get_db_block]

# Scan inputs that a net reaches, through the buffers and inverters that repair put on it
proc scan_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {$pin eq "A" && $depth < 16 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set through [[$inst findITerm Y] getNet]
      if {$through ne "NULL"} {
        set found [concat $found [scan_loads $through [expr {$depth + 1}]]]
      }
    }
  }
  return $found
}

# Follow one chain from its scan_in port through SI and QN to its end
proc chain_members {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  set seen [dict create]
  while {1} {
    set next [scan_loads $net 0]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "scan chain $index branches after [llength $members] flops"
    }
    set inst [lindex $next 0]
    if {[dict exists $seen $inst]} {
      error "scan chain $index loops at [$inst getName]"
    }
    dict set seen $inst 1
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {![llength $members]} {
    error "scan chain $index has no flops"
  }
  return $members
}

# Order flops by nearest neighbour from a point, in database units
proc nearest_order {insts x y} {
  set order {}
  while {[llength $insts]} {
    set best 0
    set best_distance {}
    set index 0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    set insts [lreplace $insts $best $best]
    lappend order $inst
    lassign [$inst getLocation] x y
  }
  return $order
}

# Remove buffers left without loads by the new stitch, in turn
proc remove_unloaded_buffers {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

set hops_before 0
set hops_after 0
set records {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set members [chain_members $block $index]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set head_net [[[lindex $members 0] findITerm SI] getNet]
  set port_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  set head_x [$port_box xMin]
  set head_y [$port_box yMin]

  # Group by the leaf net at the clock pin, and order the groups by nearest neighbour of their first flop
  set groups [dict create]
  set previous ""
  foreach inst $members {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf $inst
    if {$previous ne "" && $previous ne $leaf} {
      incr hops_before
    }
    set previous $leaf
  }
  set order {}
  set x $head_x
  set y $head_y
  set left [dict keys $groups]
  while {[llength $left]} {
    set best ""
    set best_distance {}
    foreach leaf $left {
      foreach inst [dict get $groups $leaf] {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    set left [lsearch -all -inline -not -exact $left $best]
    set group [nearest_order [dict get $groups $best] $x $y]
    set order [concat $order $group]
    lassign [[lindex $group end] getLocation] x y
    incr hops_after
  }
  incr hops_after -1

  # Keep a synchronizer's first stage off the end, where scan_out would sample it
  if {[regexp {first_stage} [[lindex $order end] getName]]} {
    set order [concat [lrange $order end end] [lrange $order 0 end-1]]
  }

  # Stitch again: the old scan_in net to the first flop, each QN to the next SI, the last QN to scan_out
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set net $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set out_net [$scan_out getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $scan_out disconnect
    $scan_out connect $net
  }
  set domain [expr {$index < $::env(SCAN_CHAINS) - 1 ? "clk_core" : "clk_reg"}]
  lappend records "chain $index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  puts "Scan reorder: chain $index, [llength $order] flops on [dict size $groups] leaf nets"
}
set removed [remove_unloaded_buffers $block]

# Record the chains as the stitch does
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record [join $records \n]
close $record
puts "Scan reorder: $hops_before hops between leaf nets before, $hops_after after; $removed unloaded buffers removed"
