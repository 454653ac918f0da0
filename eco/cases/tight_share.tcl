# Round settings with a share limit below any repair

source eco/settings.tcl
set eco_max_touched_pct 0.001
