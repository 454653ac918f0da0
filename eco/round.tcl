# Timing ECO round

source flow/settings.tcl

# Take the round's settings, by default the committed ones
set eco_settings eco/settings.tcl
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
  set eco_settings $::env(ECO_SETTINGS)
}
source $eco_settings
set round_start [clock seconds]

# Take the start database, the output folder and the parasitics by corner
set start_db [file normalize $::env(ECO_START_DB)]
set out_dir $::env(ECO_OUT)
set spef_slow $::env(ECO_SPEF_SLOW)
set spef_fast $::env(ECO_SPEF_FAST)
file mkdir $out_dir
foreach path [list $start_db $spef_slow $spef_fast] {
  if {![file exists $path]} {
    puts "eco: FAIL no file $path"
    exit 1
  }
}

# Print a step with the time since the start
proc step {text} {
  puts [format "eco: %s (%d s)" $text [expr {[clock seconds] - $::round_start}]]
}

# Load the start database through the flow's stage loading
# The loading reads STAGE.odb from the flow's folder, so the stage names the
# start database by its path from that folder, with links resolved.
set from [file split [file normalize $flow_dir]]
set to [file split $start_db]
set common 0
while {$common < [llength $from] && [lindex $from $common] eq [lindex $to $common]} {
  incr common
}
set stage_input [file rootname [file join {*}[lrepeat [expr {[llength $from] - $common}] ..] \
  {*}[lrange $to $common end]]]
set clock_tree_built 1
source flow/load_stage.tcl
set block [ord::get_db_block]
step "loaded $start_db"

# Read the faster functional constraints once the wires are known
# The stage loading read the 75 MHz constraints before any parasitics. Read
# after them, the port budgets count from the routed tree's mean arrival.
# The shift mode stays as the stage loading set it.
proc read_constraints {} {
  read_sdc -mode func $::eco_func_sdc
  set_mode func
  set period [get_property [get_clocks clk] period]
  if {abs($period - $::eco_period) > 0.0005} {
    puts "eco: FAIL the functional clock has a period of $period ns, not $::eco_period ns"
    exit 1
  }
}

# Read the parasitics of each corner, then the constraints
# One file for both corners is read once, for every scene.
proc read_parasitics {slow fast} {
  if {$slow eq $fast} {
    read_spef $slow
  } else {
    foreach {scene file} [list func_slow $slow shift_slow $slow func_fast $fast shift_fast $fast] {
      read_spef -corner $scene $file
    }
  }
  read_constraints
}
read_parasitics $spef_slow $spef_fast
step "read $spef_slow and $spef_fast, constraints $eco_func_sdc"

# Worst setup slack at the slow corner
proc worst_setup {} {
  get_property [lindex [find_timing_paths -path_delay max -scenes func_slow -sort_by_slack] 0] slack
}

# Print and write the failing setup endpoints at the slow corner
proc report_endpoints {label file} {
  set paths [find_timing_paths -path_delay max -scenes func_slow -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set worst 0.0
  set total 0.0
  set channel [open $file w]
  puts $channel "endpoint\tslack_ns"
  foreach path $paths {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    puts $channel [format "%s\t%.3f" $endpoint $slack]
    puts [format "eco: %s failing %-70s %7.3f ns" $label $endpoint $slack]
  }
  close $channel
  set hold [find_timing_paths -path_delay min -scenes func_fast -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set hold_worst [get_property [lindex [find_timing_paths -path_delay min -scenes func_fast -sort_by_slack] 0] slack]
  set setup_worst [worst_setup]
  puts [format "eco: %s setup at func_slow: worst slack %.3f ns, WNS %.3f ns, TNS %.3f ns, %d failing endpoints" \
    $label $setup_worst $worst $total [llength $paths]]
  puts [format "eco: %s hold at func_fast: worst slack %.3f ns, %d failing endpoints" \
    $label $hold_worst [llength $hold]]
  return [list [llength $paths] $worst $total $hold_worst [llength $hold] $setup_worst]
}
set before [report_endpoints "before (start parasitics)" $out_dir/endpoints_before.tsv]

# Extract the database with the settings' rules by corner, and read the files
# One rule set for both corners is extracted once.
proc extract_own {name} {
  set files [dict create slow $::out_dir/${name}_ss.spef fast $::out_dir/${name}_ff.spef]
  set rules [dict create slow $::eco_rules_slow fast $::eco_rules_fast]
  foreach corner {slow fast} {
    if {$corner eq "fast" && $::eco_rules_fast eq $::eco_rules_slow} {
      file copy -force [dict get $files slow] [dict get $files fast]
      continue
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $rules $corner]
    write_spef [dict get $files $corner]
  }
  read_parasitics [dict get $files slow] [dict get $files fast]
}

# Time the start database on the round's own extraction as well
# The after figures are read on the round's own extraction, so the start is
# read on the same kind of parasitics to compare like with like.
extract_own start_own
set before_own [report_endpoints "before (own extraction)" $out_dir/endpoints_before_own.tsv]

# Compare hold at the fast corner on the two parasitics of the start
# Lower capacitance makes hold worse. When the round's fast extraction
# gives the start database a kinder hold slack than the start parasitics
# (the sign-off's fast extraction in the first round), its after figure can
# hide a hold miss, so the round stops.
set hold_kinder [expr {[lindex $before_own 3] - [lindex $before 3]}]
puts [format "eco: hold at func_fast on the start database: %.4f ns on the start parasitics, %.4f ns on the own extraction, %+.4f ns (at most %+.4f ns)" \
  [lindex $before 3] [lindex $before_own 3] $hold_kinder $eco_hold_tolerance]
if {$hold_kinder > $eco_hold_tolerance} {
  puts [format "eco: FAIL the own fast extraction is kinder to hold than the start parasitics by %.4f ns, more than %.4f ns" \
    $hold_kinder $eco_hold_tolerance]
  exit 1
}

# Go back to the start parasitics for the repair
read_parasitics $spef_slow $spef_fast
if {abs([worst_setup] - [lindex $before 5]) > 0.0005} {
  puts "eco: FAIL the start parasitics read again give a worst setup slack of [worst_setup] ns, not [lindex $before 5] ns"
  exit 1
}
step "timed the start on its own extraction and read the start parasitics again"

# Describe a cell's master and place, and a net's pins
proc cell_state {inst} {
  concat [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  lsort $pins
}

proc is_filler {inst} {
  set master [$inst getMaster]
  expr {[$master isFiller] || [$master getType] in {CORE_SPACER}}
}

# Record the start database's cells, registers, macros and nets
set start_cells [dict create]
set start_count 0
set registers [dict create]
set macros [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  set name [$inst getName]
  set master [$inst getMaster]
  dict set start_cells $name [cell_state $inst]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr start_count
  }
  if {[$master isSequential] && ![$master isBlock]} {
    dict set registers $name [cell_state $inst]
  }
  if {[$master isBlock]} {
    dict set macros $name [cell_state $inst]
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [net_pins $net]
}

# Record the pin shapes
proc pin_shapes {block} {
  set shapes [dict create]
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$bterm getName] [lsort $boxes]
  }
  return $shapes
}
set start_pins [pin_shapes $block]

# Trace the clock tree from the clock port
# The trace goes on through buffers, inverters and clock gates and stops at
# registers and macros. It returns each clock net with its pins, and the
# cells on the tree.
proc clock_tree {block} {
  set tree [dict create]
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $tree nets [$net getName]]} continue
    dict set tree nets [$net getName] [net_pins $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      dict set tree cells [$inst getName] [cell_state $inst]
      if {[$iterm getIoType] ne "INPUT" || [$master isBlock]} continue
      if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} continue
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $tree
}
set start_tree [clock_tree $block]
set clock_cells [dict keys [dict get $start_tree cells]]
puts "eco: start database has $start_count cells, [dict size $registers] registers,\
  [dict size $macros] macros, [dict size [dict get $start_tree nets]] clock nets with\
  [llength $clock_cells] cells"

# Keep registers, macros and the clock tree out of the repair
# The flags are set back to the start database's at the end.
set kept {}
foreach name [lsort -unique [concat [dict keys $registers] [dict keys $macros] $clock_cells]] {
  set inst [$block findInst $name]
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
foreach name [dict keys [dict get $start_tree nets]] {
  set net [$block findNet $name]
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
step "recorded the start database, [llength $kept] cells and nets kept from the repair"

# Open the routes for edits
remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
step "removed the fillers and opened the global routes"

# Apply the hand edits
# They come ahead of the repairs, so that the repairs see the nets that the
# edits mend as mended.
if {$eco_edits ne ""} {
  source $eco_edits
  step "applied the edits of $eco_edits"
}

# Repair limits, then setup with the margin where an endpoint fails
# The limits are repaired by the flow's own step, which frees the scan enable
# for it. Setup is left alone when every endpoint meets it on the round's
# parasitics, because the repair works on estimated wires, which came out
# more hopeful than the same paths once routed. Pin swapping stays off,
# because the router's repair then also rebuilds cones of logic, which the
# frozen netlist does not allow.
repair_limits -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
step "repaired slew, load and fanout"
set setup_worst [worst_setup]
if {$setup_worst < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  step "repaired setup to [worst_setup] ns on estimated wires"
} else {
  step "left setup alone at a worst slack of $setup_worst ns"
}

# Repair hold only where it misses the margin, and limits again
# Hold repair pads every endpoint near the margin as well, which would spend
# the round's share of cells on endpoints that meet hold.
set hold_worst [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack \
  -scenes {func_slow func_fast shift_slow shift_fast}] 0] slack]
if {$hold_worst < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
  step "repaired hold from a worst slack of $hold_worst ns"
} else {
  step "left hold alone at a worst slack of $hold_worst ns"
}
repair_limits -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
step "repaired slew, load and fanout again"

# Legalize the new and changed cells only
# Every other cell is locked for the legalizer and set free again after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [cell_state $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step "legalized with [llength $locked] cells locked, setup [worst_setup] ns on estimated wires"

# Remove the wires of every net whose pins changed or moved
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_filler $inst]} continue
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [cell_state $inst]} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [net_pins $net]
  set touched [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins}]
  foreach pin $pins {
    if {$touched} break
    set touched [dict exists $changed_cells [string range $pin 0 [string last / $pin]-1]]
  }
  if {!$touched} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
step "removed the wires of $rerouted nets, or found them removed by the edits"

# Route the edits
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
file delete -force $out_dir/drc.rpt
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
step "routed"

# Protect the rerouted nets against antennas
set antenna_round 1
while {[check_antennas -report_file $out_dir/antenna.rpt] > 0 && $antenna_round <= $eco_antenna_rounds} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  file delete -force $out_dir/drc.rpt
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
  step "antenna round $antenna_round"
  incr antenna_round
}
set antenna_faults [check_antennas -report_file $out_dir/antenna.rpt]

# Fill the rows and join the new cells' supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Find signal nets left without wires
# Every net with two pins or more must have its wires once routed.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "eco: FAIL net [$net getName] has no wires after routing"
  }
}

# Count the router's markers
# A report that the router did not write, or one with lines but no marker
# read from them, counts as a failure.
set drc_markers -1
if {[file exists $out_dir/drc.rpt]} {
  set drc_markers 0
  set report_lines 0
  set report [open $out_dir/drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string trim $line] ne ""} {
      incr report_lines
    }
    if {[string match -nocase "*violation type*" $line]} {
      incr drc_markers
    }
  }
  close $report
  if {$report_lines > 0 && $drc_markers == 0} {
    puts "eco: FAIL no marker read from the $report_lines lines of $out_dir/drc.rpt"
    set drc_markers -1
  }
}

# Count the cells that the round added, resized, moved or removed
# The start cells that moved or went are also listed by name, as the
# sign-off's placement check names them.
set added 0
set resized 0
set moved 0
set removed 0
set touched_file [open $out_dir/touched.tsv w]
puts $touched_file "cell\tchange\tstart\tround"
set placement_file [open $out_dir/placement_changes.txt w]
set end_cells [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  set name [$inst getName]
  set state [cell_state $inst]
  dict set end_cells $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    puts $touched_file "$name\tadded\t-\t$state"
    continue
  }
  set old [dict get $start_cells $name]
  if {[lrange $old 1 end] ne [lrange $state 1 end]} {
    puts $placement_file $name
  }
  if {[lindex $old 0] ne [lindex $state 0]} {
    incr resized
    puts $touched_file "$name\tresized\t$old\t$state"
  } elseif {$old ne $state} {
    incr moved
    puts $touched_file "$name\tmoved\t$old\t$state"
  }
}
foreach name [dict keys $start_cells] {
  if {![dict exists $end_cells $name]} {
    incr removed
    puts $touched_file "$name\tremoved\t[dict get $start_cells $name]\t-"
    puts $placement_file $name
  }
}
close $touched_file
close $placement_file
set touched [expr {$added + $resized + $moved + $removed}]
set share [expr {100.0 * $touched / $start_count}]

# Compare the frozen objects with the start database
set faults {}
foreach name [dict keys $registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "register $name removed"
  } elseif {[cell_state $inst] ne [dict get $registers $name]} {
    lappend faults "register $name changed from [dict get $registers $name] to [cell_state $inst]"
  }
}
set register_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    incr register_count
    if {![dict exists $registers [$inst getName]]} {
      lappend faults "register [$inst getName] added"
    }
  }
}
if {$register_count != [dict size $registers]} {
  lappend faults "$register_count registers, the start database has [dict size $registers]"
}
dict for {name state} $macros {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [cell_state $inst] ne $state} {
    lappend faults "macro $name moved or changed"
  }
}
set end_pins [pin_shapes $block]
foreach name [lsort -unique [concat [dict keys $start_pins] [dict keys $end_pins]]] {
  if {![dict exists $start_pins $name] || ![dict exists $end_pins $name]
      || [dict get $start_pins $name] ne [dict get $end_pins $name]} {
    lappend faults "pin $name changed"
  }
}
set end_tree [clock_tree $block]
foreach part {nets cells} {
  set start_part [dict get $start_tree $part]
  set end_part [dict get $end_tree $part]
  foreach name [lsort -unique [concat [dict keys $start_part] [dict keys $end_part]]] {
    if {![dict exists $start_part $name] || ![dict exists $end_part $name]
        || [dict get $start_part $name] ne [dict get $end_part $name]} {
      lappend faults "clock tree [string trimright $part s] $name changed"
    }
  }
}

# Set the kept flags back
foreach object $kept {
  $object setDoNotTouch 0
}

# Print the round's changes
puts [format "eco: added %d, resized %d, moved %d, removed %d cells: %d of %d, %.4f%% (at most %g%%)" \
  $added $resized $moved $removed $touched $start_count $share $eco_max_touched_pct]
puts "eco: $rerouted nets rerouted, $drc_markers router markers, $antenna_faults antenna faults"
foreach fault [lrange $faults 0 19] {
  puts "eco: FAIL $fault"
}
if {$share > $eco_max_touched_pct} {
  lappend faults "share of touched cells over the limit"
  puts "eco: FAIL the round touched more than $eco_max_touched_pct% of the cells"
}
if {$unrouted != 0} {
  lappend faults "$unrouted nets without wires"
}
if {$drc_markers != 0 || $antenna_faults != 0} {
  lappend faults "router markers or antenna faults"
  puts "eco: FAIL the router left $drc_markers markers and $antenna_faults antenna faults"
}
if {[llength $faults]} {
  write_db $out_dir/rejected.odb
  puts "eco: FAIL [llength $faults] faults, the round is written to $out_dir/rejected.odb only"
  exit 1
}

# Write the views before extraction, which drops the router's patches
write_def $out_dir/eco.def
write_verilog $out_dir/eco.v
write_db $out_dir/eco.odb
step "wrote $out_dir/eco.odb"

# Time the round on its own extraction
# Its files serve as the next round's start parasitics.
extract_own eco
set after [report_endpoints "after (own extraction)" $out_dir/endpoints_after.tsv]

# Check slew, load and fanout on the round's extraction
# The repair saw its new nets on estimated wires only. Every pin over a limit
# in either mode at the slow corner fails the round.
set limit_faults 0
set limit_file [open $out_dir/limits_after.txt w]
foreach scene {func_slow shift_slow} {
  set mode [lindex [split $scene _] 0]
  set_mode $mode
  report_check_types -scene $scene -max_slew -max_capacitance -max_fanout -violators \
    > $out_dir/limits_$scene.rpt
  set channel [open $out_dir/limits_$scene.rpt]
  set report [read $channel]
  close $channel
  puts $limit_file "$scene\n$report"
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+(-\S+)\s+\(VIOLATED\)} $line -> pin slack]} {
      incr limit_faults
      puts "eco: FAIL $scene limit missed at $pin by [string trimleft $slack -] on the round's extraction"
    } elseif {[string match *VIOLATED* $line]} {
      incr limit_faults
      puts "eco: FAIL $scene unread line of the limit report: $line"
    }
  }
}
set_mode func
close $limit_file
step "timed the round and checked its limits, $limit_faults pins over"

# Check the limits in the open timer as well
# This session's timer gives a load pin its driver's slew, so the flow's
# limit check in OpenROAD, on the kit's slow-corner extraction, judges the
# round's layout in both modes too. The 78 MHz constraints differ from the
# 75 MHz ones only in period and budgets, so the check's functional
# constraints set the same limits and case analysis.
set open_faults 0
set prefix $out_dir/limits_open
file delete -force $prefix.spef
foreach mode {func shift} {
  if {[catch {exec env LIMITS_DEF=$out_dir/eco.def LIMITS_SPEF=$prefix.spef LIMITS_MODE=$mode \
        LIMITS_REPORT=${prefix}_$mode.rpt \
        openroad -no_splash -exit flow/check_limits.tcl > ${prefix}_$mode.log 2>@1}]
      || [catch {exec grep -q {^check_limits: done} ${prefix}_$mode.log}]} {
    puts "eco: FAIL the open timer's $mode check did not finish, see ${prefix}_$mode.log"
    exit 1
  }
  set channel [open ${prefix}_$mode.rpt]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+(-\S+)\s+\(VIOLATED\)} $line -> pin slack]} {
      incr open_faults
      puts "eco: FAIL $mode limit missed at $pin by [string trimleft $slack -] in the open timer"
    } elseif {[string match *VIOLATED* $line]} {
      incr open_faults
      puts "eco: FAIL $mode unread line of ${prefix}_$mode.rpt: $line"
    }
  }
  close $channel
}
file delete -force $out_dir/limits_open.spef
incr limit_faults $open_faults
step "checked the limits in the open timer, $open_faults pins over"

# Write the summary
set summary [open $out_dir/summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel "start database: $start_db"
  puts $channel "start parasitics: $spef_slow (slow), $spef_fast (fast); round: own extraction with $eco_rules_slow (slow), $eco_rules_fast (fast)"
  puts $channel "settings $eco_settings, period $eco_period ns, setup margin $eco_setup_margin ns, hold margin $eco_hold_margin ns"
  foreach label {"before (start parasitics)" "before (own extraction)" "after (own extraction)"} \
      figures [list $before $before_own $after] {
    lassign $figures count worst total hold_worst hold_count setup_worst
    puts $channel [format "%-25s setup func_slow: worst %.3f ns, %d failing, WNS %.3f ns, TNS %.3f ns; hold func_fast: worst %.3f ns, %d failing" \
      $label $setup_worst $count $worst $total $hold_worst $hold_count]
  }
  puts $channel [format "hold func_fast of the start, own extraction against start parasitics: %+.4f ns (at most %+.4f ns)" \
    $hold_kinder $eco_hold_tolerance]
  puts $channel [format "cells added %d, resized %d, moved %d, removed %d: %d of %d (%.4f%%)" \
    $added $resized $moved $removed $touched $start_count $share]
  puts $channel "nets rerouted $rerouted, router markers $drc_markers, antenna faults $antenna_faults"
  puts $channel "pins over the slew, load or fanout limit at the slow corner on the round's extraction: $limit_faults"
  puts $channel "run time [expr {[clock seconds] - $round_start}] s"
}
close $summary

# Write a netlist without the scan outputs for the equivalence check
# The RTL ties scan_out low, so the check compares the functional ports only.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $out_dir/eco_functional.v

# Reject the round when a pin misses a limit on its own extraction
if {$limit_faults > 0} {
  file rename -force $out_dir/eco.odb $out_dir/rejected.odb
  puts "eco: FAIL $limit_faults pins over a limit on the round's extraction, the round is written to $out_dir/rejected.odb only"
  exit 1
}
