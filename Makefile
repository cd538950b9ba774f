# Zebulon-BGS implementation flow

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 6
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM

include tools/tools.mk

# libraries
# SS corner, RVT and LVT. The macros' views come last.
STD_LIBS := $(sort $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(filter-out %250407.lib.gz,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))))
LANE_MACROS := fakeram_256x64
TOP_MACROS := fakeram_256x128 fakeram7_64x256

# sources
COMMON_RTL := $(sort $(wildcard rtl/common/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lane/*.sv)))
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))
LANE_BOX_RTL := $(sort $(wildcard rtl/lane/*_pkg.sv)) rtl/lane/bgs_lane.sv
FLOW_LIB := flow/lib/flow.tcl flow/lib/scan_swap.tcl flow/lib/scan_stitch.tcl flow/lib/clock_tree.tcl flow/lib/repair.tcl

LANE := build/bgs_lane
TOP := build/bgs_top
HANDOFF := build/handoff

# GDS merge
# Cell layouts come from the platform. The SRAM macros have none there and keep the pins
# of their LEF.
KLAYOUT_TECH := $(PLATFORM)/KLayout/asap7.lyt
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LANE_LEFS := $(CELL_LEFS) $(PLATFORM)/lef/fakeram_256x64.lef
TOP_LEFS = $(CELL_LEFS) $(foreach macro,$(TOP_MACROS),$(PLATFORM)/lef/$(macro).lef) $(LANE)/bgs_lane.lef

# $(call stream,DEF,LEFS,GDS_FILES,EMPTY_CELLS,GDS)
stream = $(call logged,$(basename $(5)).stream.log,\
  GDS_TECH='$(KLAYOUT_TECH)' GDS_DEF='$(1)' GDS_LEFS='$(2)' GDS_CELLS='$(3)' \
  GDS_ALLOW_EMPTY='^($(subst $(eval) ,|,$(strip $(4))))$$' GDS_OUT='$(5)' $(PYTHON_EXE) flow/lib/def2gds.py)

# Content stamps: a stamp file is rewritten only when the hash of its inputs changes, so a
# stage reruns on a changed input and never on a touched one.
# The new stamp is written under a name of the shell's own, so two makes that check the
# same stamp at once (make signoff runs steps side by side) never remove each other's file.
# $(call stamp,STAMP,FILES,TEXT)
stamp = mkdir -p $(dir $(1)) && { sha256sum $(2); echo '$(3)'; } > $(1).new.$$$$ && \
  if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi

.PHONY: all lane-synth lane-floorplan lane-pdn lane-place lane-scan lane-clock lane-hold lane-groute \
  lane-route lane-repair lane-final lane-abstract top-synth top-floorplan \
  top-pdn top-place top-scan top-clock top-hold top-groute top-route top-repair top-final top-abstract handoff \
  signoff signoff-steps signoff-handoff signoff-scripts-base own-checks revision-checks ci-flow \
  clean-flow FORCE

all: lane-place top-place

# bgs_lane
lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/floorplan.odb
lane-pdn: $(LANE)/pdn.odb
lane-place: $(LANE)/place.odb $(LANE)/place.png
lane-scan: $(LANE)/scan.odb
lane-clock: $(LANE)/clock.odb
lane-hold: $(LANE)/hold.odb
lane-groute: $(LANE)/groute.odb
lane-route: $(LANE)/route.odb
lane-repair: $(LANE)/repair.odb
lane-final: $(LANE)/final.odb $(LANE)/final.gds $(LANE)/final.png
lane-abstract: $(LANE)/bgs_lane.lef $(LANE)/bgs_lane.lib $(LANE)/bgs_lane_tt.lib $(LANE)/bgs_lane_ff.lib

$(LANE)/synth.stamp: FORCE
	@$(call stamp,$@,$(LANE_RTL) tools/synth.tcl constraints/bgs_lane.func.sdc,$(STD_LIBS) $(TOOL_VERSIONS))

$(LANE)/synth.v: $(LANE)/synth.stamp
	$(call synthesize,bgs_lane,constraints/bgs_lane.func.sdc,$(LANE_RTL),\
	  $(STD_LIBS) $(LIB_DIR)/fakeram_256x64.lib,,$(LANE))
	@grep -E '^(cells|registers|area|worst slack)' $(LANE)/synth.results.rpt

$(LANE)/floorplan.stamp: $(LANE)/synth.v FORCE
	@$(call stamp,$@,$< $(FLOW_LIB) flow/bgs_lane/setup.tcl flow/bgs_lane/floorplan.tcl constraints/bgs_lane.func.sdc)

$(LANE)/pdn.stamp: $(LANE)/floorplan.odb FORCE
	@$(call stamp,$@,$< $(FLOW_LIB) flow/bgs_lane/setup.tcl flow/bgs_lane/pdn.tcl)

$(LANE)/place.stamp: $(LANE)/pdn.odb FORCE
	@$(call stamp,$@,$< $(FLOW_LIB) flow/bgs_lane/setup.tcl flow/bgs_lane/eco.tcl flow/bgs_lane/place.tcl constraints/bgs_lane.func.sdc constraints/bgs_lane.shift.sdc $(HOOKS))

$(LANE)/scan_chains.tsv: $(LANE)/scan.odb

$(LANE)/scan.stamp: $(LANE)/place.odb FORCE
	@$(call stamp,$@,$< $(FLOW_LIB) flow/bgs_lane/setup.tcl flow/bgs_lane/scan.tcl constraints/bgs_lane.func.sdc constraints/bgs_lane.shift.sdc)

$(LANE)/clock.stamp: $(LANE)/scan.odb FORCE
	@$(call stamp,$@,$< $(FLOW_LIB) flow/bgs_lane/setup.tcl flow/bgs_lane/clock.tcl constraints/bgs_lane.func.sdc)

$(LANE)/hold.stamp: $(LANE)/clock.odb FORCE
	@$(call stamp,$@,$< $(FLOW_LIB) flow/bgs_lane/setup.tcl flow/bgs_lane/hold.tcl constraints/bgs_lane.func.sdc)

$(LANE)/groute.stamp: $(LANE)/hold.odb FORCE
	@$(call stamp,$@,$< $(FLOW_LIB) flow/bgs_lane/setup.tcl flow/bgs_lane/groute.tcl constraints/bgs_lane.func.sdc)

$(LANE)/route.stamp: $(LANE)/groute.odb FORCE
	@$(call stamp,$@,$< $(FLOW_LIB) flow/bgs_lane/setup.tcl flow/bgs_lane/route.tcl)

$(LANE)/repair.stamp: $(LANE)/route.odb FORCE
	@$(call stamp,$@,$< $(FLOW_LIB) flow/bgs_lane/setup.tcl flow/bgs_lane/repair.tcl constraints/bgs_lane.func.sdc constraints/bgs_lane.shift.sdc)

$(LANE)/final.stamp: $(LANE)/repair.odb FORCE
	@$(call stamp,$@,$< $(FLOW_LIB) flow/bgs_lane/setup.tcl flow/bgs_lane/final.tcl constraints/bgs_lane.func.sdc constraints/bgs_lane.shift.sdc $(HOOKS))

$(LANE)/abstract.stamp: $(LANE)/final.odb FORCE
	@$(call stamp,$@,$< $(LANE)/final.spef $(FLOW_LIB) flow/bgs_lane/setup.tcl flow/bgs_lane/abstract.tcl constraints/bgs_lane.func.sdc)

$(LANE)/%.odb: $(LANE)/%.stamp
	$(call layout,bgs_lane,$*,constraints/bgs_lane.func.sdc,$(abspath $(LANE)/synth.v),$(LANE))

$(LANE)/netlist.v: $(LANE)/place.odb
	$(call layout,bgs_lane,netlist,constraints/bgs_lane.func.sdc,,$(LANE))

# The lane's abstract is written from an SDC without the driving cell, which would otherwise
# be counted into every arc of the timing model.
$(LANE)/abstract.sdc: constraints/bgs_lane.func.sdc
	grep -v '^set_driving_cell' $< > $@

$(LANE)/bgs_lane.lef $(LANE)/bgs_lane.lib &: $(LANE)/abstract.stamp $(LANE)/abstract.sdc
	$(call layout,bgs_lane,abstract,$(abspath $(LANE)/abstract.sdc),,$(LANE))

# Typical and fast models for the top's sign-off, each from a session of its own
$(LANE)/bgs_lane_tt.lib: $(LANE)/abstract.stamp $(LANE)/abstract.sdc
	$(call layout,bgs_lane,abstract,$(abspath $(LANE)/abstract.sdc),,$(LANE),TT)

$(LANE)/bgs_lane_ff.lib: $(LANE)/abstract.stamp $(LANE)/abstract.sdc
	$(call layout,bgs_lane,abstract,$(abspath $(LANE)/abstract.sdc),,$(LANE),FF)

$(LANE)/place.png: $(LANE)/place.def
	$(call picture,$<,$(PLATFORM)/lef/fakeram_256x64.lef,$@,0.1)

$(LANE)/place.def: $(LANE)/place.odb

$(LANE)/final.def $(LANE)/final.v $(LANE)/final.spef $(LANE)/final.sdc: $(LANE)/final.odb

$(LANE)/final.gds: $(LANE)/final.def flow/lib/def2gds.py
	$(call stream,$<,$(LANE_LEFS),$(CELL_GDS),fakeram_256x64,$@)

$(LANE)/final.png: $(LANE)/final.def
	$(call picture,$<,$(PLATFORM)/lef/fakeram_256x64.lef,$@,0.1)

# bgs_top
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb $(TOP)/place.png
top-scan: $(TOP)/scan.odb
top-clock: $(TOP)/clock.odb
top-hold: $(TOP)/hold.odb
top-groute: $(TOP)/groute.odb
top-route: $(TOP)/route.odb
top-repair: $(TOP)/repair.odb
top-final: $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.png
top-abstract: $(TOP)/bgs_top.lef $(TOP)/bgs_top.lib $(TOP)/bgs_top_tt.lib $(TOP)/bgs_top_ff.lib

# The lane is a black box in the top's synthesis; its ports come from its RTL.
$(TOP)/synth.stamp: FORCE
	@$(call stamp,$@,$(TOP_RTL) $(LANE_BOX_RTL) tools/synth.tcl constraints/bgs_top.func.sdc,$(STD_LIBS) $(TOOL_VERSIONS))

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,bgs_top,constraints/bgs_top.func.sdc,$(TOP_RTL) $(LANE_BOX_RTL),\
	  $(STD_LIBS) $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib),bgs_lane,$(TOP))
	@grep -E '^(cells|registers|area|worst slack)' $(TOP)/synth.results.rpt

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(LANE)/bgs_lane.lef $(LANE)/bgs_lane.lib FORCE
	@$(call stamp,$@,$(TOP)/synth.v $(LANE)/bgs_lane.lef $(LANE)/bgs_lane.lib $(FLOW_LIB) flow/bgs_top/setup.tcl flow/bgs_top/floorplan.tcl constraints/bgs_top.func.sdc)

$(TOP)/pdn.stamp: $(TOP)/floorplan.odb FORCE
	@$(call stamp,$@,$< $(FLOW_LIB) flow/bgs_top/setup.tcl flow/bgs_top/pdn.tcl)

$(TOP)/place.stamp: $(TOP)/pdn.odb FORCE
	@$(call stamp,$@,$< $(FLOW_LIB) flow/bgs_top/setup.tcl flow/bgs_top/place.tcl constraints/bgs_top.func.sdc constraints/bgs_top.shift.sdc $(HOOKS))

$(TOP)/scan.stamp: $(TOP)/place.odb $(LANE)/scan_chains.tsv FORCE
	@$(call stamp,$@,$< $(LANE)/scan_chains.tsv $(FLOW_LIB) flow/bgs_top/setup.tcl flow/bgs_top/scan.tcl constraints/bgs_top.func.sdc constraints/bgs_top.shift.sdc)

$(TOP)/clock.stamp: $(TOP)/scan.odb FORCE
	@$(call stamp,$@,$< $(FLOW_LIB) flow/bgs_top/setup.tcl flow/bgs_top/clock.tcl constraints/bgs_top.func.sdc)

$(TOP)/hold.stamp: $(TOP)/clock.odb $(LANE)/bgs_lane_ff.lib FORCE
	@$(call stamp,$@,$< $(LANE)/bgs_lane_ff.lib $(FLOW_LIB) flow/bgs_top/setup.tcl flow/bgs_top/hold.tcl constraints/bgs_top.func.sdc)

$(TOP)/groute.stamp: $(TOP)/hold.odb FORCE
	@$(call stamp,$@,$< $(FLOW_LIB) flow/bgs_top/setup.tcl flow/bgs_top/groute.tcl constraints/bgs_top.func.sdc $(HOOKS))

$(TOP)/route.stamp: $(TOP)/groute.odb FORCE
	@$(call stamp,$@,$< $(FLOW_LIB) flow/bgs_top/setup.tcl flow/bgs_top/route.tcl)

$(TOP)/repair.stamp: $(TOP)/route.odb FORCE
	@$(call stamp,$@,$< $(FLOW_LIB) flow/bgs_top/setup.tcl flow/bgs_top/repair.tcl constraints/bgs_top.func.sdc constraints/bgs_top.shift.sdc)

$(TOP)/final.stamp: $(TOP)/repair.odb FORCE
	@$(call stamp,$@,$< $(FLOW_LIB) flow/bgs_top/setup.tcl flow/bgs_top/final.tcl constraints/bgs_top.func.sdc constraints/bgs_top.shift.sdc $(HOOKS))

$(TOP)/%.odb: $(TOP)/%.stamp
	$(call layout,bgs_top,$*,constraints/bgs_top.func.sdc,$(abspath $(TOP)/synth.v),$(TOP))

$(TOP)/place.def: $(TOP)/place.odb

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef $(TOP)/final.sdc: $(TOP)/final.odb

# The floorplan writes the L outline for the later sessions.
$(TOP)/outline.tcl: $(TOP)/floorplan.odb

# The lanes take their layout from the lane's own GDS.
$(TOP)/final.gds: $(TOP)/final.def $(LANE)/final.gds $(LANE)/bgs_lane.lef flow/lib/def2gds.py
	$(call stream,$<,$(TOP_LEFS),$(CELL_GDS) $(LANE)/final.gds,$(TOP_MACROS),$@)

$(TOP)/final.png: $(TOP)/final.def
	$(call picture,$<,$(foreach macro,$(TOP_MACROS),$(PLATFORM)/lef/$(macro).lef) $(abspath $(LANE)/bgs_lane.lef),$@,0.25)

$(TOP)/place.png: $(TOP)/place.def
	$(call picture,$<,$(foreach macro,$(TOP_MACROS),$(PLATFORM)/lef/$(macro).lef) $(abspath $(LANE)/bgs_lane.lef),$@,0.25)

$(TOP)/abstract.stamp: $(TOP)/final.odb FORCE
	@$(call stamp,$@,$< $(TOP)/final.spef $(FLOW_LIB) flow/bgs_top/setup.tcl flow/bgs_top/abstract.tcl constraints/bgs_top.func.sdc)

$(TOP)/abstract.sdc: constraints/bgs_top.func.sdc
	grep -v '^set_driving_cell' $< > $@

$(TOP)/bgs_top.lef $(TOP)/bgs_top.lib &: $(TOP)/abstract.stamp $(TOP)/abstract.sdc
	$(call layout,bgs_top,abstract,$(abspath $(TOP)/abstract.sdc),,$(TOP))

$(TOP)/bgs_top_tt.lib: $(TOP)/abstract.stamp $(TOP)/abstract.sdc $(LANE)/bgs_lane_tt.lib
	$(call layout,bgs_top,abstract,$(abspath $(TOP)/abstract.sdc),,$(TOP),TT)

$(TOP)/bgs_top_ff.lib: $(TOP)/abstract.stamp $(TOP)/abstract.sdc $(LANE)/bgs_lane_ff.lib
	$(call layout,bgs_top,abstract,$(abspath $(TOP)/abstract.sdc),,$(TOP),FF)

# hand-off views
# The extraction rules hold one process corner, so the SPEF of every corner is the same
# extraction under the corner's name. The SDC of each mode goes as written, beside the SDC
# of the final session.
HANDOFF_VIEWS := .gds .lef _ss.lib _tt.lib _ff.lib .v _ss.spef _tt.spef _ff.spef .sdc .func.sdc .shift.sdc

# $(call handoff_source,LEVEL,BUILD_DIR,VIEW)
handoff_source = $(strip \
  $(if $(filter .gds,$(3)),$(2)/final.gds) \
  $(if $(filter .lef,$(3)),$(2)/$(1).lef) \
  $(if $(filter _ss.lib,$(3)),$(2)/$(1).lib) \
  $(if $(filter _tt.lib _ff.lib,$(3)),$(2)/$(1)$(3)) \
  $(if $(filter .v,$(3)),$(2)/final.v) \
  $(if $(filter %.spef,$(3)),$(2)/final.spef) \
  $(if $(filter .sdc,$(3)),$(2)/final.sdc) \
  $(if $(filter .func.sdc .shift.sdc,$(3)),constraints/$(1)$(3)))

# $(call handoff_file,FILE,SOURCE)
define handoff_file
$(1): $(2)
HANDOFF_SOURCE.$(1) := $(2)
endef

# $(call handoff_views,LEVEL,BUILD_DIR,HANDOFF_DIR,VIEWS)
define handoff_views
$(foreach view,$(4),$(eval $(call handoff_file,$(3)/$(1)$(view),$(call handoff_source,$(1),$(2),$(view)))))
$(3)/MANIFEST: $(addprefix $(3)/$(1),$(4))
HANDOFF_FILES += $(addprefix $(3)/$(1),$(4)) $(3)/MANIFEST
HANDOFF_MANIFESTS += $(3)/MANIFEST
endef

# base levels, rebuilt first where out of date
$(foreach level,bgs_lane bgs_top,$(eval $(call handoff_views,$(level),build/$(level),$(HANDOFF)/$(level),$(HANDOFF_VIEWS))))

# revisions
# A revision level is handed off only once its own build exists (make eco1, make eco2), so
# the base's hand-off from a clean checkout never waits on an ECO stage. From then on its
# views are kept up to date by its own rules, as the base's are. Every view that is not there
# is listed when the hand-off ends.
# $(call handoff_built,LEVEL,BUILD_DIR)
handoff_built = $(foreach view,$(HANDOFF_VIEWS),$(if $(wildcard $(call handoff_source,$(1),$(2),$(view))),$(view)))

# $(call handoff_revision,REVISION,LEVEL,VIEWS)
define handoff_revision
$(call handoff_views,$(2),build/$(1)/$(2),$(HANDOFF)/$(1)/$(2),$(3))
HANDOFF_MISSING += $(foreach view,$(filter-out $(3),$(HANDOFF_VIEWS)),$(call handoff_source,$(2),build/$(1)/$(2),$(view)))
endef

$(foreach revision,eco1 eco2,$(foreach level,bgs_lane bgs_top,\
  $(eval HANDOFF_BUILT := $(call handoff_built,$(level),build/$(revision)/$(level)))\
  $(if $(filter-out .func.sdc .shift.sdc,$(HANDOFF_BUILT)),\
    $(eval $(call handoff_revision,$(revision),$(level),$(HANDOFF_BUILT))),\
    $(eval HANDOFF_MISSING += build/$(revision)/$(level)))))

$(HANDOFF)/%:
	install -D -m 644 $< $@

# One line a file: name, SHA-256, size in bytes and the file it was copied from
$(HANDOFF_MANIFESTS): %/MANIFEST:
	@set -e; { $(foreach file,$^,hash=$$(sha256sum < $(file)); size=$$(stat -c %s $(file)); \
	  printf '%s\t%s\t%s\t%s\n' $(notdir $(file)) $${hash%% *} $$size $(HANDOFF_SOURCE.$(file));) } > $@

handoff: $(HANDOFF_FILES)
	@$(foreach missing,$(HANDOFF_MISSING),echo "handoff: not built, left out: $(missing)";) true

# sign-off
# Every level of every revision is built to GDS: the base first, then eco1 and eco2 on the
# routed base. The whole sign-off runs form one chain, each waiting for the one before
# (bgs_lane, bgs_top, then each revision's lane and top), so that only one runs at a time
# and each top finds its lane's run for the levels check. Beside the chain, with at most
# SIGNOFF_PARALLEL steps at once, the revisions are built, the hand-off is written and the
# project's own scripts run, for the revisions with LANE and TOP pointing at their builds.
# Each step writes its log and exit status under build/signoff/steps; a revision that does
# not build is reported and its sign-off left out, every other step runs, and the target
# fails at the end if any step failed or left no status. RECORD=--record writes the runs'
# figures into runs/signoff.csv.
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_PARALLEL ?= 3
RECORD ?=
REVISIONS := eco1 eco2
SIGNOFF_CONFIGS := bgs_lane bgs_top $(foreach revision,$(REVISIONS),bgs_lane_$(revision) bgs_top_$(revision))
OWN_CHECKS = $(sort $(wildcard scripts/check_*.sh scripts/check_*.py))
SIGNOFF_SCRIPTS := own-checks sim-scan sim-reset sim-link report-flat report-clocks
REVISION_SCRIPTS := revision-checks sim-scan sim-reset report-flat report-clocks
# The scripts of a revision run with LANE and TOP at its build, so its rules must still take
# the base from the base's build: without this, the eco1 top's views were copied from
# themselves, and its synthesized netlist was overwritten by its stamp.
REVISION_BASES = ECO1_BASE_LANE=$(LANE) ECO1_BASE_TOP=$(TOP) ECO2_BASE_LANE=$(LANE) ECO2_BASE_TOP=$(TOP)
STEPS := build/signoff/steps
# Each step's make runs its rules one at a time, as a plain make does.
STEP_MAKE = $(MAKE) --no-print-directory -j1

# $(call step,NAME,COMMAND): runs COMMAND with its output in NAME.log, keeps its exit status
# in NAME.status and prints the status with the log's last line
step = mkdir -p $(STEPS) && { $(2); } > $(STEPS)/$(1).log 2>&1; status=$$?; \
  echo $$status > $(STEPS)/$(1).status; \
  echo "signoff step $(1): exit $$status: $$(tail -n 1 $(STEPS)/$(1).log)"

# The names of every step whose status the target reads at the end
SIGNOFF_STEP_NAMES := $(SIGNOFF_CONFIGS) handoff $(SIGNOFF_SCRIPTS) \
  $(foreach revision,$(REVISIONS),$(revision)-equiv $(revision)-lane $(revision)-top \
    $(addprefix $(revision):,$(REVISION_SCRIPTS)))

# The chain: each whole run waits for the one listed before it, and a revision's runs also
# wait for its build.
$(foreach i,$(shell seq 2 $(words $(SIGNOFF_CONFIGS))),\
  $(eval signoff-run-$(word $(i),$(SIGNOFF_CONFIGS)): signoff-run-$(word $(shell expr $(i) - 1),$(SIGNOFF_CONFIGS))))
$(foreach revision,$(REVISIONS),\
  $(eval signoff-run-bgs_lane_$(revision) signoff-run-bgs_top_$(revision): signoff-build-$(revision)))

signoff: lane-final lane-abstract top-final
	@rm -rf $(STEPS)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) signoff-steps
	@failed=; for name in $(SIGNOFF_STEP_NAMES); do \
	  status=$$(cat $(STEPS)/$$name.status 2>/dev/null) || status="no status"; \
	  [ "$$status" = 0 ] || failed="$$failed $$name($$status)"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every run passed"

signoff-steps: signoff-run-$(lastword $(SIGNOFF_CONFIGS)) signoff-handoff signoff-scripts-base \
  $(addprefix signoff-scripts-,$(REVISIONS))

# A level's whole run, if its build step left status 0 (the base is built before the chain)
signoff-run-%:
	@build=$(patsubst bgs_lane_%,%-lane,$(filter bgs_lane_%,$*))$(patsubst bgs_top_%,%-top,$(filter bgs_top_%,$*)); \
	if [ -n "$$build" ] && [ "$$(cat $(STEPS)/$$build.status 2>/dev/null)" != 0 ]; then \
	  echo "signoff: $* not run, $$build did not build"; echo "not built" > $(STEPS)/$*.status; \
	else \
	  $(call step,$*,$(SIGNOFF) run signoff/$*.toml --out build/signoff/$* -j $(SIGNOFF_JOBS) $(RECORD)); \
	fi

# A revision's source copy and equivalence proofs, then its lane and top
signoff-build-%:
	@$(call step,$*-equiv,$(STEP_MAKE) $*-src $*-equiv)
	@$(call step,$*-lane,$(STEP_MAKE) $*-lane)
	@$(call step,$*-top,$(STEP_MAKE) $*-top)

signoff-handoff: $(addprefix signoff-build-,$(REVISIONS))
	@$(call step,handoff,$(STEP_MAKE) handoff)

signoff-scripts-base:
	@$(foreach script,$(SIGNOFF_SCRIPTS),$(call step,$(script),$(STEP_MAKE) $(script));)

signoff-scripts-%: signoff-build-%
	@$(foreach script,$(REVISION_SCRIPTS),$(call step,$*:$(script),$(STEP_MAKE) $(script) \
	  SIM=build/sims/$* LANE=build/$*/bgs_lane TOP=build/$*/bgs_top REVISION=$* $(REVISION_BASES));)

# The project's own checks, each with an output folder of its own. Tcl checks are run by
# these scripts and are not called directly.
own-checks:
	@test -n "$(OWN_CHECKS)" || { echo "no check scripts found under scripts/"; exit 1; }
	@failed=0; for check in $(OWN_CHECKS); do \
	  name=$$(basename $$check); name=$${name%.*}; \
	  echo "== $$check"; \
	  case $$check in \
	    *.sh) bash $$check build/checks/$$name "" ;; \
	    *.py) $(PYTHON_EXE) $$check build/checks/$$name ;; \
	  esac || { echo "FAIL $$check"; failed=1; }; \
	done; exit $$failed

# Floorplan and scan checks of a revision's layouts, with LANE and TOP at its build (as make
# signoff runs the revision scripts); a revision keeps the base lane's floorplan.
BASE_LANE_FLOORPLAN := build/bgs_lane/floorplan.def
revision-checks:
	@test -n "$(REVISION)" || { echo "revision-checks: REVISION is not set"; exit 1; }
	CHECK_LANE_DIR=$(LANE) CHECK_TOP_DIR=$(TOP) CHECK_LANE_FLOORPLAN=$(BASE_LANE_FLOORPLAN) \
	  bash scripts/check_all.sh build/checks/$(REVISION)/check_all ""

# CI: the lane through placement with all flow checks, then the netlist for the
# equivalence check
ci-flow: $(LANE)/place.odb $(LANE)/netlist.v
	@cat $(LANE)/place.figures

clean-flow:
	rm -rf $(LANE) $(TOP) $(HANDOFF)
include sims.mk

include ci.mk

# ECO revisions, each on the routed base database
include $(wildcard eco/*.mk)
