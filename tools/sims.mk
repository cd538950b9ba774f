# Simulator and timing-session commands of the gate-level checks, included by sims.mk

POPPY ?= poppy
LAYPNR ?= laypnr

# Every run is cut off after this many seconds, and a run cut off fails.
CHECK_TIMEOUT ?= 1800

# Netlists start from X on the kit's cell models, with timing checks and path delays off.
NETLIST_SIM_OPTIONS := -nospecify

# $(call simulate,FILE_LIST,TOP[,OPTIONS])
simulate = timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(1) --top $(2) --seed 1 $(3)

# $(call timing_session,SCRIPT)
# The script reads its inputs from REPORT_* variables in the environment.
timing_session = timeout $(CHECK_TIMEOUT) $(LAYPNR) -exit $(1)
