# Parasitics of a routed database with the kit's OpenRCX rules, as the flow's final report extracts them
read_db $::env(ODB)
define_process_corner -ext_model_index $::env(MODEL_INDEX) X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
