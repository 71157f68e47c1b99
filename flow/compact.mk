PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/flow/config.mk

# FLOORPLAN
# Release 3.0's own outline: the core box of 65% starting utilization at 2:1 around release
# 2.2's 7,187.7 um2 of placed cells and the 14,044.8 um2 of SRAMs, 2 um inside the die, with
# its corner snapped to the placement grid (specification, Release 3.0).
export DIE_AREA = 0 0 259.600 131.800
export CORE_AREA = 2.052 2.160 257.580 129.600
STARTING_UTILIZATION = 65
OUTLINE_CELL_AREA = 21232.5

# POWER GRID
# M7 straps at half the block's pitch, 47 of each rail, so that a feed row 43 um below the
# band's top keeps each rail within 2.7% at every phase of the chip's straps.
export PDN_M7_PITCH = 5.4

# PLACEMENT
# The band at the density that gave the lowest logic power in run record 34, which the
# finer grid can now carry.
export PLACE_DENSITY = 0.70

# Spare points are derived from the north band and the control cluster as placed, and the
# placed-design check holds each group within SPARE_REACH (um) of its point.
export SPARE_PLAN = band
export SPARE_REACH = 8.0

# CLOCK TREE
# With the tree builder's own clusters the derivative's tree had 308 leaves, many of 6 to 15
# sinks, and 317 buffers against release 2.2's 244. Clusters of up to 40 sinks within 60 um
# take it to 261 leaves and the logic power at 1,200 MHz under 32.5 mW (run record 34).
export CTS_ARGS = -max_skew 30 -max_slew 60 -sink_clustering_size 40 -sink_clustering_max_diameter 60 \
  -buf_list "BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL"
