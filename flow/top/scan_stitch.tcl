# ============================================================================
# scan_stitch.tcl  top segments by placement, slices in plan order
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 8

# Slices as (row, column), in the order each chain passes them
set slice_order {{0 0} {1 0} {1 1} {0 1} {0 2} {1 2} {1 3} {0 3}}

# Centre of a cell, an instance pin or a port
proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

# Takes a pin off its net, and removes a tie cell left without a load
proc release_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      set iterms {}
    }
  }
  if {[llength $iterms] == 0} {
    odb::dbNet_destroy $net
  }
}

# Walks a clock pin back through buffers, inverters and clock gates. The
# root (a port or the test clock mux) names the tree, and the net above
# the last clock gate feeds a lockup latch on that tree.
proc clock_tree {iterm} {
  set net [$iterm getNet]
  set ungated $net
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list "port [[lindex [$net getBTerms] 0] getName]" $ungated]
    }
    set driver "NULL"
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      set ungated $net
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "cell [$inst getName]" $ungated]
    }
  }
  error "clock pin [[$iterm getInst] getName] is open"
}

# A point just outside a macro, across the edge nearest to its pin
proc beside {macro iterm} {
  lassign [center $iterm] x y
  set box [$macro getBBox]
  set margin [[ord::get_db_block] getDbUnitsPerMicron]
  set gaps [list \
    [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $margin}] $y]] \
    [list [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $margin}] $y]] \
    [list [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $margin}]]] \
    [list [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $margin}]]]]
  return [lindex [lsort -integer -index 0 $gaps] 0 1]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Ordering by recursive bisection
# ----------------------------------------------------------------------------

# Items are {x y payload}. Each cut halves the set across the longer side
# of its bounding box, so that the parts stay compact.
proc bounds {items} {
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc cut {items count} {
  lassign [bounds $items] x_low y_low x_high y_high
  set axis  [expr {$x_high - $x_low >= $y_high - $y_low ? 0 : 1}]
  set other [expr {1 - $axis}]
  set sorted [lsort -integer -index $axis [lsort -integer -index $other $items]]
  return [list [lrange $sorted 0 [expr {$count - 1}]] [lrange $sorted $count end]]
}

proc box_distance {point box} {
  lassign $point x y
  lassign $box x_low y_low x_high y_high
  return [expr {max($x_low - $x, 0, $x - $x_high) + max($y_low - $y, 0, $y - $y_high)}]
}

proc path_cost {entry items exit} {
  set cost 0
  set from $entry
  foreach item $items {
    incr cost [distance $from $item]
    set from $item
  }
  return [expr {$cost + [distance $from $exit]}]
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  for {set i 0} {$i < [llength $items]} {incr i} {
    foreach rest [permutations [lreplace $items $i $i]] {
      lappend result [concat [list [lindex $items $i]] $rest]
    }
  }
  return $result
}

# An open path from near entry to near exit through every item
proc order_path {items entry exit} {
  if {[llength $items] <= 4} {
    set best {}
    set best_cost -1
    foreach candidate [permutations $items] {
      set cost [path_cost $entry $candidate $exit]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    return $best
  }
  lassign [cut $items [expr {[llength $items] / 2}]] first second
  set first_box  [bounds $first]
  set second_box [bounds $second]
  if {[box_distance $entry $first_box] + [box_distance $exit $second_box] >
      [box_distance $entry $second_box] + [box_distance $exit $first_box]} {
    lassign [list $second $first] first second
    lassign [list $second_box $first_box] first_box second_box
  }
  lassign $second_box x_low y_low x_high y_high
  set x [expr {[tcl::mathop::+ {*}[lmap item $first {lindex $item 0}]] / [llength $first]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $first {lindex $item 1}]] / [llength $first]}]
  set hint [list [expr {min(max($x, $x_low), $x_high)}] [expr {min(max($y, $y_low), $y_high)}]]
  set head [order_path $first $entry $hint]
  return [concat $head [order_path $second [lindex $head end] $exit]]
}

# Pairwise exchange (2-opt) within a window, with both ends held
proc improve_path {items entry exit} {
  set window 30
  set path [concat [list [concat $entry {{}}]] $items [list [concat $exit {{}}]]]
  set count [llength $path]
  for {set pass 0} {$pass < 20} {incr pass} {
    set changed 0
    for {set i 0} {$i < $count - 3} {incr i} {
      lassign [lindex $path $i] ax ay
      lassign [lindex $path $i+1] bx by
      set last [expr {min($count - 2, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        lassign [lindex $path $j] cx cy
        lassign [lindex $path $j+1] dx dy
        if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) <
            abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)} {
          set path [lreplace $path $i+1 $j {*}[lreverse [lrange $path $i+1 $j]]]
          lassign [lindex $path $i+1] bx by
          set changed 1
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  return [lrange $path 1 end-1]
}

# ----------------------------------------------------------------------------
# Slices and ports
# ----------------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    if {![regexp {g_row\\?\[(\d)\\?\]\.g_column\\?\[(\d)\\?\]} [$inst getName] -> row column]} {
      error "slice [$inst getName] has no row and column in its name"
    }
    set slice_at($row,$column) $inst
    lappend slices $inst
  }
}
if {[llength $slices] != [llength $slice_order]} {
  error "expected [llength $slice_order] slices, found [llength $slices]"
}
set first_slice $slice_at([join [lindex $slice_order 0] ,])

# The RTL ties the slices' scan inputs low and leaves their outputs open
foreach inst $slices {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    release_pin [$inst findITerm "scan_in\[$chain\]"]
    release_pin [$inst findITerm "scan_out\[$chain\]"]
  }
}

set starts {}
set exits  {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend starts [center [$block findBTerm "scan_in\[$chain\]"]]
  lappend exits  [center [$first_slice findITerm "scan_in\[$chain\]"]]
}

# ----------------------------------------------------------------------------
# Top scan flops and their trees
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_tree [$inst findITerm CLK]] tree_of($inst) ungated_of($inst)
  lappend flops [concat [center $inst] [list $inst]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops"
}

# Segments take whole pairs of flops, so that all but one have an even
# length and shift without an inverter
set pairs [expr {$flop_count / 2}]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {2 * ($pairs / $chain_count + ($chain < $pairs % $chain_count ? 1 : 0))}]
}
lset sizes end [expr {[lindex $sizes end] + $flop_count % 2}]

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

# Three rounds of bisection split the flops into one compact region per
# segment, sized as above
set regions [list $flops]
set region_sizes [list $sizes]
while {[llength $regions] < $chain_count} {
  set next_regions {}
  set next_sizes {}
  foreach items $regions part $region_sizes {
    set half [expr {[llength $part] / 2}]
    set head [lrange $part 0 [expr {$half - 1}]]
    set tail [lrange $part $half end]
    lappend next_regions {*}[cut $items [tcl::mathop::+ {*}$head]]
    lappend next_sizes $head $tail
  }
  set regions $next_regions
  set region_sizes $next_sizes
}

# Each chain takes the free region that is cheapest to reach from its
# scan_in port and to leave for its slice input
set region_of {}
set free {}
for {set region 0} {$region < $chain_count} {incr region} {
  lappend free $region
}
set open_chains $free
while {[llength $open_chains] > 0} {
  set best {}
  foreach chain $open_chains {
    foreach region $free {
      set box [bounds [lindex $regions $region]]
      set cost [expr {[box_distance [lindex $starts $chain] $box] + [box_distance [lindex $exits $chain] $box]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $region]
      }
    }
  }
  lassign $best cost chain region
  dict set region_of $chain $region
  set open_chains [lsearch -all -inline -not -exact $open_chains $chain]
  set free [lsearch -all -inline -not -exact $free $region]
}

# Within a segment the flops of each clock tree form one run. The tree
# with most flops is ordered flop by flop, and each other tree enters
# that order as a single item at its centre.
set segments {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set items [lindex $regions [dict get $region_of $chain]]
  set members [dict create]
  foreach item $items {
    dict lappend members $tree_of([lindex $item 2]) $item
  }
  set main_tree ""
  dict for {tree group} $members {
    if {$main_tree eq "" || [llength $group] > [llength [dict get $members $main_tree]]} {
      set main_tree $tree
    }
  }
  set backbone [dict get $members $main_tree]
  dict for {tree group} $members {
    if {$tree ne $main_tree} {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      lappend backbone [list $x $y [list group $tree]]
    }
  }
  set backbone [order_path $backbone [lindex $starts $chain] [lindex $exits $chain]]

  set runs {}
  set run_trees {}
  set previous [lindex $starts $chain]
  for {set index 0} {$index < [llength $backbone]} {incr index} {
    set item [lindex $backbone $index]
    if {[lindex $item 2 0] eq "group"} {
      set next [expr {$index + 1 < [llength $backbone] ? [lindex $backbone $index+1] : [lindex $exits $chain]}]
      set tree [lindex $item 2 1]
      lappend runs [order_path [dict get $members $tree] $previous $next]
      lappend run_trees $tree
    } else {
      if {[llength $runs] == 0 || [lindex $run_trees end] ne $main_tree} {
        lappend runs {}
        lappend run_trees $main_tree
      }
      lset runs end [concat [lindex $runs end] [list $item]]
    }
    set previous [lindex $runs end end]
  }

  # A chain must not end on a synchronizer's first stage, because the
  # lockup latch would then sample a foreign signal. The last flop of each
  # run that is not one takes the end.
  set ordered {}
  set entry [lindex $starts $chain]
  for {set index 0} {$index < [llength $runs]} {incr index} {
    set exit [expr {$index + 1 < [llength $runs] ? [lindex $runs $index+1 0] : [lindex $exits $chain]}]
    set run [improve_path [lindex $runs $index] $entry $exit]
    set position [llength $run]
    while {$position > 0 && [string match *stage1* [[lindex $run [expr {$position - 1}] 2] getName]]} {
      incr position -1
    }
    if {$position == 0} {
      error "segment $chain has a run of synchronizer first stages only"
    }
    if {$position < [llength $run]} {
      set run [concat [lreplace $run $position-1 $position-1] [list [lindex $run $position-1]]]
    }
    lappend ordered {*}[lmap item $run {lindex $item 2}]
    set entry [lindex $run end]
  }
  lappend segments $ordered
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# SDFH has only QN, so each flop inverts. The one odd segment gets an
# inverter ahead of its lockup, so that every chain shifts through
# unchanged, as the slice chains do.
set lockup_master   [$db findMaster $lockup_cell]
set inverter_master [$db findMaster $inverter_cell]
set gate_master     [$db findMaster $scan_gate_cell]
set buffer_master   [$db findMaster BUFx4f_ASAP7_75t_R]

# Each lockup latch is clocked by the tree that launches into it. It stands
# next to the input it feeds, so that a long link has the whole cycle up to
# the latch and only a short wire in the half cycle after it opens.
proc add_lockup {name source_net flop location} {
  set lockup [odb::dbInst_create [ord::get_db_block] $::lockup_master $name]
  [$lockup findITerm D] connect $source_net
  [$lockup findITerm CLK] connect $::ungated_of($flop)
  lassign $location x y
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$lockup findITerm Q] connect $net
  return $net
}

set report [open $::env(TOP_BUILD)/scan_chains.txt w]
set lockup_count 0
set link_length 0
set chain 0
foreach ordered $segments {
  set lines {}
  set source_net [port_net "scan_in\[$chain\]"]
  set previous_point [lindex $starts $chain]
  set crossing 0
  set last ""
  foreach flop $ordered {
    if {$last ne "" && $tree_of($flop) ne $tree_of($last)} {
      incr crossing
      set name "scan_lockup_${chain}_$crossing"
      set source_net [add_lockup $name $source_net $last [center $flop]]
      lappend lines "  $name lockup on [$ungated_of($last) getName]"
      incr lockup_count
    }
    [$flop findITerm SI] connect $source_net
    set source_net [output_net $flop QN]
    incr link_length [distance $previous_point [center $flop]]
    set previous_point [center $flop]
    lappend lines "  [$flop getName]"
    set last $flop
  }

  set end_point [beside $first_slice [$first_slice findITerm "scan_in\[$chain\]"]]
  lassign $end_point x y
  if {[llength $ordered] % 2 == 1} {
    set inverter [odb::dbInst_create $block $inverter_master "scan_invert_$chain"]
    [$inverter findITerm A] connect $source_net
    set source_net [odb::dbNet_create $block "scan_invert_$chain"]
    [$inverter findITerm Y] connect $source_net
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    lappend lines "  scan_invert_$chain"
  }
  set source_net [add_lockup "scan_lockup_$chain" $source_net $last $end_point]
  lappend lines "  scan_lockup_$chain lockup on [$ungated_of($last) getName]"
  incr lockup_count

  # scan_en gates the segment's end, as the slice gates its scan_out, so
  # that the slice input is constant outside shift and the func and capture
  # modes time no path through the latch
  set gate [odb::dbInst_create $block $gate_master "scan_gate_$chain"]
  [$gate findITerm A] connect $source_net
  [$gate findITerm B] connect [[$last findITerm SE] getNet]
  set source_net [odb::dbNet_create $block "scan_gate_$chain"]
  [$gate findITerm Y] connect $source_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend lines "  scan_gate_$chain"

  # Each slice chain ends in a lockup latch of its own, so slice joins
  # slice directly
  set position 0
  foreach place $slice_order {
    set slice $slice_at([join $place ,])
    set input [$slice findITerm "scan_in\[$chain\]"]
    $input connect $source_net
    incr link_length [distance $previous_point [center $input]]
    incr position
    if {$position < [llength $slice_order]} {
      set source_net [odb::dbNet_create $block "scan_link_${chain}_$position"]
    } else {
      set source_net [odb::dbNet_create $block "scan_out_link_$chain"]
    }
    set output [$slice findITerm "scan_out\[$chain\]"]
    $output connect $source_net
    if {$position == [llength $slice_order]} {
      # The port gets a buffer of its own at its pin, as every other port
      # has from buffer_ports: the last slice's pin drove the port's wire
      # and the outside load (82.9 fF, 526 ps over the output budget)
      set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
      [$port_buffer findITerm A] connect $source_net
      [$port_buffer findITerm Y] connect [port_net "scan_out\[$chain\]"]
      lassign [center [$block findBTerm "scan_out\[$chain\]"]] x y
      $port_buffer setLocation $x [expr {max($y, [[$block getCoreArea] yMin])}]
      $port_buffer setPlacementStatus PLACED
      lappend lines "  scan_out_buffer_$chain"
    }
    set previous_point [center $output]
    lappend lines "  [$slice getName] scan_in\[$chain\] to scan_out\[$chain\]"
  }
  incr link_length [distance $previous_point [center [$block findBTerm "scan_out\[$chain\]"]]]

  puts $report "chain $chain top [llength $ordered] slices [llength $slice_order] in scan_in\[$chain\] out scan_out\[$chain\] lockups [expr {$crossing + 1}]"
  puts $report [join $lines \n]
  incr chain
}
close $report

set lengths [lmap ordered $segments {llength $ordered}]
puts "scan segments: $chain_count, top flops $lengths, lockups $lockup_count"
puts [format "scan links: %.0f um between pins, Manhattan" [expr {double($link_length) / [$block getDbUnitsPerMicron]}]]
