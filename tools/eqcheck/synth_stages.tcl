# Lane synthesis as in tools/synth.tcl, keeping its inner stages as hints for eqcheck

# The flow's script runs unchanged, so -stages is added to its synthesize call here. gatesyn
# builds the same netlist with or without -stages, and lane_equiv.sh compares the two.
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::env(SYNTH_STAGES)
}

source tools/synth.tcl
