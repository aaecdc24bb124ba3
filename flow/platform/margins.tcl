# Setup and hold margins by stage

# Each stage repairs to the slack that the later stages are expected to take away, in ps.
# Placement covers clock skew, routing detour and extraction; the tree covers routing and extraction;
# global route covers the detailed router and extraction, which the stage-margin target holds to 25 ps.
# On the route recorded in runs/rc_correlation.rst the routed, extracted SS WNS was 6.2 ps below the
# global-route figure (37.6 against 43.9 ps). The global-route margin stays at the 25 ps bound, because
# the wire delay of single nets still differs by 16% at the median between the two stages.
set stage_setup_margin [dict create \
  floorplan 60 \
  place 60 \
  cts 40 \
  grt 25 \
  route 0 \
  eco 5]

# Hold is repaired after the tree. The margin covers the 4 to 6 ps that flat timing finds against the block alone.
#
# The post-route ECO aims hold at 10 ps beyond the 8 ps uncertainty in every mode at FF on the flow's own
# extraction. Flat timing at the SoC top read hold inside a block 4 to 6 ps worse than the block alone, and
# the flow's extraction and sign-off's differed by up to 3 ps at the worst hold end (run signoff-6).
# The repair aims 2 ps further, for the new wires that it can only estimate.
set stage_hold_margin [dict create \
  cts 10 \
  grt 8 \
  route 6 \
  eco 12 \
  eco_target 10]
