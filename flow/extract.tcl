source flow/kit.tcl
set_thread_count 8

# Parasitics of a routed database for the ECO stage, extracted in a session of their own. The
# extractor leaves the wires in memory in a form that a detailed router started later in the same
# session reads as broken: on the routed A0 database, a 20 um square that the router's check found
# with 2 violations showed 37,183 after extraction.
read_db $::env(EXTRACT_DB)
source flow/port_buffer_names.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
