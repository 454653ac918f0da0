# Scan chain stitching

source flow/settings.tcl

read_liberty $slow_lib
read_liberty $sram_lib
read_db $flow_dir/4_gplace.odb

set block [ord::get_db_block]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "only $count scan flops for $scan_chains chains"
}

# Cut the die into one upright stripe of equal flop count per chain
# Each chain runs north through the west half of its stripe and back south
# through the east half, so that it starts and ends near the south strip.
set flops [lsort -integer -index 1 $flops]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set size [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
  set stripe [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size
  set half [expr {$size / 2}]
  set north [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  set order [lmap flop [concat $north $south] {lindex $flop 0}]

  # Keep the reset synchronizer's first stage off a chain's end
  if {[string match $sync_first_stage [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }
  lappend chains $order
}

# Find or make the net on an output pin or an input port
proc driven_net {block term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $term connect $net
  }
  return $net
}

# Remove a net that nothing reads, with the cells that only drove it
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} return
      lappend inputs $other
    }
    odb::dbInst_destroy $inst
    foreach other $inputs { remove_dead $other }
  }
}

# Stitch scan_in[i], the chain's flops and scan_out[i]
# scan_out comes tied low from synthesis; that tie goes.
set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [driven_net $block $scan_in]
  foreach flop $order {
    [$flop findITerm SCD] connect $net
    set net [driven_net $block [$flop findITerm Q]]
  }
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} { remove_dead $tied }
  $scan_out connect $net
  puts "Scan: chain $chain has [llength $order] flops"
  incr chain
}

# Follow a net back through buffers and inverter pairs to another net
proc buffered_from {net source} {
  set inverted 0
  while {$net ne $source} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {__(clk)?inv(lp)?_} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {__(clk)?buf(buf)?_} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {!$inverted}]
}

# Give each chain's stripe its own scan-enable buffer at the stripe's centre
# The scan enable reaches every flop, so its tree follows the chains. The
# port drives one buffer a stripe, and repair later splits each stripe's net
# into local leaves.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_master [[ord::get_db] findMaster $scan_enable_buffer]
set old_nets {}
set chain 0
foreach order $chains {
  set buffer [odb::dbInst_create $block $enable_master "scan_enable_buffer_$chain"]
  set stripe_net [odb::dbNet_create $block "scan_enable_$chain"]
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm X] connect $stripe_net
  set x_sum 0.0
  set y_sum 0.0
  foreach flop $order {
    set enable_pin [$flop findITerm SCE]
    set old_net [$enable_pin getNet]
    if {![buffered_from $old_net $enable_net]} {
      error "[$flop getName] has its scan enable on [$old_net getName], which scan_en does not drive"
    }
    lappend old_nets [$old_net getName]
    $enable_pin disconnect
    $enable_pin connect $stripe_net
    set box [$flop getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $order]
  $buffer setLocation [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}]
  $buffer setPlacementStatus PLACED
  incr chain
}

# Remove the placement's scan-enable buffers, which now drive nothing
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne $enable_net} { remove_dead $net }
}
puts "Scan: $chain scan-enable buffers, one for each chain's stripe"

write_db $flow_dir/5_stitch.odb
write_def $flow_dir/5_stitch.def
write_verilog $flow_dir/5_stitch.v

# Write a copy without the scan outputs for the equivalence check
# The RTL ties scan_out low, so the check compares the functional ports only.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $flow_dir/5_stitch_functional.v
