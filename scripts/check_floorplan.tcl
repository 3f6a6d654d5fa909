# ============================================================================
# check_floorplan.tcl  placed slice against its floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/ses_slice/global.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set misses {}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc miss {text} {
  lappend ::misses $text
  puts "MISS  $text"
}

proc pass {text} {
  puts "pass  $text"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_range {0.50 0.70}
set macro_halo        2.0
set band_min          30.0
set stack_max         2
set stack_gap         1.0
set channel_min       8.0
set clock_offset_max  2.0
set chain_count       8
set chain_spread_max  0.02
set top_layer         M6

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$used / $core_area}]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
  miss [format "utilization %.1f%% outside %.0f..%.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
  pass [format "utilization %.1f%%" [expr {100 * $utilization}]]
}

# ----------------------------------------------------------------------------
# Macros: orientation, keep-out, stacks, band, channels
# ----------------------------------------------------------------------------

if {[llength $macros] != 6} {
  miss "[llength $macros] macros, six banks planned"
}

foreach macro $macros {
  if {[$macro getOrient] ni {R0 MY MX R180}} {
    miss "[$macro getName] turned to [$macro getOrient]; its M4 pins must stay on an upright edge"
  }
}

set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      break
    }
  }
}
if {$intruders > 0} {
  miss "$intruders cells inside the $macro_halo um keep-out of a bank"
} else {
  pass "no cell inside the $macro_halo um bank keep-out"
}

# Stacks: banks that share columns and abut or nearly abut
foreach macro $macros {
  set box [$macro getBBox]
  set stack 1
  set top [$box yMax]
  set changed 1
  while {$changed} {
    set changed 0
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
          [$other_box yMin] >= $top && [$other_box yMin] - $top <= round($stack_gap * $dbu)} {
        incr stack
        set top [$other_box yMax]
        set changed 1
      }
    }
  }
  if {$stack > $stack_max} {
    miss "[$macro getName] starts a stack of $stack banks"
  }
}

# Widest macro-free band from west to east
set intervals {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend intervals [list [$box yMin] [$box yMax]]
}
set intervals [lsort -integer -index 0 $intervals]
set die [$block getDieArea]
set band 0
set reach [$die yMin]
foreach interval $intervals {
  lassign $interval y_low y_high
  set band [expr {max($band, $y_low - $reach)}]
  set reach [expr {max($reach, $y_high)}]
}
set band [expr {max($band, [$die yMax] - $reach)}]
if {[um $band] < $band_min} {
  miss [format "widest macro-free band %.1f um, below %.0f um" [um $band] $band_min]
} else {
  pass [format "macro-free band %.1f um from west to east" [um $band]]
}

# Each bank's pins must face a channel with room for its register and mux
foreach macro $macros {
  set box [$macro getBBox]
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
  }
  set pin_x [lsort -integer $pin_x]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[lindex $pin_x end] < $center} {
    set side west
    set edge [$box xMin]
    set room [expr {$edge - [$core xMin]}]
  } elseif {[lindex $pin_x 0] > $center} {
    set side east
    set edge [$box xMax]
    set room [expr {[$core xMax] - $edge}]
  } else {
    miss "[$macro getName] has pins on both vertical edges"
    continue
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$side eq "west" && [$other_box xMax] <= $edge} {
      set room [expr {min($room, $edge - [$other_box xMax])}]
    }
    if {$side eq "east" && [$other_box xMin] >= $edge} {
      set room [expr {min($room, [$other_box xMin] - $edge)}]
    }
  }
  if {[um $room] < $channel_min} {
    miss [format "%s pins face %s onto %.1f um, below %.0f um" [$macro getName] $side [um $room] $channel_min]
  } else {
    pass [format "%s pins face a %.1f um channel %s" [$macro getName] [um $room] $side]
  }
}

# ----------------------------------------------------------------------------
# Pins: sides, neighbour slots, clock
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

set wrong_side 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  if {[string match ingest_in_* $name] || [string match egress_in_* $name] ||
      [string match ingest_credit_out* $name] || [string match egress_credit_out* $name]} {
    set want west
  } elseif {[string match ingest_out_* $name] || [string match egress_out_* $name] ||
            [string match ingest_credit_in* $name] || [string match egress_credit_in* $name]} {
    set want east
  } else {
    set want north
  }
  set side [pin_side $bterm]
  if {$side ne $want} {
    incr wrong_side
    if {$wrong_side <= 10} {
      miss "pin $name on the $side edge, planned $want"
    }
  }
}
if {$wrong_side == 0} {
  pass "$signal_pins signal pins on their planned edges"
}

# A west pin and the east pin that meets it in the neighbour share one y
set unpaired 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set partner ""
  if {[regexp {^ingest_in_(.*)$} $name -> rest]} {
    set partner ingest_out_$rest
  } elseif {[regexp {^egress_in_(.*)$} $name -> rest]} {
    set partner egress_out_$rest
  } elseif {[regexp {^ingest_credit_out\[([0-5])\]$} $name -> bit]} {
    set partner "ingest_credit_in\[$bit\]"
  } elseif {[regexp {^egress_credit_out\[([0-2])\]$} $name -> bit]} {
    set partner "egress_credit_in\[$bit\]"
  }
  if {$partner eq ""} {
    continue
  }
  set other [$block findBTerm $partner]
  if {$other eq "NULL" || [[$bterm getBBox] yMin] != [[$other getBBox] yMin]} {
    incr unpaired
    if {$unpaired <= 10} {
      miss "pin $name not level with $partner"
    }
  }
}
if {$unpaired == 0} {
  pass "west pins level with their east partners"
}

set clock_box [[$block findBTerm clk] getBBox]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
if {[pin_side [$block findBTerm clk]] ne "north" || [um $clock_offset] > $clock_offset_max} {
  miss [format "clk %.2f um from the middle of the north edge" [um $clock_offset]]
} else {
  pass [format "clk %.2f um from the middle of the north edge" [um $clock_offset]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Repair may put buffers and inverters into a chain, so the walk looks
# through them for the next scan input or the lockup latch
proc next_scan_pin {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      set pin  [[$iterm getMTerm] getName]
      set cell [[[$iterm getInst] getMaster] getName]
      if {($pin eq "SI" && [string match SDFH* $cell]) || ($pin eq "D" && [string match DLL* $cell])} {
        return $iterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $cell] || [string match INV* $cell])} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return ""
}

# The latch feeds scan_out through the scan_en gate and any port buffers
proc reaches_port {net port_name} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $cell] || [string match AND2* $cell])} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return 0
}

set lengths {}
set unstitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ending ""
  while {$net ne "NULL"} {
    set iterm [next_scan_pin $net]
    if {$iterm eq ""} {
      break
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D"} {
      set ending [[$inst findITerm Q] getNet]
      break
    }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$length == 0} {
    incr unstitched
    continue
  }
  if {$ending eq "" || ![reaches_port $ending "scan_out\[$chain\]"]} {
    miss "chain $chain does not end on a lockup latch into scan_out\[$chain\]"
  }
  lappend lengths $length
}

if {$unstitched == $chain_count} {
  pass "scan chains not stitched yet"
} elseif {[llength $lengths] != $chain_count} {
  miss "[llength $lengths] of $chain_count scan chains stitched"
} else {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {double($longest - $shortest) / $longest}]
  set flops [llength [get_cells -quiet -filter "ref_name =~ SDFH*"]]
  if {$spread > $chain_spread_max} {
    miss [format "scan chains %s differ by %.1f%%" $lengths [expr {100 * $spread}]]
  } elseif {[tcl::mathop::+ {*}$lengths] != $flops} {
    miss "chains hold [tcl::mathop::+ {*}$lengths] of $flops scan flops"
  } else {
    pass [format "%d scan chains of %d to %d flops (%.2f%%), every scan flop on a chain" \
      $chain_count $shortest $longest [expr {100 * $spread}]]
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set top_index [lsearch $layer_order $top_layer]
set high_layers {}
foreach setting [concat $signal_layers $clock_layers] {
  if {[lsearch $layer_order $setting] > $top_index} {
    lappend high_layers "flow setting $setting"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch $layer_order $layer] > $top_index} {
        lappend high_layers "pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [lsearch $layer_order [$layer getName]] > $top_index} {
        lappend high_layers "supply [$net getName] on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::dbWire_getShapes $wire] {
      if {[lsearch $layer_order [[$shape getTechLayer] getName]] > $top_index} {
        lappend high_layers "net [$net getName] routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
if {[llength $high_layers] > 0} {
  miss "above $top_layer: [lrange [lsort -unique $high_layers] 0 9]"
} else {
  pass "settings, pins, grid and wires on M1..$top_layer"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $misses] > 0} {
  puts "check_floorplan: [llength $misses] misses in $database"
  exit 1
}
puts "check_floorplan: $database meets the floorplan and scan targets"
