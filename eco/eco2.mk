# Revision eco2: the base with ECO 2 (luma bandwidth floor), made on the routed base layouts

ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_LANE := $(ECO2)/bgs_lane
ECO2_TOP := $(ECO2)/bgs_top
ECO2_SIM := $(ECO2)/sims

# patched copy of the sources
ECO2_DIRS := rtl model doc tb designs tests
ECO2_LANE_RTL := $(addprefix $(ECO2_SRC)/,$(LANE_RTL))
ECO2_TOP_RTL := $(addprefix $(ECO2_SRC)/,$(TOP_RTL))
ECO2_LANE_BOX_RTL := $(addprefix $(ECO2_SRC)/,$(LANE_BOX_RTL))

.PHONY: eco2 eco2-src eco2-lane-synth eco2-lane eco2-lane-abstract eco2-top-synth eco2-top \
  eco2-equiv eco2-lane-equiv eco2-top-equiv eco2-sim eco2-sim-reset eco2-sim-scan

eco2: eco2-lane eco2-top

eco2-src: $(ECO2)/src.done

$(ECO2)/src.stamp: FORCE
	@$(call stamp,$@,eco/eco2/patch.diff $(sort $(shell find $(ECO2_DIRS) -type f)))

$(ECO2)/src.done: $(ECO2)/src.stamp
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_DIRS) $(ECO2_SRC)/
	patch -p1 -s -d $(ECO2_SRC) < eco/eco2/patch.diff
	touch $@

$(ECO2_LANE_RTL) $(ECO2_TOP_RTL): $(ECO2)/src.done

# synthesis of the patched RTL, for the equivalence hints and sign-off
eco2-lane-synth: $(ECO2_LANE)/synth.v
eco2-top-synth: $(ECO2_TOP)/synth.v

$(ECO2_LANE)/synth.stamp: $(ECO2)/src.done FORCE
	@$(call stamp,$@,$(ECO2_LANE_RTL) tools/synth.tcl constraints/bgs_lane.func.sdc,$(STD_LIBS) $(TOOL_VERSIONS))

$(ECO2_LANE)/synth.v: $(ECO2_LANE)/synth.stamp
	$(call synthesize,bgs_lane,constraints/bgs_lane.func.sdc,$(ECO2_LANE_RTL),\
	  $(STD_LIBS) $(LIB_DIR)/fakeram_256x64.lib,,$(ECO2_LANE))
	@grep -E '^(cells|registers|area|worst slack)' $(ECO2_LANE)/synth.results.rpt

$(ECO2_TOP)/synth.stamp: $(ECO2)/src.done FORCE
	@$(call stamp,$@,$(ECO2_TOP_RTL) $(ECO2_LANE_BOX_RTL) tools/synth.tcl constraints/bgs_top.func.sdc,$(STD_LIBS) $(TOOL_VERSIONS))

$(ECO2_TOP)/synth.v: $(ECO2_TOP)/synth.stamp
	$(call synthesize,bgs_top,constraints/bgs_top.func.sdc,$(ECO2_TOP_RTL) $(ECO2_LANE_BOX_RTL),\
	  $(STD_LIBS) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib),bgs_lane,$(ECO2_TOP))
	@grep -E '^(cells|registers|area|worst slack)' $(ECO2_TOP)/synth.results.rpt

# base layouts
# The ECO runs on the routed base databases. ECO2_BASE_LANE and ECO2_BASE_TOP may name a
# copy of them, taken while the base is being rebuilt.
ECO2_BASE_LANE ?= $(LANE)
ECO2_BASE_TOP ?= $(TOP)
ECO2_LIB := flow/eco/eco2_lib.tcl

# bgs_lane
eco2-lane: $(ECO2_LANE)/final.odb $(ECO2_LANE)/final.gds $(ECO2_LANE)/final.png eco2-lane-abstract
eco2-lane-abstract: $(ECO2_LANE)/bgs_lane.lef $(ECO2_LANE)/bgs_lane.lib $(ECO2_LANE)/bgs_lane_tt.lib \
  $(ECO2_LANE)/bgs_lane_ff.lib

$(ECO2_LANE)/final.stamp: FORCE
	@$(call stamp,$@,$(addprefix $(ECO2_BASE_LANE)/,final.odb final.spef scan_chains.tsv) \
	  flow/eco/eco2_lane.tcl $(ECO2_LIB) $(FLOW_LIB) flow/bgs_lane/setup.tcl constraints/bgs_lane.func.sdc $(HOOKS))

$(ECO2_LANE)/final.odb: export ECO_BASE = $(abspath $(ECO2_BASE_LANE))
$(ECO2_LANE)/final.odb: $(ECO2_LANE)/final.stamp
	$(call layout,eco,eco2_lane,constraints/bgs_lane.func.sdc,,$(ECO2_LANE))

$(ECO2_LANE)/final.def $(ECO2_LANE)/final.v $(ECO2_LANE)/final.spef $(ECO2_LANE)/final.sdc \
  $(ECO2_LANE)/scan_chains.tsv: $(ECO2_LANE)/final.odb

$(ECO2_LANE)/final.gds: $(ECO2_LANE)/final.def flow/lib/def2gds.py
	$(call stream,$<,$(LANE_LEFS),$(CELL_GDS),fakeram_256x64,$@)

$(ECO2_LANE)/final.png: $(ECO2_LANE)/final.def
	$(call picture,$<,$(PLATFORM)/lef/fakeram_256x64.lef,$@,0.1)

# The views are written by the base's abstract step, one corner a session, from the
# SDC without the driving cell.
$(ECO2_LANE)/abstract.sdc: constraints/bgs_lane.func.sdc
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(ECO2_LANE)/bgs_lane.lef $(ECO2_LANE)/bgs_lane.lib &: $(ECO2_LANE)/final.odb $(ECO2_LANE)/abstract.sdc
	$(call layout,bgs_lane,abstract,$(abspath $(ECO2_LANE)/abstract.sdc),,$(ECO2_LANE))

$(ECO2_LANE)/bgs_lane_tt.lib: $(ECO2_LANE)/final.odb $(ECO2_LANE)/abstract.sdc
	$(call layout,bgs_lane,abstract,$(abspath $(ECO2_LANE)/abstract.sdc),,$(ECO2_LANE),TT)

$(ECO2_LANE)/bgs_lane_ff.lib: $(ECO2_LANE)/final.odb $(ECO2_LANE)/abstract.sdc
	$(call layout,bgs_lane,abstract,$(abspath $(ECO2_LANE)/abstract.sdc),,$(ECO2_LANE),FF)
