# Scan chain reorder along the clock tree

# The chains were stitched by location before the tree existed, so neighbours in a chain often hang on
# different leaves, and each hop between leaves on different branches of the tree needs hold buffers for the
# skew and the derates of the branches apart. The flops of each clock domain are put in the order of a walk down
# their clock tree, each branch in full before the next and the nearest branch first, cut into chains of equal
# length. Neighbours then mostly share a leaf or a parent. Each chain keeps its ports and domain.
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

# Return the clock net that drives a net's driver, through buffers, inverters and clock gates, or NULL
proc tree_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [[$inst findITerm CLK] getNet]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [[$inst findITerm A] getNet]
  }
  return NULL
}

# State of the walk, shared by its procs: the hook runs inside a proc
namespace eval ::scan_order {
  variable children
  variable own
  variable center
  variable sequence
  variable x
  variable y
}

# Mean place of the flops below a tree net
proc ::scan_order::subtree_center {name} {
  variable children
  variable own
  variable center
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  if {[dict exists $own $name]} {
    foreach inst [dict get $own $name] {
      lassign [$inst getLocation] ix iy
      set sum_x [expr {$sum_x + $ix}]
      set sum_y [expr {$sum_y + $iy}]
      incr count
    }
  }
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] {
      lassign [subtree_center $child] cx cy cn
      set sum_x [expr {$sum_x + $cx * $cn}]
      set sum_y [expr {$sum_y + $cy * $cn}]
      incr count $cn
    }
  }
  set result [list [expr {$count ? $sum_x / $count : 0.0}] [expr {$count ? $sum_y / $count : 0.0}] $count]
  dict set center $name $result
  return $result
}

# Walk a tree net: its own flops by nearest neighbour, then each child branch, the nearest first
proc ::scan_order::visit {name} {
  variable children
  variable own
  variable center
  variable sequence
  variable x
  variable y
  if {[dict exists $own $name]} {
    set group [nearest_order [dict get $own $name] $x $y]
    set sequence [concat $sequence $group]
    lassign [[lindex $group end] getLocation] x y
  }
  set left [expr {[dict exists $children $name] ? [dict get $children $name] : {}}]
  while {[llength $left]} {
    set best 0
    set best_distance {}
    set position 0
    foreach child $left {
      lassign [dict get $center $child] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set child [lindex $left $best]
    set left [lreplace $left $best $best]
    visit $child
  }
}

# Collect every chain's flops and head net by clock domain
set heads [dict create]
set domain_flops [dict create clk_core {} clk_reg {}]
set domain_chains [dict create clk_core {} clk_reg {}]
set hops_before 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set members [chain_members $block $index]
  set domain [expr {$index < $::env(SCAN_CHAINS) - 1 ? "clk_core" : "clk_reg"}]
  dict set heads $index [[[lindex $members 0] findITerm SI] getNet]
  dict lappend domain_chains $domain $index
  dict set domain_flops $domain [concat [dict get $domain_flops $domain] $members]
  set previous ""
  foreach inst $members {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $previous ne $leaf} {
      incr hops_before
    }
    set previous $leaf
  }
}

# Order each domain's flops by a walk down its tree, and cut the walk into its chains
set orders [dict create]
dict for {domain chains} $domain_chains {
  set ::scan_order::children [dict create]
  set ::scan_order::own [dict create]
  set ::scan_order::center [dict create]
  set ::scan_order::sequence {}
  set roots {}
  set linked [dict create]
  foreach inst [dict get $domain_flops $domain] {
    set net [[$inst findITerm CLK] getNet]
    dict lappend ::scan_order::own [$net getName] $inst
    while {![dict exists $linked [$net getName]]} {
      dict set linked [$net getName] 1
      set parent [tree_parent $net]
      if {$parent eq "NULL"} {
        lappend roots [$net getName]
        break
      }
      dict lappend ::scan_order::children [$parent getName] [$net getName]
      set net $parent
    }
  }

  # Chains by the place of their scan input, west to east
  set ports [lsort -integer -index 1 [lmap index $chains {
    list $index [[[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox] xMin] \
      [[[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox] yMin]
  }]]
  lassign [lrange [lindex $ports 0] 1 2] ::scan_order::x ::scan_order::y
  foreach root $roots {
    ::scan_order::subtree_center $root
    ::scan_order::visit $root
  }
  set sequence $::scan_order::sequence

  # Cut into equal segments, west to east by their mean place, each begun at the end nearer its port
  set total [llength $sequence]
  set segments {}
  for {set part 0} {$part < [llength $chains]} {incr part} {
    set segment [lrange $sequence [expr {$part * $total / [llength $chains]}] [expr {($part + 1) * $total / [llength $chains] - 1}]]
    set sum_x 0.0
    foreach inst $segment {
      set sum_x [expr {$sum_x + [lindex [$inst getLocation] 0]}]
    }
    lappend segments [list [expr {$sum_x / [llength $segment]}] $segment]
  }
  foreach port $ports item [lsort -real -index 0 $segments] {
    lassign $port index px py
    set order [lindex $item 1]
    lassign [[lindex $order 0] getLocation] fx fy
    lassign [[lindex $order end] getLocation] lx ly
    if {abs($lx - $px) + abs($ly - $py) < abs($fx - $px) + abs($fy - $py)} {
      set order [lreverse $order]
    }

    # Keep a synchronizer's first stage off the end, where scan_out would sample it
    if {[regexp {first_stage} [[lindex $order end] getName]]} {
      set order [concat [lrange $order end end] [lrange $order 0 end-1]]
    }
    dict set orders $index $order
  }
}

# Stitch again: each head net to its first flop, each QN to the next SI, the last QN to scan_out
dict for {domain insts} $domain_flops {
  foreach inst $insts {
    [$inst findITerm SI] disconnect
  }
}
set records {}
set hops_after 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set order [dict get $orders $index]
  set net [dict get $heads $index]
  set previous ""
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $previous ne $leaf} {
      incr hops_after
    }
    set previous $leaf
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_net [$scan_out getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    # Free the kept port buffer for the new connection alone
    set buffer [$driver getInst]
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    $buffer setDoNotTouch $kept
  } else {
    $scan_out disconnect
    $scan_out connect $net
  }
  set domain [expr {$index < $::env(SCAN_CHAINS) - 1 ? "clk_core" : "clk_reg"}]
  lappend records "chain $index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  puts "Scan reorder: chain $index, [llength $order] flops"
}
set removed [remove_unloaded_buffers $block]

# Record the chains as the stitch does
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record [join $records \n]
close $record
puts "Scan reorder: $hops_before hops between leaf nets before, $hops_after after; $removed unloaded buffers removed"
