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
  eco2-equiv eco2-lane-equiv eco2-top-equiv eco2-sim eco2-sim-reset eco2-sim-scan eco2-designs

eco2: eco2-lane eco2-top

eco2-src: $(ECO2)/src.done eco2-designs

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
ECO2_LIB := flow/eco/eco2_lib.tcl flow/lib/flow.tcl flow/lib/clock_tree.tcl flow/lib/scan_stitch.tcl flow/lib/repair.tcl

# bgs_lane
eco2-lane: $(ECO2_LANE)/final.odb $(ECO2_LANE)/final.gds $(ECO2_LANE)/final.png eco2-lane-abstract
eco2-lane-abstract: $(ECO2_LANE)/bgs_lane.lef $(ECO2_LANE)/bgs_lane.lib $(ECO2_LANE)/bgs_lane_tt.lib \
  $(ECO2_LANE)/bgs_lane_ff.lib

$(ECO2_LANE)/final.stamp: FORCE
	@$(call stamp,$@,$(addprefix $(ECO2_BASE_LANE)/,final.odb final.spef scan_chains.tsv) \
	  flow/eco/eco2_lane.tcl $(ECO2_LIB) flow/bgs_lane/setup.tcl constraints/bgs_lane.func.sdc $(HOOKS))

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

# bgs_top
# The top reads the eco2 lane's views and GDS.
eco2-top: $(ECO2_TOP)/final.odb $(ECO2_TOP)/final.gds $(ECO2_TOP)/final.png eco2-top-abstract
eco2-top-abstract: $(ECO2_TOP)/bgs_top.lef $(ECO2_TOP)/bgs_top.lib $(ECO2_TOP)/bgs_top_tt.lib \
  $(ECO2_TOP)/bgs_top_ff.lib

ECO2_LANE_VIEWS := $(addprefix $(ECO2_LANE)/,bgs_lane.lef bgs_lane.lib bgs_lane_ff.lib scan_chains.tsv)

# The change and its route, saved as a database, then the closing stage from it, so that a
# change to the closing stage does not route the change again.
$(ECO2_TOP)/eco_route.stamp: $(ECO2_LANE_VIEWS) FORCE
	@$(call stamp,$@,$(addprefix $(ECO2_BASE_TOP)/,final.odb final.spef scan_chains.tsv) $(ECO2_LANE_VIEWS) \
	  flow/eco/eco2_top.tcl $(ECO2_LIB) flow/bgs_top/setup.tcl constraints/bgs_top.func.sdc $(HOOKS))

$(ECO2_TOP)/eco_route.odb: export ECO_BASE = $(abspath $(ECO2_BASE_TOP))
$(ECO2_TOP)/eco_route.odb: export ECO_LANE = $(abspath $(ECO2_LANE))
$(ECO2_TOP)/eco_route.odb: $(ECO2_TOP)/eco_route.stamp
	$(call layout,eco,eco2_top,constraints/bgs_top.func.sdc,,$(ECO2_TOP))

$(ECO2_TOP)/eco_route.state.tcl: $(ECO2_TOP)/eco_route.odb

$(ECO2_TOP)/final.stamp: $(ECO2_TOP)/eco_route.odb $(ECO2_LANE_VIEWS) FORCE
	@$(call stamp,$@,$(addprefix $(ECO2_TOP)/,eco_route.odb eco_route.state.tcl) $(ECO2_LANE_VIEWS) \
	  flow/eco/eco2_top_close.tcl $(ECO2_LIB) flow/bgs_top/setup.tcl constraints/bgs_top.func.sdc $(HOOKS) \
	  $(ECO_HOOKS))

$(ECO2_TOP)/final.odb: export ECO_BASE = $(abspath $(ECO2_BASE_TOP))
$(ECO2_TOP)/final.odb: export ECO_LANE = $(abspath $(ECO2_LANE))
$(ECO2_TOP)/final.odb: $(ECO2_TOP)/final.stamp
	$(call layout,eco,eco2_top_close,constraints/bgs_top.func.sdc,,$(ECO2_TOP))

$(ECO2_TOP)/final.def $(ECO2_TOP)/final.v $(ECO2_TOP)/final.spef $(ECO2_TOP)/final.sdc \
  $(ECO2_TOP)/scan_chains.tsv: $(ECO2_TOP)/final.odb

$(ECO2_TOP)/final.gds: $(ECO2_TOP)/final.def $(ECO2_LANE)/final.gds $(ECO2_LANE)/bgs_lane.lef flow/lib/def2gds.py
	$(call stream,$<,$(CELL_LEFS) $(foreach macro,$(TOP_MACROS),$(PLATFORM)/lef/$(macro).lef) $(ECO2_LANE)/bgs_lane.lef,\
	  $(CELL_GDS) $(ECO2_LANE)/final.gds,$(TOP_MACROS),$@)

$(ECO2_TOP)/final.png: $(ECO2_TOP)/final.def
	$(call picture,$<,$(foreach macro,$(TOP_MACROS),$(PLATFORM)/lef/$(macro).lef) $(abspath $(ECO2_LANE)/bgs_lane.lef),$@,0.25)

$(ECO2_TOP)/abstract.sdc: constraints/bgs_top.func.sdc
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(ECO2_TOP)/bgs_top.lef $(ECO2_TOP)/bgs_top.lib $(ECO2_TOP)/bgs_top_tt.lib $(ECO2_TOP)/bgs_top_ff.lib: \
  export ECO_LANE = $(abspath $(ECO2_LANE))

$(ECO2_TOP)/bgs_top.lef $(ECO2_TOP)/bgs_top.lib &: $(ECO2_TOP)/final.odb $(ECO2_TOP)/abstract.sdc
	$(call layout,eco,revision_top_abstract,$(abspath $(ECO2_TOP)/abstract.sdc),,$(ECO2_TOP))

$(ECO2_TOP)/bgs_top_tt.lib: $(ECO2_TOP)/final.odb $(ECO2_TOP)/abstract.sdc $(ECO2_LANE)/bgs_lane_tt.lib
	$(call layout,eco,revision_top_abstract,$(abspath $(ECO2_TOP)/abstract.sdc),,$(ECO2_TOP),TT)

$(ECO2_TOP)/bgs_top_ff.lib: $(ECO2_TOP)/final.odb $(ECO2_TOP)/abstract.sdc $(ECO2_LANE)/bgs_lane_ff.lib
	$(call layout,eco,revision_top_abstract,$(abspath $(ECO2_TOP)/abstract.sdc),,$(ECO2_TOP),FF)

# equivalence of both layouts with the patched RTL
include tools/eqcheck/top_equiv.mk

eco2-equiv: eco2-lane-equiv eco2-top-equiv

ECO2_TOP_LIBS := $(STD_LIBS) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib)

eco2-lane-equiv: $(ECO2_LANE)/final.v $(ECO2_LANE)/synth.v
	@$(call lane_equivalence,$(ECO2_LANE)/final.v,$(STD_LIBS) $(LIB_DIR)/fakeram_256x64.lib,$(ECO2)/equiv/bgs_lane,\
	  $(ECO2_LANE_RTL),constraints/bgs_lane.func.sdc,$(ECO2_LANE)/synth.v)

eco2-top-equiv: $(ECO2_TOP)/final.v $(ECO2_TOP)/synth.v
	@$(call top_equivalence,$(ECO2_TOP)/final.v,$(ECO2_TOP_LIBS),$(ECO2)/equiv/bgs_top,\
	  $(ECO2_TOP_RTL) $(ECO2_LANE_BOX_RTL),constraints/bgs_top.func.sdc,$(ECO2_TOP)/synth.v)

# gate-level checks on the eco2 netlists
# The reset check runs the patched RTL, the synthesized and the final netlists of both levels,
# and the scan shift goes through every chain of the final netlists.
eco2-sim: eco2-sim-reset eco2-sim-scan

ECO2_LANE_RESET := $(ECO2_LANE_RTL) tb/models/fakeram_256x64.sv $(SEQ_MODEL) tb/gate/bgs_lane_reset_tb.sv
ECO2_TOP_RESET := $(addprefix $(ECO2_SRC)/,$(COMMON_RTL) $(filter-out $(COMMON_RTL),$(LANE_RTL) $(TOP_RTL))) \
  $(wildcard tb/models/*.sv) $(SEQ_MODEL) tb/gate/bgs_top_reset_tb.sv
ECO2_RESET_RUNS := lane_rtl lane_synth lane_final top_rtl top_synth top_final

eco2-sim-reset: $(SIM)/cells/models.f $(ECO2_LANE)/synth.v $(ECO2_TOP)/synth.v $(ECO2_LANE)/final.v $(ECO2_TOP)/final.v
	@mkdir -p $(ECO2_SIM)/reset
	@printf '%s\n' $(ECO2_LANE_RESET) > $(ECO2_SIM)/reset/lane_rtl.f
	@printf '%s\n' $(ECO2_TOP_RESET) > $(ECO2_SIM)/reset/top_rtl.f
	@for stage in synth final; do \
	  printf '%s\n' $(ECO2_LANE)/$$stage.v tb/models/fakeram_256x64.sv tb/gate/bgs_lane_reset_tb.sv | \
	    cat $(SIM)/cells/models.f - > $(ECO2_SIM)/reset/lane_$$stage.f; \
	  printf '%s\n' $(ECO2_LANE)/$$stage.v $(ECO2_TOP)/$$stage.v $(wildcard tb/models/*.sv) tb/gate/bgs_top_reset_tb.sv | \
	    cat $(SIM)/cells/models.f - > $(ECO2_SIM)/reset/top_$$stage.f; \
	done
	@$(call checked,$(ECO2_SIM)/reset/lane_rtl.log,$(call simulate,$(ECO2_SIM)/reset/lane_rtl.f,bgs_lane_reset_tb))
	@$(call checked,$(ECO2_SIM)/reset/top_rtl.log,$(call simulate,$(ECO2_SIM)/reset/top_rtl.f,bgs_top_reset_tb))
	@$(foreach run,lane_synth lane_final,$(call checked,$(ECO2_SIM)/reset/$(run).log,\
	  $(call simulate,$(ECO2_SIM)/reset/$(run).f,bgs_lane_reset_tb,$(NETLIST_SIM_OPTIONS)));)
	@$(foreach run,top_synth top_final,$(call checked,$(ECO2_SIM)/reset/$(run).log,\
	  $(call simulate,$(ECO2_SIM)/reset/$(run).f,bgs_top_reset_tb,$(NETLIST_SIM_OPTIONS)));)
	@tclsh scripts/sim_summary.tcl eco2-sim-reset RESET-CHECK $(foreach run,$(ECO2_RESET_RUNS),$(ECO2_SIM)/reset/$(run).log)

eco2-sim-scan: $(SIM)/cells/models.f $(ECO2_LANE)/final.v $(ECO2_TOP)/final.v
	@mkdir -p $(ECO2_SIM)/scan/bgs_lane $(ECO2_SIM)/scan/bgs_top
	@$(call checked,$(ECO2_SIM)/scan/bgs_lane.log,$(call scan_run,bgs_lane,4,$(ECO2_LANE)/scan_chains.tsv,\
	  $(ECO2_LANE)/final.v,$(ECO2_SIM)/scan/bgs_lane))
	@$(call checked,$(ECO2_SIM)/scan/bgs_top.log,$(call scan_run,bgs_top,22,$(ECO2_TOP)/scan_chains.tsv,\
	  $(ECO2_LANE)/final.v $(ECO2_TOP)/final.v,$(ECO2_SIM)/scan/bgs_top,$(ECO2_LANE)/scan_chains.tsv))
	@tclsh scripts/sim_summary.tcl eco2-sim-scan SCAN-CHECK $(ECO2_SIM)/scan/bgs_lane.log $(ECO2_SIM)/scan/bgs_top.log

# design files for sign-off, with the sources of the patched copy
eco2-designs: $(ECO2)/bgs_lane.json $(ECO2)/bgs_top.json

$(ECO2)/%.json: $(ECO2)/src.done eco/eco2/design_paths.py
	$(PYTHON_EXE) eco/eco2/design_paths.py $(ECO2_SRC)/designs/$*.json $(ECO2_SRC) > $@
