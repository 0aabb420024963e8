set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(EXTRACT_DB)

# The kit update brings its own rules; the base takes the platform's.
set rules $platform/rcx_patterns.rules
if {[info exists ::env(EXTRACT_RULES)]} {
    set rules $::env(EXTRACT_RULES)
}

# Extraction rewrites the wires it reads and drops the router's patches, so it runs in a session
# of its own that writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACT_SPEF)
