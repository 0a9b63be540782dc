# Slice flow settings

export DESIGN_NAME = fmt_slice
export PLATFORM = asap7

FMT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FMT_FLOW = $(FMT_ROOT)/flow
export WORK_HOME = $(FMT_ROOT)/build/fmt_slice

# Sources
# Synthesis elaborates from fmt_slice down, so the spine's files in rtl/ are read but never built.
export SYNTH_HDL_FRONTEND = slang
# The banks are macros, so every array in the RTL is registers. Memory inference would merge the
# read-ahead entries, each on its own gated clock, into one memory that no pass can map.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export VERILOG_FILES = $(sort $(wildcard $(FMT_ROOT)/rtl/*.sv))
export SDC_FILE = $(FMT_ROOT)/constraints/fmt_slice_func.sdc
export SHIFT_SDC_FILE = $(FMT_ROOT)/constraints/fmt_slice_shift.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
# No adder map and no ABC pass inside synth, so the flow's ABC speed script maps all logic at the slow corner.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 998
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_CANONICALIZE_TCL = $(FMT_FLOW)/synth_keep.tcl

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
# The platform assigns this list after the design's settings, so it needs override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Corners of the own stages
export CORNERS = ss ff
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical corner, for the slice's timing view only
export TT_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline
# Fixed at RTL freeze to what the floorplan derives from the netlist for the target utilization. Left
# empty, the floorplan derives it again.
export SLICE_DIE = 0 0 103.68 125.28
export UTILIZATION_TARGET = 48
export UTILIZATION_TOLERANCE = 4
export ECO_CELLS = 2000

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Reserved M6 bands, repeating from the slice origin
export M6_BAND_PERIOD = 8.64
export M6_BAND_TRACKS = 45

# Placement
export PLACE_DENSITY = 0.62

# Scan
export SCAN_CHAINS = 10
export SCAN_CHAIN_LIMIT = 1000
export SCAN_PORT_OFFSET = 0

# Views for the top
# The placed views serve the top's synthesis and placement, and the final views its back end and
# sign-off, so each set has its own folder.
export SLICE_VIEW_STAGE = 3_3_repair
export SLICE_VIEW_DIR = $(WORK_HOME)/views_placed

# ---------------------------------------------------------------------------
# Back end: clock tree, routing, final database and final views

# Clock tree
# Clock wires are estimated on M5, which is what the tree is routed on, instead of the platform's 51 ohm/um.
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_WIRE_LAYER = M5

# The banks need 50 ps of hold on writes, so their clock pins lead the packer's registers by this much (ps, SS).
export BANK_CLOCK_LEAD = 50
export BANK_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# Timing repair after the tree, in ps
# Extraction took 5 to 7 ps of hold from the global-route estimate, flat timing of the chip sees a
# slice's hold 4 to 6 ps worse again, and the planned change's registers will load the routed tree,
# so repair aims 18 ps above zero.
export SETUP_MARGIN = 0
export HOLD_MARGIN = 18

# The kit's hold buffers are barred with the other weak cells, but hold repair may use them. Scan
# shift alone needs about 1,600 hold fixes, and a plain buffer gives too little delay for each.
export HOLD_BUFFERS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Setup repair on the routed database, in ps
# The stage swaps cells of paths below this slack to SLVT, which moves no wire. Flat timing of the
# chip read the slice's worst setup path 6.1 ps worse than the slice alone, so the margin is 12.
export ROUTED_SETUP_MARGIN = 12

# Final database and GDS
export FINAL_DIR = $(WORK_HOME)/final

# Timing views
# Boundary arcs are measured at these slews at clk and at the inputs (ps), and these output loads (fF).
# The top drives the slice's pins at 20 to 170 ps, and each input's own slew limit lies near 310 ps.
export VIEW_CLOCK_SLEWS = 5 40 100 200
export VIEW_DATA_SLEWS = 5 40 100 200 300
export VIEW_LOADS = 1.44 2.88 5.76 11.52 23.04 46.08 92.16
