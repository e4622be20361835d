# ==============================================================================
# post_global_place.tcl    failing paths after global placement
# ==============================================================================

report_failing_paths -format tsv -max_count 200 -file $::report_dir/global_place_failing.tsv
