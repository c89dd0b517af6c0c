# Tile clock tree: one tree from the west clock pin, small leaf clusters so
# that the leaf buffers follow the flops across the lanes, and a bound on skew
# that the tree builder may not spend on data paths. The port registers need
# their arrivals within 30 ps of the mean at sign-off.

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr none {*}[clock_tree_limits]
