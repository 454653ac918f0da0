# Database without a clock tree, for the clock report

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Collect the buffers and inverters of the clock network, walking from the
# port through them and through the clock gates
set buffers {}
set level [list [[$block findBTerm clk] getNet]]
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $name]} {
        lappend buffers $inst
      } elseif {![regexp {__sdlclkp|__dlclkp} $name]} {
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

# Move each buffer's loads onto its input net, then remove the buffer
foreach inst $buffers {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  foreach load [$output getITerms] {
    if {[$load getInst] eq $inst} continue
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "clock_no_tree: removed [llength $buffers] clock buffers and inverters"

write_db $::env(CLOCK_BAD_DB)
