# ============================================================================
# mend_hold.tcl  one delay cell for each endpoint that hold repair left
# ============================================================================

# repair_timing -hold can leave a few endpoints in a round (RSZ-0064): it
# puts its delay cells on a driver's net, ahead of every load, so a path
# whose setup slack is small at the slow corner gets none. In the eleventh
# slice run the stream credit input to u_egress.credits[2] missed hold at FF
# by 4.0 ps in the flow (1.25 ps at sign-off) with 28.4 ps of setup at SS,
# and the round stopped there. Its fast path enters the credit select's
# AO22 directly, and the slow one through an inverter into another pin.
#
# For each endpoint that misses hold_margin, mend_hold tries one delay cell
# in front of each load pin of its fastest path, from the endpoint
# backwards, and keeps the cell and pin that meet hold_margin with the most
# setup slack through the new cell, if that slack is at least setup_margin.
# Only that pin moves to the new net, so the other branches keep their
# timing. The cell is placed at the load's cell and legalised with the
# round's other cells.
#
# A trial takes the load pin off its net and puts it back, and the timer
# then drops that net's extracted parasitics. Each pin is therefore first
# taken off and put back with no cell, and a trial counts only its change
# against that state: the hold gained at the endpoint and the setup lost
# through the pin. Before each endpoint the round's parasitics are read
# again (spef, the netlist's as it stood when mend_hold began), so that the
# trials of one endpoint do not bend the figures of the next; the nets of
# cells already put in stay without parasitics, which the round's
# extraction after routing gives them.
# Load pins of the fastest path into an endpoint, from the endpoint
# backwards: at each cell the input with the least hold slack, up to depth
# cells, and no further than a register or a port
proc fastest_loads {end_pin depth} {
  set loads [list [get_full_name $end_pin]]
  set pin $end_pin
  for {set level 0} {$level < $depth} {incr level} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      break
    }
    set cell [get_cells -of_objects $drivers]
    # A register, a latch, a clock gate or an SRAM: its clock pin is CLK or clk
    if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK || name == clk"]] > 0} {
      break
    }
    set earliest {}
    set earliest_slack INF
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set slack [get_property $input slack_min]
      if {$slack ne "INF" && ($earliest_slack eq "INF" || $slack < $earliest_slack)} {
        set earliest $input
        set earliest_slack $slack
      }
    }
    if {$earliest eq {}} {
      break
    }
    lappend loads [get_full_name $earliest]
    set pin $earliest
  }
  return $loads
}

# A path with no setup check has infinite slack, which expr cannot subtract
proc finite_slack {slack} {
  return [expr {$slack eq "INF" ? 1.0e9 : $slack}]
}

proc mend_hold {hold_margin setup_margin cells spef {limit 20}} {
  set block [ord::get_db_block]
  set ends {}
  set scan_enables 0
  # Slacks are in the SDC's unit, ps. Scan enables are left to hold repair,
  # which delays scan_en on its shared branches, and their paths have no
  # setup check outside shift.
  foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max [expr {$hold_margin - 0.001}]] {
    set end_pin [get_property $path_end endpoint]
    set iterm [expr {[get_property $end_pin is_port] ? "NULL" : [sta::sta_to_db_pin $end_pin]}]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "SE"} {
      if {[llength $ends] < $limit} {
        lappend ends [get_full_name $end_pin]
      }
    } else {
      incr scan_enables
    }
  }
  puts "mend_hold: [llength $ends] endpoints below $hold_margin ps of hold, and $scan_enables scan enables left to hold repair"
  set mended 0
  foreach end_name $ends {
    foreach corner {SS FF} {
      read_spef -corner $corner $spef
    }
    set end_pin [get_pins $end_name]
    set hold_before [get_property $end_pin slack_min]
    if {$hold_before >= $hold_margin} {
      puts [format "mend_hold: %s, hold %.1f ps now" $end_name $hold_before]
      continue
    }
    set best {}
    set best_setup -INF
    foreach load_name [fastest_loads $end_pin 6] {
      set load [get_pins $load_name]
      set setup_before [finite_slack [get_property $load slack_max]]
      set iterm [sta::sta_to_db_pin $load]
      set net [$iterm getNet]
      lassign [[$iterm getInst] getLocation] x y
      $iterm disconnect
      $iterm connect $net
      set hold_0 [get_property $end_pin slack_min]
      set setup_0 [finite_slack [get_property $load slack_max]]
      foreach cell $cells {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
          error "mend_hold: no cell $cell"
        }
        set buffer [odb::dbInst_create $block $master mend_hold_try]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block mend_hold_try_net]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $iterm connect $output
        set hold [expr {$hold_before + [get_property $end_pin slack_min] - $hold_0}]
        set setup [expr {$setup_before - ($setup_0 - [finite_slack [get_property [get_pins mend_hold_try/Y] slack_max]])}]
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        puts [format "mend_hold:   %s before %s: hold %.1f ps, setup %.1f ps" $cell $load_name $hold $setup]
        if {$hold >= $hold_margin && $setup >= $setup_margin && $setup > $best_setup} {
          set best [list $load_name $cell $hold $setup]
          set best_setup $setup
        }
      }
    }
    if {$best eq {}} {
      puts [format "mend_hold: %s, hold %.1f ps, no cell meets %s ps of hold with %s ps of setup" \
        $end_name $hold_before $hold_margin $setup_margin]
      continue
    }
    lassign $best load_name cell hold setup
    set iterm [sta::sta_to_db_pin [get_pins $load_name]]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set name "mend_hold_$mended"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    puts [format "mend_hold: %s, hold %.1f ps, %s before %s: hold %.1f ps, setup %.1f ps (estimated)" \
      $end_name $hold_before $cell $load_name $hold $setup]
    incr mended
  }
  puts "mend_hold: $mended delay cells"
}
