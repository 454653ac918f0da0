# Design, corners and modes for the stages after placement
# The stage sets stage_input to the database it starts from, and
# clock_tree_built once a tree stands, before sourcing this file.

source flow/settings.tcl
source flow/settings_closure.tcl

read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $flow_dir/$stage_input.odb
source $rc_settings

# Both modes at both corners, as at sign-off
# The scenes stand before the constraints are read, so that the port budgets
# count from the mean clock arrival at both corners. The SRAM has a typical
# view only, which both corners take.
set_mode func
set_mode shift
define_scene func_slow -mode func -liberty [list $slow_lib $sram_lib]
define_scene func_fast -mode func -liberty [list $fast_lib $sram_lib]
define_scene shift_slow -mode shift -liberty [list $slow_lib $sram_lib]
define_scene shift_fast -mode shift -liberty [list $fast_lib $sram_lib]
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc

# Repair limits with the scan enable switching
# Sign-off holds scan_en by case analysis but judges the slew of its tree, so
# repair frees it in shift mode. Timing repair keeps it held, because a free
# scan enable adds functional hold checks that never apply during shift.
proc repair_limits {args} {
  global test_controls
  set_mode shift
  unset_case_analysis [get_ports $test_controls]
  set_mode func
  repair_design {*}$args
  set_mode shift
  set_case_analysis 1 [get_ports $test_controls]
  set_mode func
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
