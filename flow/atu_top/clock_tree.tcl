# Top clock trees. clk runs north along the spine from the south pins, and
# each tile's clock pin is a sink with the insertion delay of its timing view.
# The small axil_clk tree is brought to the arrival of clk, since the
# AXI4-Lite slave exchanges data with the core registers on every access.

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr none {*}[clock_tree_limits]
