# writes the routed database again after an extraction, as the routing stage
# of run r11 ended, for a run of the reroute test that must fail: detailed
# routing then reads wires that it takes as non-orthogonal (DRT-1010)
read_db $::env(SOURCE_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(REMAP_RCX_RULES_SLOW)
write_db $::env(TARGET_DB)
