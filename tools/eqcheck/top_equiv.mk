# Equivalence of a top netlist with the top RTL, lanes as black boxes

# $(call top_equivalence,NETLIST,LIBERTY,OUT_DIR,RTL,SDC,SYNTH_NETLIST)
top_equivalence = THREADS=$(THREADS) EQUIV_BUDGET_S=$(EQCHECK_BUDGET_S) EQUIV_SDC='$(5)' EQUIV_SYNTH='$(6)' \
  tools/eqcheck/top_equiv.sh '$(1)' '$(2)' '$(3)' $(4)
