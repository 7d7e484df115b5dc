# Floorplan figures of the design plan, read by the layout settings and the checks

export UTILISATION = 52
export UTILISATION_TOLERANCE = 1.0
export MACRO_HALO = 40
export NOTCH_CLEARANCE = 1.0
export SOFTBIT_CHANNEL = 120
export TAP_WIRE_LIMIT = 350

# Spare cells: the functions of a cluster, the lattice pitch, how far a
# cluster may move to find room, the fences that take clusters, the reach
# that the floorplan check holds every register to and the clock gate cell
# whose clocks the spare flops take
SPARE_GATES ?= nand2:sg13g2_nand2_1 nor2:sg13g2_nor2_1 and2:sg13g2_and2_1 or2:sg13g2_or2_1 \
  inv:sg13g2_inv_1 buf:sg13g2_buf_1 xor2:sg13g2_xor2_1 mux2:sg13g2_mux2_1 aoi21:sg13g2_a21oi_1 \
  oai21:sg13g2_o21ai_1 flop_reset:sg13g2_sdfrbpq_1 flop:sg13g2_sdfrbpq_1
SPARE_TIE_FANOUT ?= 8
SPARE_PITCH ?= 80
SPARE_SEARCH ?= 15
SPARE_FENCES ?= dfe_term
SPARE_EDGE_FENCES ?= lane0 lane1 sample_port
SPARE_FENCE_MARGIN ?= 10
SPARE_REACH ?= 100
SPARE_CLOCK_GATE ?= sg13g2_slgcp_1
export SPARE_GATES SPARE_TIE_FANOUT SPARE_PITCH SPARE_SEARCH SPARE_FENCES SPARE_EDGE_FENCES SPARE_FENCE_MARGIN SPARE_REACH SPARE_CLOCK_GATE

# Compact derivative: a rectangle at 65% starting utilization, as wide as the
# soft-bit row with its columns flush with the core's edges and the base's
# central gap of 214.50 um between them (2 x 702.83 + 214.50 um)
COMPACT_UTILISATION = 65
COMPACT_WIDTH = 1620.16

# Its spare lattice is denser than the L's. At 80 um the farthest register,
# in the top row between two lattice points, lay 107 um from a whole cluster.
COMPACT_SPARE_PITCH = 72

# 512-word soft-bit derivative: a rectangle at 65% starting utilization, as
# wide as its one soft-bit row, two 685.49 um macros flush with the core's
# edges and the base's central gap of 214.50 um between them
SB512_UTILISATION = 65
SB512_WIDTH = 1585.48
SB512_SPARE_PITCH = 72
