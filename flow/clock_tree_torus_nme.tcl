# REGISTER TREE
# One tree from the clock pin in the middle of the south edge. The clock
# gates' branches are built and balanced with it.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$clock_tree_options
