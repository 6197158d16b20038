# Final database, DEF and netlist of a level, with the parasitics of its routed wires

# The ECO routes some nets again, so the final database is extracted anew. Extraction of a routed database read
# back gave the same timing as the routing session's (run q20: -1.113 ns and -9.763 ns at slow both ways).
proc final_level {level_dir libs} {
  read_level_state $level_dir eco $libs
  write_db $level_dir/final.odb
  write_def $level_dir/final.def
  write_verilog $level_dir/final.v

  global kit_platform
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  write_spef $level_dir/final.spef
  write_corner_spefs $level_dir/final

  read_corner_spefs $level_dir/final
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $level_dir/reports/final_paths.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $level_dir/reports/final_hold_paths.txt
  report_clock_skew > $level_dir/reports/final_skew.txt
  report_design_area
  write_timing_report $level_dir/reports/final_timing.txt
}
