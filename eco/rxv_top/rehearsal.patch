# Rehearsal of the metal-only ECO, with no change of function: the inverter pair of spare group 042
# goes into net _13680_ (_26503_/Y to _26504_/B1, 0.5 um, 719.6 ps of setup and 48.3 ps of hold at
# sign-off), whose driver lies 0.3 um from the group's inv1.
disconnect spare_g042_inv1 A
disconnect spare_g042_inv4 A
disconnect _26504_ B1

connect spare_g042_inv1 A _13680_
connect spare_g042_inv1 Y eco_rehearsal_1
connect spare_g042_inv4 A eco_rehearsal_1
connect spare_g042_inv4 Y eco_rehearsal_2
connect _26504_ B1 eco_rehearsal_2
