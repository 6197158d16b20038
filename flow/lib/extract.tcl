# Extraction of a level's database in a session of its own, for extract_level (flow/lib/final.tcl): reads the copy
# EXTRACT_ODB, whose cuts already hold the kit's resistances, and writes its parasitics to EXTRACT_SPEF with the kit's
# nominal rules. The wires that extract_parasitics rewrites are those of this copy only.

source [file dirname [info script]]/common.tcl

read_db $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
