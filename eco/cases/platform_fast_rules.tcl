# Round settings with the platform's rules at the fast corner
# The platform's rules give the start database more capacitance than the
# sign-off's fast extraction and a kinder worst hold slack (7.5 ps on the R17
# layout), which a tolerance of 5 ps must reject.

source eco/settings.tcl
set eco_rules_fast $platform_dir/rcx_patterns.rules
set eco_hold_tolerance 0.005
