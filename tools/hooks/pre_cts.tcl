# ==============================================================================
# pre_cts.tcl    skew bound for the tree builder
# ==============================================================================

# Without a bound the tree builder spends skew on data paths.
lappend ::cts_args -max_skew 50
