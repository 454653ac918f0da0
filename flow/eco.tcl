# Timing repair on the routed layout

set stage_input 10_droute
set stage_output 11_eco
set clock_tree_built 1
source flow/load_stage.tcl
source flow/settings_routed.tcl
set block [ord::get_db_block]

# Take the settings of a rejected case
# A case may turn the repair off or change its margins, and names its own
# output, so that the flow's database stays as it is.
if {[info exists ::env(ROUTED_REPAIR_CASE)] && $::env(ROUTED_REPAIR_CASE) ne ""} {
  source $::env(ROUTED_REPAIR_CASE)
  puts "routed repair: settings of $::env(ROUTED_REPAIR_CASE), output $stage_output"
}
set stage_start [clock seconds]

# Print a step with the time since the start
proc step {text} {
  puts [format "routed repair: %s (%d s)" $text [expr {[clock seconds] - $::stage_start}]]
}

# Extract the routed wires and hand them to the timer
# The timer takes an extraction only through a SPEF. One rule set serves
# both corners, so one file is read for every scene.
define_process_corner -ext_model_index 0 X
proc time_routed_wires {name} {
  extract_parasitics -ext_model_file $::routed_rules
  write_spef $::flow_dir/$name.spef
  read_spef $::flow_dir/$name.spef
  step "extracted the routed wires into $::flow_dir/$name.spef"
}

# Count the faults that sign-off would find on these wires
# Every pin over a slew, load or fanout limit at the slow corner in either
# mode counts, in shift mode with the scan enable held and switching, and
# so does every endpoint that fails setup or hold at either corner.
proc routed_faults {label} {
  global flow_dir stage_output test_controls
  set faults 0
  foreach {scene held} {func_slow 1 shift_slow 1 shift_slow 0} {
    set mode [lindex [split $scene _] 0]
    set_mode $mode
    if {!$held} {
      unset_case_analysis [get_ports $test_controls]
    }
    set report_file $flow_dir/${stage_output}_${label}_limits_$scene[expr {$held ? "" : "_switching"}].rpt
    report_check_types -scene $scene -max_slew -max_capacitance -max_fanout -violators > $report_file
    if {!$held} {
      set_case_analysis 1 [get_ports $test_controls]
    }
    set channel [open $report_file]
    set lines [split [read $channel] \n]
    close $channel
    set over 0
    foreach line $lines {
      if {[string match *VIOLATED* $line]} {
        incr over
        if {$over <= 10} {
          puts "routed repair: $label $scene[expr {$held ? "" : " switching"}] over a limit: [string trim $line]"
        }
      }
    }
    incr faults $over
  }
  set_mode func
  foreach {scene delay} {func_slow max shift_slow max func_fast max shift_fast max
                         func_slow min shift_slow min func_fast min shift_fast min} {
    set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack]
    set failing [llength [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    incr faults $failing
    puts [format "routed repair: %s %s %s: worst slack %.3f ns, %d failing endpoints" $label $scene \
      [expr {$delay eq "max" ? "setup" : "hold"}] $worst $failing]
  }
  step "$label: $faults faults"
  return $faults
}

# Check the limits on the extracted wires with the open timer
# This session's timer gives a load pin its driver's slew, whatever the
# resistance of the wire between them, so the far loads of a long net look
# sharper here than at sign-off (0.12 ns here, 0.45 ns in OpenROAD on the
# same extraction, for the two pins that R08 failed). OpenROAD therefore
# reads the layout, extracts it with the kit's slow-corner rules and
# returns the pins over a limit in either mode.
proc open_timer_faults {label} {
  global flow_dir stage_output
  set def_file $flow_dir/${stage_output}_$label.def
  set prefix $flow_dir/${stage_output}_${label}_open
  write_def $def_file
  file delete -force $prefix.spef ${prefix}_func.rpt ${prefix}_shift.rpt
  foreach mode {func shift} {
    if {[catch {exec env LIMITS_DEF=$def_file LIMITS_SPEF=$prefix.spef LIMITS_MODE=$mode LIMITS_REPORT=${prefix}_$mode.rpt \
          openroad -no_splash -exit flow/check_limits.tcl > ${prefix}_$mode.log 2>@1}]
        || [catch {exec grep -q {^check_limits: done} ${prefix}_$mode.log}]} {
      puts "routed repair: FAIL the open timer's $mode check did not finish, see ${prefix}_$mode.log"
      exit 1
    }
  }
  set pins [dict create]
  foreach mode {func shift} {
    set channel [open ${prefix}_$mode.rpt]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin]} {
        dict set pins $pin $mode
      } elseif {[string match *VIOLATED* $line]} {
        puts "routed repair: FAIL unread line of ${prefix}_$mode.rpt: $line"
        exit 1
      }
    }
    close $channel
  }
  file delete -force $def_file $prefix.spef
  foreach pin [lrange [dict keys $pins] 0 19] {
    puts "routed repair: $label open timer [dict get $pins $pin] over a limit at $pin"
  }
  step "$label: [dict size $pins] pins over a limit in the open timer"
  return [dict keys $pins]
}

# Buffer the loads of each net that the open timer finds over a limit
# The buffer stands halfway from the driver to the loads over the limit, or
# to all loads where only the driver is over it.
proc buffer_slow_loads {pins} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set loads_by_net [dict create]
  foreach name $pins {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    if {[get_property $pin direction] eq "input"} {
      dict lappend loads_by_net [get_full_name $net] $pin
    } elseif {![dict exists $loads_by_net [get_full_name $net]]} {
      dict set loads_by_net [get_full_name $net] {}
    }
  }
  set count 0
  dict for {net_name loads} $loads_by_net {
    set net [$block findNet $net_name]
    set driver NULL
    set all_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend all_loads [get_pins "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$driver eq "NULL" || [llength $all_loads] == 0} {
      puts "routed repair: FAIL net $net_name has no cell driver or no load to buffer"
      exit 1
    }
    if {[llength $loads] == 0} {
      set loads $all_loads
    }
    lassign [$driver getLocation] x y
    set load_x 0
    set load_y 0
    foreach pin $loads {
      lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] px py
      incr load_x $px
      incr load_y $py
    }
    set middle_x [expr {($x + $load_x / [llength $loads]) / 2.0 / $dbu}]
    set middle_y [expr {($y + $load_y / [llength $loads]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::routed_slew_buffer -load_pins $loads \
      -location [list $middle_x $middle_y] -buffer_name routed_slew -net_name routed_slew
    incr count
    puts "routed repair: buffered [llength $loads] loads of $net_name at ($middle_x, $middle_y) um"
  }
  return $count
}

# Describe a net by its pins, with each cell's master and place
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# Worst slack of one kind over the scenes
proc worst_slack {delay scenes} {
  get_property [lindex [find_timing_paths -path_delay $delay -scenes $scenes -sort_by_slack] 0] slack
}

# Repair on the extracted wires, then route the changed nets
# The first pass repairs limits, setup to the margin at the slow corner and
# hold to the margin at the fast one. A later pass repairs what the pass
# before left, with setup and hold only where an endpoint fails.
proc repair_pass {pass slow_pins} {
  global block flow_dir stage_output
  set routed_nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set routed_nets [$net getName] [net_state $net]
  }
  set placed_cells [dict create]
  foreach inst [$block getInsts] {
    dict set placed_cells [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  if {[llength $slow_pins]} {
    set buffered [buffer_slow_loads $slow_pins]
    step "pass $pass buffered $buffered nets that the open timer finds over a limit"
  }
  repair_limits -slew_margin $::routed_slew_margin -cap_margin $::routed_cap_margin
  if {$pass == 1} {
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -hold_margin $::hold_margin
  } else {
    if {[worst_slack max {func_slow shift_slow}] < 0} {
      repair_timing -setup -setup_margin 0
    }
    if {[worst_slack min {func_slow func_fast shift_slow shift_fast}] < 0} {
      repair_timing -hold -hold_margin $::hold_margin
    }
  }
  repair_limits -slew_margin $::routed_slew_margin -cap_margin $::routed_cap_margin
  step "pass $pass repaired limits and timing on the extracted wires"

  # Legalize new and resized cells around the others
  # Cells that kept their master are locked, so that only the changed ones move.
  # Antenna diodes stay free, because the antenna repair can leave one against
  # a tie cell's padding, and the placer then moves it off.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_cells $name]
        && [dict get $placed_cells $name] eq $master && $master ne $::antenna_diode} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Drop the wires of every net whose pins changed or moved
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $routed_nets $name] && [dict get $routed_nets $name] eq [net_state $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  set added [expr {[llength [$block getInsts]] - [dict size $placed_cells]}]
  step "pass $pass: $added cells added, $rerouted nets to route again"

  # Route the changed nets and protect them against antennas
  global_route -end_incremental -congestion_report_file $flow_dir/${stage_output}_pass${pass}_congestion.rpt
  set drc_report $flow_dir/${stage_output}_pass${pass}_drc.rpt
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  set antenna_round 1
  while {[check_antennas -report_file $flow_dir/${stage_output}_antenna.rpt] > 0 && $antenna_round <= 3} {
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -verbose 1
    incr antenna_round
  }
  global_connect
  step "pass $pass routed"

  # Count the router's markers and antenna faults
  # A report with lines but no marker read from them counts as a failure.
  set markers 0
  if {[file exists $drc_report]} {
    set lines 0
    set channel [open $drc_report]
    while {[gets $channel line] >= 0} {
      if {[string trim $line] ne ""} {
        incr lines
      }
      if {[string match -nocase "*violation type*" $line]} {
        incr markers
      }
    }
    close $channel
    if {$lines > 0 && $markers == 0} {
      puts "routed repair: FAIL no marker read from the $lines lines of $drc_report"
      set markers 1
    }
  }
  set antennas [check_antennas -report_file $flow_dir/${stage_output}_antenna.rpt]
  if {$markers > 0 || $antennas > 0} {
    puts "routed repair: FAIL pass $pass left $markers router markers and $antennas antenna faults"
    exit 1
  }
}

# Time the routed layout as it comes from the router
time_routed_wires ${stage_output}_start
set slow_pins [open_timer_faults start]
set faults [expr {[routed_faults start] + [llength $slow_pins]}]

# Repair until the extracted layout has no fault
# Each pass writes its database before the extraction, which drops the
# router's patches from the session. With the repair turned off, the routed
# layout goes on as it is, and the check below judges it.
set pass 0
set result $flow_dir/$stage_input.odb
while {$routed_repair && $pass < $routed_repair_passes && ($pass == 0 || $faults > 0)} {
  incr pass
  repair_pass $pass $slow_pins
  set result $flow_dir/${stage_output}_pass$pass.odb
  write_db $result
  time_routed_wires ${stage_output}_pass$pass
  set slow_pins [open_timer_faults pass$pass]
  set faults [expr {[routed_faults pass$pass] + [llength $slow_pins]}]
}

# Reject a layout that still has a fault
if {$faults > 0} {
  puts "routed repair: FAIL $faults faults on the extracted wires after $pass repair passes"
  exit 1
}
file copy -force $result $flow_dir/$stage_output.odb
source flow/report_stage.tcl
step "PASS after $pass repair passes, wrote $flow_dir/$stage_output.odb"
