# Floorplan and scan check

# Read the flow settings and the database of the stage named: floorplan,
# global or placed
source $::env(FLOW_SETTINGS)
set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_DB)
puts "check_floorplan: $::env(CHECK_DB) at the $stage stage"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set faults 0
proc fault {text} {
  puts "FAIL $text"
  incr ::faults
}
proc pass {text} {
  puts "pass $text"
}
proc um {value} {
  expr {$value / double($::dbu)}
}

# Utilization and outline
if {$stage eq "floorplan"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set percent [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  set target [expr {100.0 * $utilization}]
  if {abs($percent - $target) > 2.0} {
    fault [format "utilization %.2f%%, target %.0f%% within 2 points" $percent $target]
  } else {
    pass [format "utilization %.2f%%" $percent]
  }
}
set aspect [expr {double([$core dy]) / [$core dx]}]
if {abs($aspect - $aspect_ratio) > 0.01} {
  fault [format "core height over width %.3f, target %.3f" $aspect $aspect_ratio]
} else {
  pass [format "core %.2f x %.2f um, die %.2f x %.2f um" [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]]]
}

# Macro columns, orientations and edge distance
set columns {west {} east {}}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {u_buffer(\d)} [$inst getName] -> stream
  if {$stream in $west_streams} {
    dict lappend columns west $inst
  } elseif {$stream in $east_streams} {
    dict lappend columns east $inst
  } else {
    fault "macro [$inst getName] belongs to no column"
  }
}
foreach column {west east} {
  set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $column]]
  set orientations [lmap inst $stack {$inst getOrient}]
  if {$orientations ne [set ${column}_orientations]} {
    fault "$column column orientations from the south are $orientations, not [set ${column}_orientations]"
  } else {
    pass "$column column orientations $orientations"
  }
  foreach inst $stack {
    set box [$inst getBBox]
    set gap [expr {$column eq "west" ? [um [expr {[$box xMin] - [$core xMin]}]] : [um [expr {[$core xMax] - [$box xMax]}]]}]
    if {abs($gap - $macro_edge_distance) > 1.0} {
      fault [format "%s stands %.2f um from the %s core edge, not %.0f" [$inst getName] $gap $column $macro_edge_distance]
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fault "[$inst getName] is not inside the core"
    }
  }
}

# Keep-outs: no row and no legal cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
}
proc overlaps {box keepout} {
  lassign $keepout name x0 y0 x1 y1
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}
set crossed 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [$row getBBox] $keepout]} {
      fault "row [$row getName] enters the halo of [lindex $keepout 0]"
      incr crossed
    }
  }
}
foreach inst [$block getInsts] {
  if {$stage ne "placed" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  foreach keepout $keepouts {
    if {[overlaps [$inst getBBox] $keepout]} {
      fault "cell [$inst getName] lies in the halo of [lindex $keepout 0]"
      incr crossed
    }
  }
}
if {$crossed == 0} {
  pass "no row within $macro_halo um of a macro[expr {$stage eq "placed" ? ", and no legal cell" : ""}]"
}

# Pin sides, order, layers and pitch
proc group_of {name groups} {
  set index 0
  foreach pattern $groups {
    if {[string match $pattern $name]} { return $index }
    incr index
  }
  return -1
}
set south {}
set west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set south_group [group_of $name $south_groups]
  if {$south_group >= 0} {
    if {[$box yMin] != [$die yMin]} {
      fault "$name is not on the south edge"
    }
    if {$layer ni $south_layers} {
      fault "$name is on $layer"
    }
    lappend south [list $name [expr {([$box xMin] + [$box xMax]) / 2}] $south_group]
  } elseif {[group_of $name $west_groups] >= 0} {
    if {[$box xMin] != [$die xMin]} {
      fault "$name is not on the west edge"
    }
    if {$layer ne $west_layer} {
      fault "$name is on $layer"
    }
    lappend west [list $name [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    fault "$name belongs to no pin group"
  }
}
set south [lsort -integer -index 1 $south]
set order_faults 0
set widest 0
foreach left [lrange $south 0 end-1] right [lrange $south 1 end] {
  lassign $left left_name left_x left_group
  lassign $right right_name right_x right_group
  if {$right_group < $left_group ||
      ($right_group == $left_group && [lsort -dictionary [list $left_name $right_name]] ne [list $left_name $right_name])} {
    fault "$right_name stands east of $left_name"
    incr order_faults
  }
  set widest [expr {max($widest, $right_x - $left_x)}]
}
if {$order_faults == 0} {
  pass [format "%d south pins in the hub's order, widest pitch %.2f um" [llength $south] [um $widest]]
}
if {[um $widest] > 1.2 * $south_pitch} {
  fault [format "south pin pitch reaches %.2f um" [um $widest]]
}
set lowest [tcl::mathfunc::min {*}[lmap inst [dict get $columns west] {[$inst getBBox] yMin}]]
set highest [tcl::mathfunc::max {*}[lmap pin $west {lindex $pin 1}]]
if {$highest > $lowest - $halo} {
  fault "west pins reach [um $highest] um, above the macro column at [um $lowest] um"
} else {
  pass "[llength $west] west pins below the macro column"
}

# Routing layers
if {$signal_layers ne "met1-met4"} {
  fault "signals route on $signal_layers"
} else {
  pass "signals route on $signal_layers"
}
if {$stage ne "floorplan"} {
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getRoutingLevel] == [$block getMinRoutingLayer]} { set bottom [$layer getName] }
    if {[$layer getRoutingLevel] == [$block getMaxRoutingLayer]} { set top [$layer getName] }
  }
  if {"$bottom-$top" ne $signal_layers} {
    fault "the database routes signals on $bottom-$top"
  } else {
    pass "the database routes signals on $bottom-$top"
  }
}

# Scan chains, traced from scan_in to scan_out through repair buffers and
# inverters
# A load reached through an odd number of inverters is returned as inverted.
proc scan_loads {net} {
  set found {}
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} { lappend found [list $bterm $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list $inst $inverted]
      } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w+|dlygate\w+|dlymetal\w+)_\d+$} $master]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend queue $out $inverted }
      } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue $out [expr {!$inverted}] }
      }
    }
  }
  return $found
}
if {$stage ne "floorplan"} {
  set flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr flops }
  }
  set lengths {}
  set seen 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= $flops} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fault "chain $chain splits or stops after $length flops"
        break
      }
      lassign [lindex $loads 0] load inverted
      if {$inverted} {
        fault "chain $chain inverts after $length flops"
        break
      }
      if {[string match *dbBTerm* $load]} {
        set end [$load getName]
        break
      }
      incr length
      set last $load
      set net [[$load findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
      fault "chain $chain does not end at scan_out\[$chain\]"
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
      fault "chain $chain ends on the reset synchronizer's first stage"
    }
    lappend lengths $length
    incr seen $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$seen != $flops} {
    fault "the chains hold $seen of $flops scan flops"
  }
  if {$longest - $shortest > 1} {
    fault "chain lengths run from $shortest to $longest"
  }
  if {$seen == $flops && $longest - $shortest <= 1} {
    pass "$scan_chains chains of $shortest to $longest flops hold all $flops scan flops"
  }
}

if {$faults > 0} {
  puts "check_floorplan: FAIL, $faults faults"
  exit 1
}
puts "check_floorplan: PASS"
