# Top level with the ECO slice

# The top's own layout does not change, so its final files and synthesis netlist are the frozen
# top's, copied. Only the GDS is streamed again, with the ECO slice's GDS merged in and its abstract
# in the layer tech file.
ECO_TOP_WORK = $(FMT_ROOT)/build/alstonite_fmt_eco
ECO_TOP_FINAL = $(ECO_TOP_WORK)/final
ECO_TOP_SYNTH = $(ECO_TOP_WORK)/synth
ECO_TOP_COPIED = $(addprefix $(TOP_FINAL)/6_final.,odb def v spef)
TOP_SYNTH_NETLIST = $(FMT_ROOT)/build/alstonite_fmt/synth/1_synth.v

.PHONY: eco-top-final

# The stream writes its log into the log folder that the top's flow stages make, so it is made here.
eco-top-final: eco-views top-final
	@$(STAGE) $(ECO_TOP_FINAL)/6_final.stamp $(ECO_TOP_COPIED) $(TOP_SYNTH_NETLIST) -- \
	  sh -c 'set -e; \
	    mkdir -p $(ECO_TOP_FINAL) $(ECO_TOP_SYNTH); \
	    cp -p $(ECO_TOP_COPIED) $(ECO_TOP_FINAL)/; \
	    cp -p $(TOP_SYNTH_NETLIST) $(ECO_TOP_SYNTH)/1_synth.v'
	@mkdir -p $(ECO_TOP_WORK)/logs/asap7/alstonite_fmt/base
	@$(STAGE) $(ECO_TOP_FINAL)/6_final_gds.stamp $(ECO_TOP_FINAL)/6_final.def $(ECO_FINAL)/6_final.gds $(ECO_VIEWS)/fmt_slice.lef -- \
	  $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_TOP_WORK) RESULTS_DIR=$(ECO_TOP_FINAL) \
	  SLICE_VIEWS=$(ECO_VIEWS) ADDITIONAL_GDS=$(ECO_FINAL)/6_final.gds do-gds
