# ECO slice flow settings

# Take every setting of the frozen slice, then swap in the patched sources and a work folder of
# their own, so the frozen build is never touched.
ECO_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(ECO_DIR)../flow/fmt_slice/config.mk

export VERILOG_FILES = $(sort $(wildcard $(FMT_ROOT)/build/eco/src/rtl/*.sv))
export WORK_HOME = $(FMT_ROOT)/build/fmt_slice_eco
export ECO_SCRIPTS = $(FMT_ROOT)/eco

# Layout settings of the change, in a file of their own, so that a change to them starts the ECO
# again from its layout stage and not from its synthesis
include $(ECO_DIR)layout.mk
