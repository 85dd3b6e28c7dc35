# Pins whose nets are routed again in the top's third update round (make cluster-update3):
# its first attempt stopped in the router's second pass on DRT-1231, this pin without an
# access point
u_slice5/head_entry[190]$_DFF_P_/SI
# the second attempt stopped on DRT-1231 at this pin
u_slice0/head_entry[80]$_DFF_P_/SE
