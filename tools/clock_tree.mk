# Clock tree options of laypnr

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it,
# and the plan asks for a balanced tree. CTS_ARGS replaces every flag that the
# flow would give, so the cluster size is repeated.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.15
