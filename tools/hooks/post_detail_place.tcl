# ==============================================================================
# post_detail_place.tcl    failing paths after detailed placement
# ==============================================================================

report_failing_paths -format tsv -max_count 500 -file $::report_dir/detail_place_failing.tsv
