# Rehearsal of the metal-only ECO, with no change of function: the inverter pair of spare group 009
# goes into net _09258_ (_21710_/Y to _21711_/B2, 6.0 um, 261.5 ps of setup and 70.8 ps of hold at
# sign-off), whose driver lies 0.1 um from the group's inv1.
disconnect spare_g009_inv1 A
disconnect spare_g009_inv4 A
disconnect _21711_ B2

connect spare_g009_inv1 A _09258_
connect spare_g009_inv1 Y eco_rehearsal_1
connect spare_g009_inv4 A eco_rehearsal_1
connect spare_g009_inv4 Y eco_rehearsal_2
connect _21711_ B2 eco_rehearsal_2
