# One set of extraction rules serves every corner of the kit.
read_db $::env(STAGE_DB)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(STAGE_SPEF)
