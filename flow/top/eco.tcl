# ============================================================================
# eco.tcl  top repair on the routed database
# ============================================================================

# The round itself is flow/eco.tcl. Detailed routing of the whole top takes
# about 40 minutes, so only the nets whose pins changed, and the new ones,
# are routed again, and the rest keep their wires. Hold is repaired to 10 ps,
# as at global route, since hold inside a slice reads a few ps worse in flat
# timing than in the slice's own view.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. corners.tcl]

set build_dir $::env(TOP_BUILD)

set signal_layers {M2 M7}
set clock_layers  {M4 M7}

set clock_tree_built 1
set repair_all_modes 1
open_stage_corners $build_dir/route_unfilled.odb $::env(TOP_SDC) {SS FF} \
  [dict create SS $::env(SLICE_LIB_SS) FF $::env(SLICE_LIB_FF)]

# ----------------------------------------------------------------------------
# Nets between slices
# ----------------------------------------------------------------------------

# A stream or credit passes from one slice's pin to the next one's across a
# 4.32 um channel that has no rows. Hold repair at the tree and at global
# route still put delay cells on such nets, and legalising took them out of
# the channel into the channel between the rows: 220 of them in the pass
# that took the rows out, one of which drove 102.4 fF and made the path from
# slice (0,2) through slice (0,3) to the egress input register take 4.4 ns.
# The round takes every buffer off these nets, holds the nets as they are,
# and lets hold repair delay the path where it leaves the last slice.
proc slice_to_slice_chains {} {
  set chains {}
  foreach net [[ord::get_db_block] getNets] {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![[$driver getInst] isBlock]} {
      continue
    }
    # Follow single buffers from the slice's output to the next load
    set buffers {}
    set current $net
    while 1 {
      set loads {}
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || [llength [$current getBTerms]] > 0} {
        break
      }
      set load [lindex $loads 0]
      set inst [$load getInst]
      if {[$inst isBlock]} {
        lappend chains [list [$net getName] $buffers]
        break
      }
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        break
      }
      lappend buffers [$inst getName]
      set current [[$inst findITerm Y] getNet]
      if {$current eq "NULL"} {
        break
      }
    }
  }
  return $chains
}

# The buffers come off before the incremental global route starts (see
# flow/eco.tcl), and each net that had some then loses its wires, which
# ended at them. In the pass of 44f7f06 that was 339 buffers, and every one
# of the 4,268 nets between slices was routed again; the tree stage now keeps
# these nets from repair, so only nets that still carry a buffer are routed
# again. Once the global route has started, each of them has a load pin taken
# off and put back, so that the router counts it as changed and gives it
# new guides.
set ::eco_merged_nets {}
set ::eco_detoured_nets {}

proc eco_edits_before_routing {} {
  set block [ord::get_db_block]
  set removed {}
  set drivers {}
  foreach chain [slice_to_slice_chains] {
    if {[llength [lindex $chain 1]] > 0} {
      lappend removed {*}[lindex $chain 1]
      lappend drivers [[$block findNet [lindex $chain 0]] getFirstOutput]
    }
  }
  puts "eco: [llength $removed] buffers on [llength $drivers] nets between slices"
  # remove_buffers with a name that matches nothing strips every buffer, the
  # clock tree's too, so each name must find its one cell first
  foreach name $removed {
    if {![regexp {^[A-Za-z0-9_]+$} $name] || [llength [get_cells -quiet $name]] != 1} {
      error "buffer $name between slices is not found by its name"
    }
  }
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  foreach chain [slice_to_slice_chains] {
    if {[llength [lindex $chain 1]] > 0} {
      error "nets between slices still have buffers after their removal"
    }
  }
  set ::eco_merged_nets {}
  set unwired 0
  foreach driver $drivers {
    set net [$driver getNet]
    lappend ::eco_merged_nets [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "eco: [llength $::eco_merged_nets] nets between slices lost their buffers, $unwired of them their wires"

  # Nets that the global route of the routing stage sent round congestion
  # lose their wires too and are routed again. The tree stage's delay cells
  # at the egress inputs from column 3 crowd the east edge of those slices:
  # in the build of f9a62ea, global route after hold repair overflowed 17
  # cells there by one or two tracks, and 324 nets came out longer than
  # twice their pins' half perimeter plus 50 um, 64.5 mm of wire in excess;
  # g_row[0].g_column[3].egress_out_handle[28] took 860 um between pins
  # 48.8 um apart, and the round began at -4,048.5 ps.
  set ::eco_detoured_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set length 0.0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {$length + max([$box dx], [$box dy])}]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$length > 2 * $span + 50 * [$block getDbUnitsPerMicron]} {
      odb::dbWire_destroy [$net getWire]
      lappend ::eco_detoured_nets [$net getName]
    }
  }
  puts "eco: [llength $::eco_detoured_nets] detoured nets lost their wires"
}

proc eco_edits {} {
  set block [ord::get_db_block]
  set held 0
  foreach name $::eco_merged_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name between slices is not found"
    }
    # Taken off and put back, so that the global router routes it again
    set load NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    if {$load eq "NULL"} {
      error "net $name between slices has no load"
    }
    $load disconnect
    $load connect $net
    $net setDoNotTouch 1
    incr held
  }
  puts "eco: $held nets between slices routed again and held as they are"

  # The detoured nets are marked the same way, and left free for repair
  foreach name $::eco_detoured_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
  }
  puts "eco: [llength $::eco_detoured_nets] detoured nets routed again"
}

# Hold repair puts its delay cell at the driver, ahead of every load that
# needs delay, so a cell can take a whole long net: hold9483, on the router's
# broadcast to slice (1,0), drove 62.7 fF with a 1.5 ns slew at sign-off
# (runs/closure_pass.rst, section 7). Slew and capacitance are repaired
# again after it, which buffers such a net behind the cell.
proc eco_after_hold {} {
  repair_design -slew_margin 20 -cap_margin 20
}

set eco_reroute changed
set eco_max_wire 0
set eco_hold_margin 10
source [file join [file dirname [info script]] .. eco.tcl]
