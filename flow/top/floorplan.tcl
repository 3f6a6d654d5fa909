# ============================================================================
# floorplan.tcl  sender outline, slice array, strips and pins
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set build_dir $::env(TOP_BUILD)

set_thread_count 8
read_kit SS
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB_SS)
read_verilog $build_dir/synth.v
link_design ses_top

set block [ord::get_db_block]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die follows from the slice's own outline: two rows of four slices, the
# ingest strip west, the egress strip east and the control strip south.
set slice_master [[ord::get_db] findMaster ses_slice]
set slice_width  [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

# The east strip was 30 um and overflowed in global routing (58,243, most of
# it there); at 50 um it holds the stream FIFOs at about half density. At 8 um
# the west strip put 2,032 ingest and router cells into the west end of the
# channel between the rows, where global routing overflowed (runs/top_route.rst);
# it is now 16 um. The gap between the rows is the widest channel that the
# plan allows (12 um). The south strip holds the AHB, TAP, BIST and reset
# logic and the south pins: 60 rows. With the slice at 141.264 x 146.88 um
# the die is 646.272 x 324.0 um, 1.99:1 (doc/spec.rst, section 7).
set margin       1.08
set west_strip   16.0
set east_strip   50.0
set channel      4.32
set row_gap      11.88
set south_strip  16.2
set site_width   0.054
set row_height   0.27

set width  [expr {2 * $margin + $west_strip + 4 * $slice_width + 3 * $channel + $east_strip}]
set height [expr {2 * $margin + $south_strip + 2 * $slice_height + $row_gap}]
set width  [expr {ceil($width / 0.432) * 0.432}]
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]

initialize_floorplan \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site $site_name
source [file join $platform_dir openRoad make_tracks.tcl]

puts [format "die %.3f x %.3f um, slice %.3f x %.3f um" $width $height $slice_width $slice_height]

# ----------------------------------------------------------------------------
# Slice array
# ----------------------------------------------------------------------------

# Slice s = 4 * row + column. Row 0 stands at R0 with its channel edge to the
# north, and row 1 above it at MX, so both channel edges face the gap
# between the rows, where the clock trunk runs.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ses_slice"} {
    continue
  }
  if {![regexp {g_row\\?\[(\d)\\?\]\.g_column\\?\[(\d)\\?\]} [$inst getName] -> row column]} {
    error "slice [$inst getName] has no row and column in its name"
  }
  lappend slices [list $row $column [$inst getName]]
}
if {[llength $slices] != 8} {
  error "expected eight slices, found [llength $slices]"
}

set row_y [list \
  [expr {$margin + $south_strip}] \
  [expr {$margin + $south_strip + $slice_height + $row_gap}]]
set row_orient {R0 MX}

foreach entry $slices {
  lassign $entry row column name
  set x [expr {$margin + $west_strip + $column * ($slice_width + $channel)}]
  set x [snap $x $site_width]
  set y [snap [lindex $row_y $row] $row_height]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $row_orient $row]
}

foreach entry [lsort -index 0 [lsort -index 1 $slices]] {
  set inst [$block findInst [lindex $entry 2]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "slice row %d column %d %-3s at %8.3f %8.3f" [lindex $entry 0] [lindex $entry 1] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# Rows stop 0.54 um short of every slice, which leaves rows in the channels
# for the buffers of the control wires
tapcell \
  -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 0.54 \
  -halo_width_y 0.54

# The channel between the rows carries the clock trunk and every wire from
# the slices' channel edges to the strips. With no cap it held 5,868 cells of
# the egress, ingest and AHB registers (the east and west ends 2,486 and
# 2,032), and global routing overflowed at both ends (runs/top_route.rst).
# Placement there is held to 25%, which leaves room for the trunk and
# repeaters.
set channel_y0 [expr {[lindex $row_y 0] + $slice_height}]
set channel_y1 [lindex $row_y 1]
set channel_x0 [expr {$margin + $west_strip}]
set channel_x1 [expr {$width - $margin - $east_strip}]
create_blockage -region [list $channel_x0 $channel_y0 $channel_x1 $channel_y1] -max_density 25
puts [format "channel %.2f to %.2f um, x %.2f to %.2f um, held to 25%%" $channel_y0 $channel_y1 $channel_x0 $channel_x1]

# The channels between slice columns take no cells. In the pass on regional
# clock taps the placer put 7,374 cells into them (AHB, router and repair
# cells among them), and their wires to the strips crossed the slices, where
# the top has no free horizontal layer below M7: 1,335 of the 1,549 global
# route overflow regions (1,413 of 3,743 overflow) lay over slices, and the
# router's shorts gathered at the west slice and at the east end of the
# channel between the rows. The streams and credits cross these channels
# pin to pin, and vertical wires pass through them unbuffered. Their rows
# and taps are taken out: a placement blockage would not serve, since global
# placement counts every blockage into the east fence's fixed area (109.8%,
# GPL-0301).
set channel_boxes {}
foreach column {0 1 2} {
  set gap_x0 [expr {$margin + $west_strip + ($column + 1) * $slice_width + $column * $channel}]
  set gap_x1 [expr {$gap_x0 + $channel}]
  foreach {gap_y0 gap_y1} [list [lindex $row_y 0] $channel_y0 $channel_y1 [expr {$channel_y1 + $slice_height}]] {
    lappend channel_boxes [list [um_to_dbu $gap_x0] [um_to_dbu $gap_y0] [um_to_dbu $gap_x1] [um_to_dbu $gap_y1]]
  }
}

proc in_channel {x0 y0 x1 y1} {
  foreach box $::channel_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
      return 1
    }
  }
  return 0
}

set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_channel [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
set removed_taps 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $tap_cell \
      && [in_channel [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbInst_destroy $inst
    incr removed_taps
  }
}
puts "channels between slice columns: $removed_rows rows and $removed_taps taps taken out"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ingest enters west and egress leaves east, spread over the height of the
# slice rows. AHB-Lite, TAP, scan, resets and clocks are on the south edge,
# with clk at its middle under the trunk.
set west_pins {}
set east_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match ingest_* $name]} {
    lappend west_pins $name
  } elseif {[string match egress_* $name]} {
    lappend east_pins $name
  } elseif {[string match scan_in* $name] || [string match scan_out* $name] || $name eq "scan_en"} {
    continue
  } elseif {$name ne "clk"} {
    lappend south_pins $name
  }
}

set edge_low  [expr {$margin + $south_strip}]
set edge_high [expr {$height - $margin}]

set_io_pin_constraint -pin_names $west_pins  -region left:$edge_low-$edge_high
set_io_pin_constraint -pin_names $east_pins  -region right:$edge_low-$edge_high
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# Scan pins sit where the chains start and end. Most top scan flops are in
# the east strip, so six chains start under it and two at the west corner,
# and every chain leaves from slice (0,3), the last of its slices.
set east_low    [expr {$width - $margin - $east_strip}]
set last_column [expr {$margin + $west_strip + 3 * ($slice_width + $channel)}]
set_io_pin_constraint -pin_names {scan_in[0] scan_in[1]} \
  -region bottom:$margin-[expr {$margin + $west_strip + 20}]
set_io_pin_constraint -pin_names [lmap index {2 3 4 5 6 7} {string cat "scan_in\[" $index "\]"}] \
  -region bottom:$east_low-[expr {$width - $margin}]
set_io_pin_constraint -pin_names [lmap index {0 1 2 3 4 5 6 7} {string cat "scan_out\[" $index "\]"}] \
  -region bottom:[expr {$last_column + 0.4 * $slice_width}]-[expr {$last_column + 0.6 * $slice_width}]
# scan_en reaches every scan_out through slice (0,3)'s scan_out gates, so
# its pin stands beside them
set_io_pin_constraint -pin_names scan_en \
  -region bottom:[expr {$last_column + 0.3 * $slice_width}]-[expr {$last_column + 0.4 * $slice_width}]

set clock_x [expr {round(($width / 2 - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.240} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Tie cells and scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]

# In shift the path from scan_en through slice (0,3)'s scan_out gates to the
# scan_out pins is combinational, with 2 ns between the scan ports' 4 ns
# budgets, of which the slice takes 1.27 ns at SS. With that slice on one net
# with the top's scan enables, repair made scan_en a series of 26 buffers
# (2.8 ns; output setup -2,369.9 ps at SS, runs/closure_pass.rst section 14).
# The slice therefore takes scan_en through a buffer of its own.
set last_slice ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ses_slice" && [string map {\\ ""} [$inst getName]] eq "g_row\[0\].g_column\[3\].u_slice"} {
    set last_slice $inst
  }
}
if {$last_slice eq ""} {
  error "slice (0,3) not found"
}
set last_slice_enable [odb::dbNet_create $block scan_en_last_slice]
set last_slice_buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] scan_en_last_slice_buffer]
set last_slice_pin    [$last_slice findITerm scan_en]
$last_slice_pin disconnect
$last_slice_pin connect $last_slice_enable
[$last_slice_buffer findITerm A] connect $scan_enable
[$last_slice_buffer findITerm Y] connect $last_slice_enable
puts "scan_en: [$last_slice getName] takes it through scan_en_last_slice_buffer"

repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */[join $tie_lo_cell /]] 0]
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */[join $tie_hi_cell /]] 0]

save_stage $build_dir/floorplan.odb
