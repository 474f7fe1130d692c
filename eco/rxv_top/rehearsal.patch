# Rehearsal of the metal-only ECO, with no change of function: the inverter pair of spare group 016
# goes into net _19461_ (_32284_/Y to _32285_/B1, 0.5 um, 634 ps of setup and 77 ps of hold at
# sign-off), whose load lies 0.3 um from the group's inv1.
disconnect spare_g016_inv1 A
disconnect spare_g016_inv4 A
disconnect _32285_ B1

connect spare_g016_inv1 A _19461_
connect spare_g016_inv1 Y eco_rehearsal_1
connect spare_g016_inv4 A eco_rehearsal_1
connect spare_g016_inv4 Y eco_rehearsal_2
connect _32285_ B1 eco_rehearsal_2
