# Final database, DEF and netlist of a level, with the parasitics of its routed wires

# The ECO routes some nets again, so the final database is extracted anew. Extraction of a routed database read
# back gave the same timing as the routing session's (run q20: -1.113 ns and -9.763 ns at slow both ways).
# The final stage reads the database of the stage given, the ECO's where none is
proc final_level {level_dir libs {stage eco}} {
  read_level_state $level_dir $stage $libs
  write_db $level_dir/final.odb
  write_def $level_dir/final.def
  write_verilog $level_dir/final.v

  extract_level $level_dir final
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $level_dir/reports/final_paths.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $level_dir/reports/final_hold_paths.txt
  report_clock_skew > $level_dir/reports/final_skew.txt
  report_design_area
  write_timing_report $level_dir/reports/final_timing.txt
}

# Extraction of the database as it stands, with each cut at the kit's resistance as sign-off sets it (the
# platform's script leaves a tenth of it in the database), into BASE.spef and one SPEF a corner, which the
# session then reads. The extraction runs in a session of its own (flow/lib/extract.tcl) on a copy of the database,
# since extract_parasitics rewrites the wires of the database that it extracts, and the detailed router misreads the
# rewritten wires of a database that it first reads in its session, or that was written after the extraction: it
# stops with DRT-1010 (non-orthogonal wire) or with a checkConnectivity break. On a small routed block (the case
# tests/cases/extract_wires, scripts/check_extract_wires.sh), extraction in the session rewrote the wires of all
# 198 nets and the detailed route then stopped with DRT-1010; extracted apart, no wire changed, the route ended with
# no marker, and the parasitics were the same.
set extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

proc extract_level {level_dir base} {
  global kit_platform kit_cut_ohms extract_script
  set tech [ord::get_db_tech]
  foreach {layer ohms} [concat {Cont 22.0} $kit_cut_ohms] {
    [$tech findLayer $layer] setResistance $ohms
  }
  set copy $level_dir/$base.extract.odb
  write_db $copy
  exec env EXTRACT_ODB=$copy EXTRACT_SPEF=$level_dir/$base.spef openroad -no_init -exit $extract_script \
    >@ stdout 2>@ stderr
  file delete $copy
  write_corner_spefs $level_dir/$base
  read_extracted_corners $level_dir/$base
}

# Each corner's SPEF, and then the SDC again: the port budgets count from the register nearest the mean clock
# arrival, which the SDC picks when it is read. Read before the parasitics, it picked one 0.022 ns earlier at fast
# than sign-off's (probe on run q28: u_fft.g_stage[3].odd_word[0]_reg at 0.840 ns against
# u_trackers.match_count[16]_reg at 0.862 ns), and the ECO read own-slot input hold 0.022 ns worse and setup
# 0.038 ns better than sign-off; read again, within 0.001 ns of sign-off on both.
proc read_extracted_corners {base} {
  global sdc_file
  read_corner_spefs $base
  read_level_sdc $sdc_file
  set_propagated_clock [all_clocks]
}
