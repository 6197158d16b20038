# Final database, DEF and netlist of a level, with the parasitics of its routed wires

# Extraction in a session that reads the routed database back gives far smaller wire loads than the
# sign-off extraction on the same layout (+0.28 ns of setup slack against -1.3 ns at nominal RC), so
# the SPEF is the one extracted in the routing session, which agrees with sign-off. The ECO stage,
# with its repair off, passes the routed database unchanged.
proc final_level {level_dir libs} {
  read_level_state $level_dir eco $libs
  write_db $level_dir/final.odb
  write_def $level_dir/final.def
  write_verilog $level_dir/final.v
  file copy -force $level_dir/route.spef $level_dir/final.spef
  global kit_cap_scale
  foreach role [dict keys $kit_cap_scale] {
    file copy -force $level_dir/route_$role.spef $level_dir/final_$role.spef
  }

  read_corner_spefs $level_dir/final
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $level_dir/reports/final_paths.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $level_dir/reports/final_hold_paths.txt
  report_clock_skew > $level_dir/reports/final_skew.txt
  report_design_area
  write_timing_report $level_dir/reports/final_timing.txt
}
