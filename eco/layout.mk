# ECO layout settings

# Placement
# The new cells are placed in the zone within ECO_ROW_REACH um of the macro row's outline, which
# holds the ECO area (12.8 um deep below the row) and two more rows of bins below it. They are
# placed globally to this density and padded by this many sites on either side, as the slice's
# cells were.
export ECO_ROW_REACH = 15
export ECO_PLACE_DENSITY = 0.70
export ECO_PAD_SITES = 1

# Routing
# A frozen net whose wire crosses a new cell on one of these layers is routed again with the change.
export ECO_CROSSING_LAYERS = M1 M2

# Clock
# A new register or clock gate hangs on a frozen leaf whose buffer lies within this many microns.
export ECO_CLOCK_REACH = 25
# A new clock gate hangs on a net of the ungated tree with a frozen load within ECO_GATE_REACH
# microns, and a net takes at most ECO_TAPS_PER_NET new gates.
export ECO_GATE_REACH = 25
export ECO_TAPS_PER_NET = 2
# A gate that a net in reach would clock too early hangs on it through a buffer of this kind.
export ECO_CLOCK_DELAY = BUFx2_ASAP7_75t_R
# A new clock gate that drives more than one buffer takes the size ECO_CLOCK_GATE.
export ECO_CLOCK_GATE = ICGx4_ASAP7_75t_R

# Repair
# Slew margin in percent for the change's nets
export ECO_SLEW_MARGIN = 10

# Location rule
# Name patterns of the change's cells that may lie away from the banks, each with its reason in the
# specification: the routed repair's hold buffers on frozen paths (eco_hold_*).
export ECO_LOCATION_EXCEPTIONS = eco_hold_*
