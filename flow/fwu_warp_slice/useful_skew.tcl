# Warp slice: clock gates hung higher up the tree (sourced by the clock tree stage)
#
# The S14 stage broadcasts its valid and weights to the lane registers over the whole column, through buffer
# trees of up to 59 loads. The 5% derates on separate tree branches cost about 21 ps, and those paths missed
# setup by up to 15.8 ps at SS (runs/slice_setup.rst). Paths into the S14 registers keep over 600 ps of setup
# slack, so their gates hang higher up the tree, launching the broadcast earlier. Hold on the broadcast is
# repaired after the tree as everywhere.
#
# A fixed count of buffers to pass (one for the S14 gate, two for the valid gate) serves only while the
# builder puts the same balancing buffers above them: in one build (runs/slice_broadcast_skew.rst) the S14
# registers' mean clock equalled the lane registers' after the tree. The S14 gate (the weights) and the holding
# register's gate, whose registers launch only into the lanes' multipliers, into themselves and (the holding
# register) from the read-data register, now pass buffers one at a time until their registers lead those of
# the first lane gate by 30 ps, so the lead costs no hold on short paths. The valid gate keeps its fixed count:
# its registers also launch short paths, to the holding register, the lane gates' enables and the SRAMs'
# enables.
set useful_skew {
  u_valid_gate.u_icg 2
}
set useful_lead {
  u_s14_gate.u_icg  {lane_stage\[0\].u_lane_gate.u_icg} 30
  u_hold_gate.u_icg {lane_stage\[0\].u_lane_gate.u_icg} 30
}
