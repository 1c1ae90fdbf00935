source flow/handoff_common.tcl

read_physical_views
read_db $handoff_database

# the kit's extraction rules hold one model, so both corners get the same parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/${design}_SS.spef
file copy -force $handoff/${design}_SS.spef $handoff/${design}_FF.spef
puts "handoff: wrote $handoff/${design}_SS.spef and ${design}_FF.spef"
