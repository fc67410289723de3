# Extraction in a session of its own
# extract_parasitics drops the router's patches from the database in
# memory, so a stage that goes on to change and write the database reads
# the parasitics from here.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
