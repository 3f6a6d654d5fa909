# ============================================================================
# route_gaps.tcl  no long vertical wires in the gaps between slice columns
# ============================================================================

# The slice columns stand 4.32 um apart, and those gaps have no rows, so a
# wire there gets no repeater. The global router took M3 and M5 down the
# gaps for the nets between the channel of the slice rows and the south
# strip: on the final database of 546a0f9 (runs/closure_pass.rst,
# section 12), 54 nets ran 148 to 155 um each on M3 or M5 there, and the 30
# pins over the slew limit at sign-off were all on such nets (net4438 from
# wire4439, a BUFx12f, to _47590_/B: 155 um of M3 and 87 um of M2, 655 ps).
# The slices block M1 to M6, so over a slice the top routes on M7 alone,
# whose resistance per micron is a fraction of M3's. M3 and M5 in the gaps
# beside each slice row are therefore blocked for routing (the channel
# between the rows keeps them), so that those nets cross on M7. A global
# routing region adjustment of 1.0 on those layers did not do it: the
# global route of this change still sent net4148 150 um down the gap at
# x = 304 um on M3. The slices' pins lie on M4 at their east and west
# edges, which the gaps' M2 and M4 still reach. The blockages stay in the
# database, so each later stage routes round them too; they draw nothing.
proc block_slice_gaps {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set columns [dict create]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ses_slice"} {
      continue
    }
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
    dict set rows [$box yMin] [$box yMax]
  }
  set edges [lsort -integer [dict keys $columns]]
  if {[llength $edges] < 2} {
    error "block_slice_gaps: [llength $edges] slice columns found"
  }
  # Blockages already in the database, by layer and box
  set present [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict set present [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  set dbu [$block getDbUnitsPerMicron]
  set made 0
  set kept 0
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set x0 [dict get $columns [lindex $edges [expr {$i - 1}]]]
    set x1 [lindex $edges $i]
    if {$x1 <= $x0} {
      error "block_slice_gaps: slice columns overlap at x = [expr {$x0 / double($dbu)}] um"
    }
    dict for {y0 y1} $rows {
      foreach layer_name {M3 M5} {
        if {[dict exists $present [list $layer_name $x0 $y0 $x1 $y1]]} {
          incr kept
          continue
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
          error "block_slice_gaps: no layer $layer_name"
        }
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        incr made
      }
      puts [format "route gaps: M3 and M5 blocked in x %.3f to %.3f um, y %.3f to %.3f um" \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
  }
  puts "route gaps: $made blockages made, $kept already in the database"
  return [expr {$made + $kept}]
}
