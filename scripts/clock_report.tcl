# Clock tree and utilization report

source flow/settings.tcl
source scripts/clock_report_limits.tcl

set database $::env(CLOCK_DB)
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set faults 0
proc fault {text} {
  puts "clock_report: FAIL $text"
  incr ::faults
}
puts "clock_report: $database"

# Read both corners
# The SRAM has a typical view only, so both corners take it.
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $database
define_scene slow -liberty [list $slow_lib $sram_lib]
define_scene fast -liberty [list $fast_lib $sram_lib]
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Take parasitics from the sign-off SPEF of each corner when given, else
# from the placement
if {[info exists ::env(CLOCK_SPEF_SLOW)] && $::env(CLOCK_SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(CLOCK_SPEF_SLOW)
  read_spef -corner fast $::env(CLOCK_SPEF_FAST)
  set parasitics "SPEF $::env(CLOCK_SPEF_SLOW) and $::env(CLOCK_SPEF_FAST)"
} else {
  source $rc_settings
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "clock_report: parasitics $parasitics"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sum the areas by kind
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set area {macro 0.0 tap 0.0 filler 0.0 cell 0.0}
set count {macro 0 tap 0 filler 0 cell 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {$type eq "CORE_SPACER"} {
    set kind filler
  } else {
    set kind cell
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set used [expr {[dict get $area cell] + [dict get $area tap] + [dict get $area macro]}]
set free [expr {$core_area - [dict get $area macro] - [dict get $area tap]}]
set core_utilization [expr {$used / $core_area}]
set free_utilization [expr {[dict get $area cell] / $free}]
puts [format "clock_report: %d cells, %d taps, %d macros, %d fillers in a core of %.0f um2" \
  [dict get $count cell] [dict get $count tap] [dict get $count macro] [dict get $count filler] $core_area]

# Walk the clock network from the port through buffers, inverters and gates
# Every other input pin that the walk reaches is a sink of the tree.
set root [[$block findBTerm clk] getNet]
set buffers 0
set gates 0
set direct 0
set level [list $root]
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $name]} {
        incr buffers
      } elseif {[regexp {__sdlclkp|__dlclkp} $name]} {
        incr gates
      } else {
        if {$net eq $root} { incr direct }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set level $next
}
puts "clock_report: clk reaches its sinks through $buffers buffers and inverters and $gates clock gates, with $direct sinks on the root net"
if {$buffers == 0} {
  fault "no clock tree: clk drives every sink without a buffer"
}

# Read the rising clock arrival at a pin, midway between early and late
# With equal early and late derates the midpoint is the delay before derating.
proc latency {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Split the clock pins into registers and SRAM ports
set register_pins {}
set register_kinds {}
set sram_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set master [get_property [get_property $pin instance] ref_name]
  if {$master eq $sram_master} continue
  lappend register_pins $pin
  dict incr register_kinds [regsub {^sky130_fd_sc_hd__(\w+)_[0-9]+$} $master {\1}]
}
foreach cell [get_cells -filter "ref_name == $sram_master" *] {
  foreach port {clk0 clk1} {
    lappend sram_pins [get_pins [get_full_name $cell]/$port]
  }
}
puts "clock_report: [llength $register_pins] register clock pins ($register_kinds), [llength $sram_pins] SRAM clock pins"
if {[llength $sram_pins] != 16} {
  fault "[llength $sram_pins] SRAM clock pins, not 16"
}

# Measure the latency at every sink in both corners
set rows {}
foreach scene {slow fast} {
  set groups {}
  foreach {group pins} [list registers $register_pins SRAMs $sram_pins] {
    set values {}
    foreach pin $pins {
      set value [latency $pin $scene]
      if {$value eq ""} {
        fault "$scene: no rising clk arrival at [get_full_name $pin]"
        continue
      }
      lappend values $value
    }
    dict set groups $group $values
  }
  dict set groups "all sinks" [concat [dict get $groups registers] [dict get $groups SRAMs]]
  foreach group {registers SRAMs "all sinks"} {
    set values [dict get $groups $group]
    if {[llength $values] == 0} {
      fault "$scene: no latency for $group"
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend rows [list $scene $group [llength $values] $low $mean $high [expr {$high - $low}]]
  }
}

# Print the table and hold it to the limits
puts ""
puts [format "%-6s %-10s %6s %8s %8s %8s %8s  %s" corner sinks pins "min ns" "mean ns" "max ns" "skew ns" result]
set misses {}
foreach row $rows {
  lassign $row scene group pins low mean high skew
  set result pass
  set latency_max [dict get $clock_latency_max $scene]
  set skew_max [dict get $clock_skew_max $scene]
  if {$high > $latency_max} {
    set result FAIL
    lappend misses [format "%s %s: latency %.3f ns above %.2f ns" $scene $group $high $latency_max]
  }
  if {$skew > $skew_max} {
    set result FAIL
    lappend misses [format "%s %s: skew %.3f ns above %.3f ns" $scene $group $skew $skew_max]
  }
  puts [format "%-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f  %s" $scene $group $pins $low $mean $high $skew $result]
}
foreach scene {slow fast} {
  puts [format "limits %s: latency %.2f ns, skew %.3f ns" $scene \
    [dict get $clock_latency_max $scene] [dict get $clock_skew_max $scene]]
}
puts ""

set result pass
if {$core_utilization < $core_utilization_min} {
  set result FAIL
  lappend misses [format "core utilization %.1f%% below %.0f%%" [expr {100 * $core_utilization}] [expr {100 * $core_utilization_min}]]
}
puts [format "%-40s %6.1f%%  min %3.0f%%  %s" "core: cells, taps and macros" \
  [expr {100 * $core_utilization}] [expr {100 * $core_utilization_min}] $result]
set result pass
if {$free_utilization > $free_utilization_max} {
  set result FAIL
  lappend misses [format "standard cells fill %.1f%% of the free area, above %.0f%%" [expr {100 * $free_utilization}] [expr {100 * $free_utilization_max}]]
}
puts [format "%-40s %6.1f%%  max %3.0f%%  %s" "free area: standard cells" \
  [expr {100 * $free_utilization}] [expr {100 * $free_utilization_max}] $result]
puts [format "%-40s %7s  %9s %s" "clock tree" [expr {$buffers > 0 ? "built" : "none"}] "" [expr {$buffers > 0 ? "pass" : "FAIL"}]]
puts ""
foreach miss $misses { fault $miss }

if {$faults > 0} {
  puts "clock_report: FAIL $faults faults"
  exit 1
}
puts "clock_report: PASS"
