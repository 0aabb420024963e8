set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(EXTRACT_DB)

# Extraction rewrites the wires it reads and drops the router's patches, so it runs in a session
# of its own that writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
