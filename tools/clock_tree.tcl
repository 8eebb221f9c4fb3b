# Clock tree build with the layout tool's own skew bound, sourced by flow/cts.tcl.
# The bound covers the tree's own skew and a reserve for routing, and without
# it the tree builder and the later repairs spend skew on data paths.

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
