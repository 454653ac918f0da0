# Round settings with a share limit below one cell
# The hand edit of the committed settings adds a buffer in any round.

source eco/settings.tcl
set eco_max_touched_pct 0.0001
