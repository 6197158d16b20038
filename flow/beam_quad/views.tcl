# beam_quad abstract for the top: LEF of the placed block and a timing view, one corner per session,
# because with several corners loaded every view gets the slow clock-to-output

source flow/lib/common.tcl
source flow/beam_quad/setup.tcl
set level_dir $::env(LEVEL_DIR)
set role $::env(VIEW_CORNER)

read_kit_libs $macros $role
read_db $level_dir/$::env(VIEW_STAGE).odb
set ::sdc_mode view
read_level_sdc $sdc_file
set_level_rc
estimate_parasitics -placement

file mkdir $level_dir/views
write_timing_model -library_name ${design}_$role -cell_name $design $level_dir/views/${design}_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/views/$design.lef
}
