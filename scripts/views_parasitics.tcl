# Parasitics of both corners

# Take the sign-off extraction of a corner where it is newer than the layout
# Otherwise the layout is extracted with the platform's rules, as the flow
# does. Those rules hold one model, so every corner without a sign-off file
# gets the same nominal extraction.
set signoff_dir [step_option VIEWS_SIGNOFF]
file mkdir $view_dir/spef
set nominal ""
set sources {}
foreach corner [dict keys $corner_libs] {
  set spef $view_dir/spef/${top}_$corner.spef
  set signoff_spef $signoff_dir/parasitics/$corner.spef
  if {[file exists $signoff_spef] && [file mtime $signoff_spef] > [file mtime $database]} {
    file copy -force $signoff_spef $spef
    file mtime $spef [clock seconds]
    lappend sources "$corner sign-off extraction $signoff_spef"
    continue
  }
  if {$nominal eq ""} {
    read_db $database
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set nominal $spef
    write_spef $nominal
  } else {
    file copy -force $nominal $spef
    file mtime $spef [clock seconds]
  }
  lappend sources "$corner nominal extraction with [file tail $platform_dir]/rcx_patterns.rules of $database"
}

# Record where each corner's parasitics come from
set record [open $view_dir/spef/sources.txt w]
puts $record [join $sources \n]
close $record
puts [join $sources \n]
