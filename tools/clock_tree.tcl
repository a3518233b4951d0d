# Clock tree for flow/cts.tcl
# laypnr's tree builder spends skew on setup slack unless -max_skew bounds it.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -apply_ndr $clock_ndr
