# Functional ECO settings

# Patches of release 1.2, applied in name order to a copy of the tree
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# Free released wires within this many microns of a new cell, clocks aside
export ECO_FREE_MARGIN = 1.5

# Size new cells whose paths have less setup slack than this at ss, in ns,
# with their delays derated as below while they are repaired
export ECO_SETUP_MARGIN = 0.3
export ECO_REPAIR_DERATE = 1.3

# Repair slew and load on nets with new cells to this share below the limits,
# in percent, for the detours of routing around the held wiring
export ECO_SLEW_MARGIN = 50
