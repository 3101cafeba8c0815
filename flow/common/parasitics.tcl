source flow/common/read_stage.tcl

# one set of extraction rules serves every corner of the kit
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/$env(DESIGN).spef
