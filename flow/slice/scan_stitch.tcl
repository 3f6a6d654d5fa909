# ============================================================================
# scan_stitch.tcl  eight scan chains ordered by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 8

proc center {inst} {
  set box [$inst getBBox]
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

# ----------------------------------------------------------------------------
# Chains by strip
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [concat [list $inst] [center $inst]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops"
}

# Each chain takes one vertical strip of equal flop count, west to east like
# the scan pins. It runs through the strip in columns, south and north in
# turn, so that it starts and ends at the channel edge.
set flops [lsort -integer -index 1 $flops]
set base  [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set column_width 4000

set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set strip [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length

  set x_low  [lindex $strip 0 1]
  set x_high [lindex $strip end 1]
  set columns [expr {max(2, 2 * round(($x_high - $x_low) / (2.0 * $column_width)))}]
  set step [expr {max(1.0, double($x_high - $x_low + 1) / $columns)}]

  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach flop $strip {
      set index [expr {min($columns - 1, int(([lindex $flop 1] - $x_low) / $step))}]
      if {$index == $column} {
        lappend members $flop
      }
    }
    if {$column % 2 == 0} {
      set members [lsort -integer -decreasing -index 2 $members]
    } else {
      set members [lsort -integer -increasing -index 2 $members]
    }
    foreach flop $members {
      lappend ordered [lindex $flop 0]
    }
  }

  # A chain must not end on a synchronizer's first stage, because the
  # lockup latch would then sample a foreign signal
  if {[string match *stage1* [[lindex $ordered end] getName]]} {
    set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
  }
  lappend chains $ordered
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# SDFH has only QN, so every flop inverts the shifted bit. An odd chain gets
# an inverter ahead of its lockup latch, so that each chain as a whole
# shifts data through unchanged.
set lockup_master   [$db findMaster $lockup_cell]
set inverter_master [$db findMaster $inverter_cell]
set gate_master     [$db findMaster $scan_gate_cell]
set scan_enable_net [[$block findBTerm scan_en] getNet]

set report [open $::env(SLICE_BUILD)/scan_chains.txt w]
set chain 0
foreach ordered $chains {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set source_net [$port_in getNet]
  if {$source_net eq "NULL"} {
    set source_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $source_net
  }

  foreach flop $ordered {
    [$flop findITerm SI] connect $source_net
    set source_net [output_net $flop QN]
  }

  set last [lindex $ordered end]
  lassign [center $last] x y

  if {[llength $ordered] % 2 == 1} {
    set inverter [odb::dbInst_create $block $inverter_master "scan_invert_$chain"]
    [$inverter findITerm A] connect $source_net
    set source_net [odb::dbNet_create $block "scan_invert_$chain"]
    [$inverter findITerm Y] connect $source_net
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
  }

  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
  [$lockup findITerm D] connect $source_net
  [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port_out connect $out_net
  }
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED

  # scan_en gates each chain's output, so that scan_out is constant outside
  # shift and the func and capture modes time no path through the latch
  set lockup_net [odb::dbNet_create $block "scan_lockup_$chain"]
  [$lockup findITerm Q] connect $lockup_net
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $lockup_net
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm Y] connect $out_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts $report "chain $chain length [llength $ordered] in scan_in\[$chain\] out scan_out\[$chain\] lockup scan_lockup_$chain"
  foreach flop $ordered {
    puts $report "  [$flop getName]"
  }
  incr chain
}
close $report

set lengths {}
foreach ordered $chains {
  lappend lengths [llength $ordered]
}
puts "scan chains: $chain_count, lengths $lengths"
