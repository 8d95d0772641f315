# Parasitics of the final layout at one corner, with the flow's extraction rules

set_thread_count $::env(VIEW_THREADS)
read_db $::env(VIEW_DB)

# The extractor stops with an error on a layout with shorts, and the script
# then ends before anything is written.
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_OUT)
