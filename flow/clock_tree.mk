# Clock tree figures of the design plan, read by the layout settings and the
# tree builder's arguments. scripts/tree_figures.py prints what they rest on.

# Leaf clusters of 8 registers, the kit's fanout limit, at most 60 um across,
# the span of 8 registers where they are sparsest
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60

# Trunk buffers stand up to 300 um apart, the reach of sg13g2_buf_8 at 80 ps of
# slew on the slow corner's clock wire. Drive 1 and 2 cells are left out,
# because they cannot drive a full cluster near that slew.
export CTS_BUF_DISTANCE = 300
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
                      sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
