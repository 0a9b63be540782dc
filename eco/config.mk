# ECO slice flow settings

# Take every setting of the frozen slice, then swap in the patched sources and a work folder of
# their own, so the frozen build is never touched.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/fmt_slice/config.mk

export VERILOG_FILES = $(sort $(wildcard $(FMT_ROOT)/build/eco/src/rtl/*.sv))
export WORK_HOME = $(FMT_ROOT)/build/fmt_slice_eco
export ECO_SCRIPTS = $(FMT_ROOT)/eco

# Placement
# The new cells are placed globally to this density and padded by this many sites on either side,
# as the slice's cells were.
export ECO_PLACE_DENSITY = 0.80
export ECO_PAD_SITES = 1

# Clock
# A new register or clock gate hangs on a frozen leaf whose buffer lies within this many microns.
export ECO_CLOCK_REACH = 25

# Repair
# Slew margin in percent for the change's nets
export ECO_SLEW_MARGIN = 10
