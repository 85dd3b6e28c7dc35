# Pins whose nets the partition's update routes again (ECO_REROUTE_PINS of
# flow/lib/eco.tcl), each named by a detailed-route stop of an earlier attempt
#
# port-update-2: DRT-1231, no access point, in the third pass
u_packer.g_ring[2].g_lane[4].lane_value[28]$_DFF_P_/SE
