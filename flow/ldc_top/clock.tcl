# Clock tree of the top level

# The kit's Liberty limits fanout to 8, and that holds on the clock too. The
# partitions' clock pins are sinks of core_clk like the band's flops; the tree
# builder reaches each pin earlier by the tree inside, which the view gives as
# its clock tree path.
set_cts_config \
  -buf_list $tech(buffers) \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_size $block(cts_cluster_size) \
  -sink_clustering_max_diameter $block(cts_cluster_diameter)

clock_tree_synthesis {*}[flow::hook cts_args]
