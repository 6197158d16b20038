# Kit views, read where they lie

set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef $kit_platform/lef/sg13g2_stdcell.lef

# Corner names of the standard cells; the SRAMs' fast view is at -55 C
set kit_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

proc kit_cell_lib {role} {
  global kit_platform kit_corners
  return $kit_platform/lib/sg13g2_stdcell_[dict get $kit_corners $role].lib
}

# The kit's own SRAM views first: the platform's copy of the 256x64 Liberty gives A_DOUT a
# max_capacitance of 6.4e-14 pF, where the kit's has 0.064 pF, and the resizer stops on it
proc kit_macro_view {name kind {role slow}} {
  global kit_platform kit_sram
  foreach folder [list $kit_sram $kit_platform] {
    set pattern [expr {$kind eq "lib" ? "$folder/lib/${name}_${role}_*.lib" : "$folder/$kind/$name.$kind"}]
    set found [lsort [glob -nocomplain $pattern]]
    if {[llength $found]} { return [lindex $found 0] }
  }
  error "no $kind view of $name ($role)"
}

set kit_tie_high {sg13g2_tiehi L_HI}
set kit_tie_low {sg13g2_tielo L_LO}
set kit_buffer {sg13g2_buf_1 A X}
set kit_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
