# The layout tool builds a clock pin's set latency as skew in the tree, and drops the latency once it is
# built, when asked to with its own option.
proc build_clock_tree {} {
    clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers -balance_levels \
        -latency_as_skew
}
