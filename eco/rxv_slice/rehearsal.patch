# Rehearsal of the metal-only ECO, with no change of function: the inverter pair of spare group 013
# goes into net _08076_ (_20532_/Y to _20534_/A1, 0.8 um, 394 ps of setup and 119 ps of hold at
# sign-off), whose load lies 0.9 um from the group's inv1.
disconnect spare_g013_inv1 A
disconnect spare_g013_inv4 A
disconnect _20534_ A1

connect spare_g013_inv1 A _08076_
connect spare_g013_inv1 Y eco_rehearsal_1
connect spare_g013_inv4 A eco_rehearsal_1
connect spare_g013_inv4 Y eco_rehearsal_2
connect _20534_ A1 eco_rehearsal_2
