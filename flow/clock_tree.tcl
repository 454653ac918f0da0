# Clock tree

set stage_input 6_dplace
set stage_output 7_cts
source flow/load_stage.tcl

set block [ord::get_db_block]

# Split sinks into compact groups of at most the given size
# Each call cuts the list at the median of its longer side.
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $sink]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
            [split_sinks [lrange $sorted $half end] $size]]
}

# Find the clock gates
set gates {}
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Copy each gate once for every group of its sinks, at the group's centre
# A copy takes the same CLK, GATE and SCE nets as its gate, so the logic is
# unchanged and equivalence holds. The gate itself keeps the first group.
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set index 0
  foreach group [split_sinks $sinks $clock_gate_group_size] {
    if {$index == 0} {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      foreach sink $group {
        $sink disconnect
        $sink connect $net
      }
      incr copies
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [[$sink getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $cell setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: [llength $gates], copies added: $copies"

# Legalize the gates and their copies, and buffer their enables
# An enable now reaches copies spread over its gate's whole area, so its net
# is buffered before the tree is timed.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_limits -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_connect

# Build the tree from the west-edge root
# The SRAM clock pins are sinks of the same tree, balanced against the
# registers that launch into them and capture their read data.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Legalize the tree's buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Report the tree
estimate_parasitics -placement
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
source flow/report_stage.tcl

write_db $flow_dir/$stage_output.odb
