# ============================================================================
# global_place.tcl  global placement and scan stitching of the top
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set build_dir $::env(TOP_BUILD)

# The top routes on M2 to M7, the clock trunk on M7 over the slices
set signal_layers {M2 M7}
set clock_layers  {M4 M7}

# Repair also sees the nets that the sign-off modes hold, scan_en above all
set ::repair_all_modes 1

read_liberty $::env(SLICE_LIB_SS)
open_stage $build_dir/pdn.odb $::env(TOP_SDC) SS

# With test_mode free, clk would also reach the AHB registers and their port
# paths, so placement times them on hclk alone
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Egress fence
# ----------------------------------------------------------------------------

# Port buffers first, so that placement sees the cells next to the pins
buffer_ports -inputs -outputs

# scan_en's port buffer drives every scan enable of the top; the buffer of
# slice (0,3), through which scan_en reaches the scan_out pins, takes the pin
# itself, so that repair does not hang it deep in that tree
set scan_en_pin_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set last_slice_input [[[ord::get_db_block] findInst scan_en_last_slice_buffer] findITerm A]
$last_slice_input disconnect
$last_slice_input connect $scan_en_pin_net
puts "scan_en: scan_en_last_slice_buffer on the pin's net [$scan_en_pin_net getName]"

# Left free, the placer drew the egress credit error flag into the south
# strip beside the AHB registers that read it, 250 um from the arbiter that
# decides it, and its path missed by 483 ps at global route
# (runs/outline_pass.rst). Egress is therefore fenced into the east strip,
# from the slice rows up. Synthesis is flat, so only registers keep their
# unit's name: a combinational cell joins the fence when every register and
# port that its fanout reaches is of egress. The fence steers global
# placement only, and is taken away before repair, whose buffers join no
# group. The west strip gets no fence: the placer counted 5,152 um2 of fixed
# cells into a west fence of 4,728 um2, set its density to -2.93 (GPL-0302)
# and diverged (GPL-0307).
set block [ord::get_db_block]
set core  [$block getCoreArea]
set slice_x0 [$core xMax]
set slice_x1 [$core xMin]
set slice_y0 [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ses_slice"} {
    set box [$inst getBBox]
    set slice_x0 [expr {min($slice_x0, [$box xMin])}]
    set slice_x1 [expr {max($slice_x1, [$box xMax])}]
    set slice_y0 [expr {min($slice_y0, [$box yMin])}]
  }
}

# Rows stop this far short of a slice
set slice_halo [expr {round(0.54 * [$block getDbUnitsPerMicron])}]

proc is_storage {inst} {
  return [expr {[$inst isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]}]
}

# Whether every register and port in the fanout of a combinational cell is
# of egress
proc feeds_egress_only {inst} {
  global feeds_egress
  set id [$inst getId]
  if {[info exists feeds_egress($id)]} {
    return $feeds_egress($id)
  }
  set feeds_egress($id) 0
  set found 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {![string match egress_* [$bterm getName]]} {
        return 0
      }
      set found 1
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set other [$load getInst]
      if {[is_storage $other]} {
        set egress [string match u_egress.* [$other getName]]
      } else {
        set egress [feeds_egress_only $other]
      }
      if {!$egress} {
        return 0
      }
      set found 1
    }
  }
  set feeds_egress($id) $found
  return $found
}

set egress_region [odb::dbRegion_create $block east_strip]
odb::dbBox_create $egress_region [expr {$slice_x1 + $slice_halo}] $slice_y0 [$core xMax] [$core yMax]
set egress_group [odb::dbGroup_create $egress_region east_strip]

set fenced 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {[is_storage $inst]} {
    set egress [string match u_egress.* [$inst getName]]
  } else {
    set egress [feeds_egress_only $inst]
  }
  if {$egress} {
    $egress_group addInst $inst
    incr fenced
  }
}
puts [format "egress fence from x %.2f um, y %.2f um: %d cells" \
  [expr {double($slice_x1 + $slice_halo) / [$block getDbUnitsPerMicron]}] \
  [expr {double($slice_y0) / [$block getDbUnitsPerMicron]}] $fenced]

# ----------------------------------------------------------------------------
# Anchored registers
# ----------------------------------------------------------------------------

# A few registers whose loads lie at both ends of the die are held in place
# through global placement, in a column of rows, and legalised with the
# rest. The core reset synchronizer drives the port flops at the west and
# east edges and the slices' reset pins. Left free, it stood at x = 450 um
# (586 um once egress was fenced), and its path to the ingest_ready register
# missed by 95 ps at placement. It stands in the middle of the south strip,
# under the clock pin. The ingest tag count is read by the AHB snapshot,
# which drew its first stage 440 um from the input register that feeds it
# (-77 ps). It stays in the west strip, in two columns either side of the
# strip's middle, so that only the plain register path to the snapshot is
# long. That path, from u_ingest.tags_in_high_q to u_ahb_regs.tags_in_q,
# still crossed the die in one cycle: its arrival register, left free, stood
# at x = 387.7 um beside the snapshot, about 470 um of wire from the west
# count, and the path missed setup by 201.6 ps at SS on the final database
# of the build of 685a84f (runs/closure_pass.rst, section 12). The arrival
# registers therefore stand halfway, in the south strip between the west
# strip's middle and the die's middle, so that the count's path to them and
# their path on to the snapshot and the busy compare each take half the
# length. The registers and the cycles are as before; only their place moves.
proc anchor_registers {pattern x y} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setLocation [expr {round($x)}] [expr {round($y) + $count * $row_height}]
      $inst setPlacementStatus FIRM
      lappend ::anchored $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no register matches $pattern"
  }
  puts [format "%d registers %s anchored at x %.2f um" $count $pattern \
    [expr {double($x) / [$block getDbUnitsPerMicron]}]]
}

set anchored {}
set south_middle [expr {([$core yMin] + $slice_y0) / 2}]
anchor_registers u_core_reset.* [expr {([$core xMin] + [$core xMax]) / 2}] $south_middle

set west_middle [expr {([$core xMin] + $slice_x0 - $slice_halo) / 2}]
set count_y     [expr {$slice_y0 + 80 * [$block getDbUnitsPerMicron]}]
anchor_registers u_ingest.taken_count_q* [expr {$west_middle - 1000}] $count_y
anchor_registers u_ingest.tags_in_* [expr {$west_middle + 1000}] $count_y
anchor_registers u_ahb_regs.tags_in_q* \
  [expr {($west_middle + ([$core xMin] + [$core xMax]) / 2) / 2}] \
  [expr {[$core yMin] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# With the placed slice's views, the timing-driven pass stops with RSZ-2008
# (wire step options empty) while rebuffering the net of the tap_tdi port
# buffer, dont_touch or not. The top's port and slice paths are registered at
# both ends, so placement here is wirelength-driven and repair follows.
global_placement -density 0.60 -pad_left 1 -pad_right 1

odb::dbGroup_destroy $egress_group
odb::dbRegion_destroy $egress_region
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing $build_dir/global_timing.rpt

save_stage $build_dir/global.odb
