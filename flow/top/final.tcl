# ============================================================================
# final.tcl  top final database, netlist and DEF
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set build_dir $::env(TOP_BUILD)

# The routing blockages on M3 and M5 in the gaps between the slice columns
# (route_gaps.tcl) only steer the routers, and draw nothing. Once the
# touchup stage has routed, they come off, in a session of its own on its
# database: the router counts its own wires' via pads at a slice's edge,
# inside a gap, as shorts with them (10 such markers on the build of
# 70590b9, each a via enclosure of 24 by 88 nm on M5 just outside a slice;
# runs/closure_pass.rst, section 13), and sign-off's routing check reads the
# final database.
set script [open $build_dir/release_gaps.tcl w]
puts $script {
  read_db $::env(TOP_BUILD)/touchup.odb
  set block [ord::get_db_block]
  set edges [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ses_slice"} {
      dict set edges west [[$inst getBBox] xMin] 1
      dict set edges east [[$inst getBBox] xMax] 1
    }
  }
  set released 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in {M3 M5} && [dict exists $edges east [$box xMin]] \
        && [dict exists $edges west [$box xMax]]} {
      odb::dbObstruction_destroy $obstruction
      incr released
    }
  }
  if {$released != 12} {
    error "release_gaps: $released gap blockages found, 12 expected"
  }
  puts "release_gaps: $released blockages in the gaps between slice columns taken off"
  write_db $::env(TOP_BUILD)/released.odb.tmp
  file rename -force $::env(TOP_BUILD)/released.odb.tmp $::env(TOP_BUILD)/released.odb
}
close $script
exec openroad -no_init -no_splash -exit $build_dir/release_gaps.tcl >& $build_dir/release_gaps.log
puts [exec grep release_gaps: $build_dir/release_gaps.log]

set final_source released
source [file join [file dirname [info script]] .. final.tcl]
