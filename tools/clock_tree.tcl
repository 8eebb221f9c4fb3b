# Clock tree builds with the layout tool's own skew bound, sourced by flow/cts.tcl.
# The bound covers a tree's own skew and a reserve for routing, and without it
# the tree builder and the repairs after it spend skew on data paths.

# Build the register trees of every clock
proc build_register_trees {} {
  clock_tree_synthesis -buf_list $::cts_buffers -root_buf $::cts_root_buffer -max_skew $::cts_max_skew
}

# Build a tree on one net alone. It must not wait for the register trees, whose
# lead over it is set on purpose.
proc build_net_tree {net_name} {
  clock_tree_synthesis -buf_list $::cts_buffers -root_buf $::cts_root_buffer -max_skew $::cts_max_skew \
    -clk_nets [list $net_name] -no_tree_balance
}
