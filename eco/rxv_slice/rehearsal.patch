# Rehearsal of the metal-only ECO, with no change of function: the inverter pair of spare group 002
# goes into net _08418_ (_20870_/Y to _20871_/B, 1.1 um, 378 ps of setup and 120 ps of hold at sign-off),
# which runs 0.6 um from the group.
disconnect spare_g002_inv1 A
disconnect spare_g002_inv4 A
disconnect _20871_ B

connect spare_g002_inv1 A _08418_
connect spare_g002_inv1 Y eco_rehearsal_1
connect spare_g002_inv4 A eco_rehearsal_1
connect spare_g002_inv4 Y eco_rehearsal_2
connect _20871_ B eco_rehearsal_2
