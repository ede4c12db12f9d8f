# Tie cell padding

# Pad the tie cells
# conb_1 beside some cells breaks the npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
