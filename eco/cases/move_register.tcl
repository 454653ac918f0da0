# Round settings that move a register

source eco/settings.tcl
set eco_edits eco/cases/move_register_edit.tcl
