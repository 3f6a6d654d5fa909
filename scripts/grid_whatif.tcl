# ============================================================================
# grid_whatif.tcl  static drop of a top grid with the slices' current alone
# ============================================================================

# Compares top grids before placement. It reads a top database with its grid
# (the pdn stage's), gives each slice the power of its own sign-off run and
# every other cell none, feeds the net at the bump points of a configuration
# written by scripts/bump_sources.tcl, and runs the same solver as sign-off's
# IR check with the same layer and via resistances. The slices carry 441.7 of
# the top's 475.6 mW and the worst drop of the routed top lies inside a slice,
# so the figure ranks grids; it is not the sign-off figure.
#
# Environment: WHATIF_DB (database), WHATIF_BUMPS (power configuration),
# WHATIF_NET (VDD or VSS), WHATIF_SLICE_MW (power of one slice, mW).

source [file join [file dirname [info script]] .. flow common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_lef [file join [file dirname [info script]] .. build ses_slice views ses_slice.lef]
read_db $::env(WHATIF_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set net_name $::env(WHATIF_NET)
set net   [$block findNet $net_name]

# Sheet resistance (ohm a square) and via resistance (ohm a cut) as sign-off
# sets them for the kit
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Only the slices draw current; cells without rails at this stage are taken
# out, since the solver refuses a grid with unconnected pins
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ses_slice"} {
    odb::dbInst_destroy $inst
  } else {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$::env(WHATIF_SLICE_MW) / 1000.0}]
    incr slices
  }
}
if {$slices != 8} {
  error "expected 8 slices, found $slices"
}

# The net's pins become wires, and the bump points its only pins
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set file [open $::env(WHATIF_BUMPS)]
set points 0
foreach line [split [read $file] \n] {
  if {[regexp "^sources\\.(\\w+)" $line -> current]} {
    set source_net $current
  }
  if {[info exists source_net] && $source_net eq $net_name
      && [regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $dbu}] [expr {$y - $dbu}] [expr {$x + $dbu}] [expr {$y + $dbu}]
    incr points
  }
}
close $file
if {$points == 0} {
  error "no $net_name bump point in $::env(WHATIF_BUMPS)"
}
$pin setPlacementStatus FIRM
puts "$net_name: $points bump points, $slices slices at $::env(WHATIF_SLICE_MW) mW"
analyze_power_grid -net $net_name
