read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FINAL_RC_RULES)
write_spef $::env(EXTRACT_SPEF)
