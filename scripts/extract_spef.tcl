# Parasitics of one routed level at one corner

set_thread_count 4

read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
