# The extraction case (scripts/check_extract_wires.sh): a small block routed, then read back and extracted, and the
# detailed router run on it again as the first detailed route of that session, as the repair passes of the fix and
# trim stages do. CASE_MODE route builds and routes the block into CASE_DIR/block.odb; inline reads it back and
# extracts it in the session, as extract_level did before it extracted apart; apart reads it back and extracts it with
# extract_level (flow/lib/final.tcl). Both then print how many nets' wires the extraction changed and route again.

source flow/lib/common.tcl
source flow/lib/final.tcl

set case_dir $::env(CASE_DIR)
set mode $::env(CASE_MODE)
set sdc_file tests/cases/extract_wires/block.sdc

# Each signal and clock net's wire as text: the decoder's opcodes, with the point of each point opcode
proc wire_texts {} {
  set decoder [odb::dbWireDecoder]
  set end $::odb::dbWireDecoder_END_DECODE
  set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
  set texts {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    $decoder begin $wire
    set text {}
    while {[set op [$decoder next]] != $end} {
      lappend text $op
      if {$op in $points} { lappend text [$decoder getPoint] }
    }
    dict set texts [$net getName] $text
  }
  return $texts
}

proc changed_wires {before after} {
  set count 0
  dict for {name text} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $text} { incr count }
  }
  return $count
}

read_kit_lefs {}
read_kit_libs {}
if {$mode eq "route"} {
  read_verilog $case_dir/block_syn.v
  link_design xblock
  read_level_sdc $sdc_file
  initialize_floorplan -die_area {0 0 130 130} -core_area {10 10 120 120} -site CoreSite
  make_level_tracks
  place_pins -hor_layers Metal3 -ver_layers Metal2
  global_placement -density 0.6
  detailed_placement
  set_routing_layers -signal Metal2-Metal5
  global_route
  detailed_route -output_drc $case_dir/route_drc.rpt -droute_end_iter 8 -verbose 0
  write_db $case_dir/block.odb
  exit
}

read_db $case_dir/block.odb
read_level_sdc $sdc_file
set before [wire_texts]
if {$mode eq "inline"} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} [concat {Cont 22.0} $kit_cut_ohms] {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  write_spef $case_dir/inline.spef
} elseif {$mode eq "apart"} {
  extract_level $case_dir apart
} else {
  error "extract_wires_case: CASE_MODE is $mode, not route, inline or apart"
}
puts "nets with changed wires: [changed_wires $before [wire_texts]] of [dict size $before]"
set_routing_layers -signal Metal2-Metal5
set report $case_dir/${mode}_drc.rpt
detailed_route -output_drc $report -droute_end_iter 8 -verbose 0
puts "route done"
