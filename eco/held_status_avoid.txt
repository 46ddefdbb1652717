# Spare cells that the held flag's mapping leaves unused, with the reason
# (variant, cell, reason); read by scripts/eco_held_map.py
lp_eco spare_r0_c12_and2 its output pin is shut in by the wire of net8599 beside the group, which the router left as a short on Metal2
lp_shrink_eco g_lane[1].u_lane.u_derotator.sum_odd_index$_DFF_PN0_ cutting its scan input from the chain neighbour leaves a Metal2 via landing under the minimum area
