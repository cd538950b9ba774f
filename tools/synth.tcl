# Synthesis of one level: gatesyn tools/synth.tcl, settings from the environment (see tools.mk)

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# libraries
# Standard cells come first because the first file sets the time unit (ps). Macros go last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and the platform bars the low-drive and clock cells it bars in layout.
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx*DC_*}

# register handling
# Registers that are constant or equal from reset stay, so the ECO 2 path (cfg_bw_floor and
# the shadow registers) survives and every register pairs by name with the RTL.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# design
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium

# results
report_results
report_results > $out_dir/synth.results.rpt
report_cell_usage -flat > $out_dir/synth.cells.rpt
report_checks -path_count 20 > $out_dir/synth.paths.rpt
write_netlist $out_dir/synth.v
