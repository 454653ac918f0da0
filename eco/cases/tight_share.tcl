# Round settings with a share limit below one cell
# The hand edit resizes a buffer, so the round touches one cell at least.

source eco/settings.tcl
set eco_edits eco/cases/resize_buffer_edit.tcl
set eco_max_touched_pct 0.0001
