# Equivalence check of a netlist against its RTL with eqcheck, included by ci.mk

EQCHECK_BUDGET_S ?= 600

# $(call lane_equivalence,NETLIST,LIBERTY,OUT_DIR,RTL,SDC,SYNTH_NETLIST)
lane_equivalence = THREADS=$(THREADS) EQUIV_BUDGET_S=$(EQCHECK_BUDGET_S) EQUIV_SDC='$(5)' EQUIV_SYNTH='$(6)' \
  tools/eqcheck/lane_equiv.sh '$(1)' '$(2)' '$(3)' $(4)
