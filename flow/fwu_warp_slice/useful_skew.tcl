# Warp slice: clock gates hung higher up the tree (sourced by the clock tree stage)
#
# The S14 stage broadcasts its valid and weights to the lane registers, and its gates stood on the tree's
# second branch behind four latency-balancing buffers, while the lanes hang on the first. The 5% derates on
# the two separate branches cost about 21 ps, and those paths missed setup by up to 15.8 ps at SS
# (runs/slice_setup.rst). Paths into the S14 registers keep over 600 ps of setup slack, so their gates
# move up past the leaf buffer (and the valid gate past its own delay buffer), launching the broadcast about
# 29 and 49 ps earlier. Hold on the broadcast is repaired after the tree as everywhere.
set useful_skew {
  u_s14_gate.u_icg   1
  u_valid_gate.u_icg 2
}
