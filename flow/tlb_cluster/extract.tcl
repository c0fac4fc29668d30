# Cluster top parasitics of a routed stage

set root $::env(PROJECT_ROOT)
set build $::env(CLUSTER_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set stage $::env(CLUSTER_EXTRACT_STAGE)
source $root/flow/load.tcl
set_thread_count $::env(NUM_CORES)

# Extract in a session of its own and save no database, because extraction drops the router's patches. ASAP7 has
# one rule set, so the same SPEF serves both corners, read once for each.
read_db $build/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef

# stop on an empty extraction
# The extractor only warns when no net has wires, and then writes no file.
if {![file exists $build/$stage.spef] || [file size $build/$stage.spef] == 0} {
  error "extraction wrote no parasitics to $build/$stage.spef"
}
puts "Saved $build/$stage.spef"
