# Gate-level checks: reset from X, scan shift, clock tree and flat timing

include tools/sims.mk

SIM := build/sims

.PHONY: sim-reset sim-link sim-scan report-clocks report-flat sim-cases

# Runs a check into a log and keeps its exit code and wall time beside it, so that every
# run of a target is summarized even when an earlier one fails.
# $(call checked,LOG,COMMAND)
checked = mkdir -p $(dir $(1)) && start=$$(date +%s); ( $(2) ) > $(1) 2>&1; echo $$? > $(basename $(1)).rc; \
  echo $$(( $$(date +%s) - start )) > $(basename $(1)).seconds

# cell models
# The kit has behavioural models for its RVT cells only. The LVT cells that synthesis also
# picks have the same functions, so the models are copied under their LVT names for the runs.
# The kit's empty.v gives the tap, filler and decap cells of a placed netlist.
CELL_MODELS := $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
  $(PLATFORM)/verilog/stdcell/empty.v
SEQ_MODEL := $(filter %_SEQ_RVT_TT_220101.v,$(CELL_MODELS))

$(SIM)/cells/models.f: $(CELL_MODELS) sims.mk
	mkdir -p $(dir $@)
	for model in $(CELL_MODELS); do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(dir $@)$$(basename $$model .v | sed 's/_RVT_/_LVT_/; s/^empty$$/empty_LVT/').v; \
	done
	{ printf '%s\n' $(CELL_MODELS); ls $(abspath $(dir $@))/*LVT*.v; } > $@

# reset check
LANE_RESET_RTL := $(LANE_RTL) tb/models/fakeram_256x64.sv $(SEQ_MODEL) tb/gate/bgs_lane_reset_tb.sv
TOP_RESET_RTL := $(COMMON_RTL) $(filter-out $(COMMON_RTL),$(LANE_RTL) $(TOP_RTL)) \
  $(wildcard tb/models/*.sv) $(SEQ_MODEL) tb/gate/bgs_top_reset_tb.sv

sim-reset: $(SIM)/cells/models.f $(LANE)/synth.v $(TOP)/synth.v
	@mkdir -p $(SIM)/reset
	@printf '%s\n' $(LANE_RESET_RTL) > $(SIM)/reset/lane_rtl.f
	@printf '%s\n' $(LANE)/synth.v tb/models/fakeram_256x64.sv tb/gate/bgs_lane_reset_tb.sv | \
	  cat $(SIM)/cells/models.f - > $(SIM)/reset/lane_netlist.f
	@printf '%s\n' $(TOP_RESET_RTL) > $(SIM)/reset/top_rtl.f
	@printf '%s\n' $(LANE)/synth.v $(TOP)/synth.v $(wildcard tb/models/*.sv) tb/gate/bgs_top_reset_tb.sv | \
	  cat $(SIM)/cells/models.f - > $(SIM)/reset/top_netlist.f
	@$(call checked,$(SIM)/reset/lane_rtl.log,$(call simulate,$(SIM)/reset/lane_rtl.f,bgs_lane_reset_tb))
	@$(call checked,$(SIM)/reset/lane_netlist.log,$(call simulate,$(SIM)/reset/lane_netlist.f,bgs_lane_reset_tb,$(NETLIST_SIM_OPTIONS)))
	@$(call checked,$(SIM)/reset/top_rtl.log,$(call simulate,$(SIM)/reset/top_rtl.f,bgs_top_reset_tb))
	@$(call checked,$(SIM)/reset/top_netlist.log,$(call simulate,$(SIM)/reset/top_netlist.f,bgs_top_reset_tb,$(NETLIST_SIM_OPTIONS)))
	@tclsh scripts/sim_summary.tcl sim-reset RESET-CHECK $(addprefix $(SIM)/reset/,lane_rtl.log lane_netlist.log top_rtl.log top_netlist.log)

# configuration link across resets
# The whole top as RTL, with the bench that sweeps resets against a COMMIT.
LINK_RTL := $(patsubst tb/gate/bgs_top_reset_tb.sv,tb/link/bgs_link_tb.sv,$(TOP_RESET_RTL))

sim-link:
	@mkdir -p $(SIM)/link
	@printf '%s\n' $(LINK_RTL) > $(SIM)/link/top_rtl.f
	@$(call checked,$(SIM)/link/top_rtl.log,$(call simulate,$(SIM)/link/top_rtl.f,bgs_link_tb))
	@tclsh scripts/sim_summary.tcl sim-link LINK-CHECK $(SIM)/link/top_rtl.log

# scan shift
# The stitched netlists and each level's chain table come from the layout flow.
LANE_FINAL_NETLIST ?= $(LANE)/final.v
TOP_FINAL_NETLIST ?= $(TOP)/final.v

# $(call scan_run,LEVEL,CHAIN_COUNT,CHAIN_TABLE,NETLISTS,OUT_DIR[,LANE_CHAIN_TABLE])
scan_run = for netlist in $(4); do \
    test -f $$netlist || { echo "sim-scan: FAIL: $$netlist not found, no stitched netlist yet"; exit 1; }; \
  done && \
  tclsh scripts/sim_scan_chains.tcl $(1) $(2) $(3) $(5)/scan_chains.svh $(6) && \
  { cat $(SIM)/cells/models.f; echo +incdir+$(5); printf '%s\n' $(4) $(wildcard tb/models/*.sv) tb/gate/bgs_scan_tb.sv; } > $(5)/files.f && \
  $(call simulate,$(5)/files.f,bgs_scan_tb,$(NETLIST_SIM_OPTIONS))

sim-scan: $(SIM)/cells/models.f
	@mkdir -p $(SIM)/scan/bgs_lane $(SIM)/scan/bgs_top
	@$(call checked,$(SIM)/scan/bgs_lane.log,$(call scan_run,bgs_lane,4,$(LANE)/scan_chains.tsv,\
	  $(LANE_FINAL_NETLIST),$(SIM)/scan/bgs_lane))
	@$(call checked,$(SIM)/scan/bgs_top.log,$(call scan_run,bgs_top,22,$(TOP)/scan_chains.tsv,\
	  $(LANE_FINAL_NETLIST) $(TOP_FINAL_NETLIST),$(SIM)/scan/bgs_top,$(LANE)/scan_chains.tsv))
	@tclsh scripts/sim_summary.tcl sim-scan SCAN-CHECK $(SIM)/scan/bgs_lane.log $(SIM)/scan/bgs_top.log

# clock report
# Each level's final layout is reported in both modes. A SPEF beside it is read where there
# is one, otherwise the parasitics are estimated from placement.
LANE_FINAL_DEF ?= $(LANE)/final.def
TOP_FINAL_DEF ?= $(TOP)/final.def
LANE_SPEF ?= $(LANE)/final.spef
TOP_SPEF ?= $(TOP)/final.spef
FINAL_DEF_bgs_lane = $(LANE_FINAL_DEF)
FINAL_DEF_bgs_top = $(TOP_FINAL_DEF)
FINAL_SPEF_bgs_lane = $(wildcard $(LANE_SPEF))
FINAL_SPEF_bgs_top = $(wildcard $(TOP_SPEF))

# $(call clock_run,LEVEL,MODE,DEF,SDC,SPEF,REPORT)
clock_run = REPORT_LEVEL=$(strip $(1)) REPORT_MODE=$(strip $(2)) REPORT_DEF=$(strip $(3)) REPORT_SDC=$(strip $(4)) REPORT_SPEF='$(strip $(5))' \
  REPORT_LANE_DIR=$(LANE) REPORT_OUT=$(strip $(6)) $(call timing_session,scripts/report_clocks.tcl)

report-clocks:
	@mkdir -p $(SIM)/clocks
	@$(foreach level,bgs_lane bgs_top,$(foreach mode,func shift,\
	  $(call checked,$(SIM)/clocks/$(level).$(mode).log,$(call clock_run,$(level),$(mode),$(FINAL_DEF_$(level)),\
	    constraints/$(level).$(mode).sdc,$(FINAL_SPEF_$(level)),$(SIM)/clocks/$(level).$(mode).rpt));))
	@tclsh scripts/sim_summary.tcl report-clocks CLOCK-REPORT \
	  $(foreach level,bgs_lane bgs_top,$(foreach mode,func shift,$(SIM)/clocks/$(level).$(mode).log))

# flat timing
# The top and four copies of the lane, each from its final netlist and SPEF, in both modes
# at the slow and the fast corner.
# $(call flat_run,MODE,CORNER,LANE_SPEF,REPORT[,SDC])
flat_run = REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_SDC=$(or $(strip $(5)),constraints/bgs_top.$(1).sdc) \
  REPORT_TOP_NETLIST=$(TOP_FINAL_NETLIST) REPORT_LANE_NETLIST=$(LANE_FINAL_NETLIST) \
  REPORT_TOP_SPEF=$(TOP_SPEF) REPORT_LANE_SPEF=$(strip $(3)) REPORT_OUT=$(4) \
  $(call timing_session,scripts/report_flat_timing.tcl)

report-flat:
	@mkdir -p $(SIM)/flat
	@$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call checked,$(SIM)/flat/$(mode).$(corner).log,$(call flat_run,$(mode),$(corner),$(LANE_SPEF),$(SIM)/flat/$(mode).$(corner).rpt));))
	@tclsh scripts/sim_summary.tcl report-flat FLAT-TIMING \
	  $(foreach mode,func shift,$(foreach corner,slow fast,$(SIM)/flat/$(mode).$(corner).log))

# bad inputs
# Each check is run on inputs that it must reject: a lane whose res_valid has no reset, a
# register block that reloads the configuration group during a reset (a patch of the present
# one), a chain table one flop short, a chain with a cut link, a placed lane without a clock
# tree, a clock slew limit below what the lane's tree gives, a lane SPEF that is missing or
# half there, an SDC without the port budgets' reference, and clock reports with a port
# window of 1 ps, a window that is not a number or no layout. The small stitched stand-in
# also runs once as it is, so that a pass of the scan check is seen as well.
CASES := tests/cases
RESET_CASE_RTL := $(patsubst rtl/lane/bgs_lane_result.sv,$(CASES)/sim_reset_no_valid_reset/bgs_lane_result.sv,$(LANE_RESET_RTL))
SCAN_TOY := $(CASES)/sim_scan_toy
LINK_CASE := $(SIM)/cases/link_load_in_reset
LINK_CASE_RTL := $(patsubst rtl/top/bgs_top_regs.sv,$(LINK_CASE)/bgs_top_regs.sv,$(LINK_RTL))

sim-cases: $(SIM)/cells/models.f
	@mkdir -p $(SIM)/cases/toy $(SIM)/cases/toy_short $(SIM)/cases/toy_broken
	@printf '%s\n' $(RESET_CASE_RTL) > $(SIM)/cases/reset_no_valid_reset.f
	@$(call checked,$(SIM)/cases/reset_no_valid_reset.log,$(call simulate,$(SIM)/cases/reset_no_valid_reset.f,bgs_lane_reset_tb))
	@mkdir -p $(LINK_CASE) && rm -f $(LINK_CASE)/bgs_top_regs.sv
	@printf '%s\n' $(LINK_CASE_RTL) > $(LINK_CASE).f
	@$(call checked,$(LINK_CASE).log,patch -s -o - -r $(LINK_CASE)/rejects \
	  rtl/top/bgs_top_regs.sv $(CASES)/sim_link_load_in_reset/bgs_top_regs.patch > $(LINK_CASE)/bgs_top_regs.sv && \
	  $(call simulate,$(LINK_CASE).f,bgs_link_tb))
	@$(call checked,$(SIM)/cases/scan_toy.log,$(call scan_run,bgs_lane,4,$(SCAN_TOY)/scan_chains.tsv,\
	  $(SCAN_TOY)/bgs_lane.v,$(SIM)/cases/toy))
	@$(call checked,$(SIM)/cases/scan_toy_short.log,$(call scan_run,bgs_lane,4,$(SCAN_TOY)/scan_chains_short.tsv,\
	  $(SCAN_TOY)/bgs_lane.v,$(SIM)/cases/toy_short))
	@$(call checked,$(SIM)/cases/scan_toy_broken.log,$(call scan_run,bgs_lane,4,$(SCAN_TOY)/scan_chains.tsv,\
	  $(SCAN_TOY)/bgs_lane_broken.v,$(SIM)/cases/toy_broken))
	@$(call checked,$(SIM)/cases/clocks_no_tree.log,$(call clock_run,bgs_lane,func,$(LANE)/place.def,\
	  constraints/bgs_lane.func.sdc,,$(SIM)/cases/clocks_no_tree.rpt))
	@$(call checked,$(SIM)/cases/clocks_slew.log,$(call clock_run,bgs_lane,func,$(LANE)/clock.def,\
	  $(CASES)/sim_clock_slew_limit/bgs_lane.func.sdc,,$(SIM)/cases/clocks_slew.rpt))
	@$(call checked,$(SIM)/cases/flat_no_lane_spef.log,$(call flat_run,func,slow,$(SIM)/cases/no_such.spef,$(SIM)/cases/flat_no_lane_spef.rpt))
	@awk '/^\*D_NET/ { count++; skip = (count % 2 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(LANE)/final.spef > $(SIM)/cases/half_lane.spef
	@$(call checked,$(SIM)/cases/flat_half_lane_spef.log,$(call flat_run,func,slow,$(SIM)/cases/half_lane.spef,$(SIM)/cases/flat_half_lane_spef.rpt))
	@$(call checked,$(SIM)/cases/flat_no_reference.log,$(call flat_run,func,slow,$(LANE)/final.spef,$(SIM)/cases/flat_no_reference.rpt,\
	  $(CASES)/flat_no_reference/bgs_top.func.sdc))
	@tclsh scripts/sim_summary.tcl sim-cases-reset RESET-CHECK $(SIM)/cases/reset_no_valid_reset.log:fail
	@tclsh scripts/sim_summary.tcl sim-cases-link LINK-CHECK '$(LINK_CASE).log:fail:capture at [0-9]+ ps took cfg_data'
	@tclsh scripts/sim_summary.tcl sim-cases-scan SCAN-CHECK $(SIM)/cases/scan_toy.log \
	  $(SIM)/cases/scan_toy_short.log:fail $(SIM)/cases/scan_toy_broken.log:fail
	@tclsh scripts/sim_summary.tcl sim-cases-clocks CLOCK-REPORT '$(SIM)/cases/clocks_no_tree.log:fail:port registers beyond' \
	  '$(SIM)/cases/clocks_slew.log:fail:over the limit of 20'
	@tclsh scripts/sim_summary.tcl sim-cases-flat FLAT-TIMING '$(SIM)/cases/flat_no_lane_spef.log:fail:not found: .*no_such.spef' \
	  '$(SIM)/cases/flat_half_lane_spef.log:fail:drivers without parasitics' \
	  '$(SIM)/cases/flat_no_reference.log:fail:has no at_mean_arrival call'
	@bash $(CASES)/clock_port_window/run.sh $(SIM)/cases/clock_port_window
