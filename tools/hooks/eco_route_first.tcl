# For the ECO stages: a detailed route that takes the given nets first and lets them give way
# last, through the router's own option for it. flow/eco/eco2_top_close.tcl routes the base's
# nets that the change's route made fail setup or a slew limit this way (runs/015-eco2-top.rst,
# runs/016-eco2-top.rst).
proc route_first {report nets} {
  detailed_route -output_drc $report -verbose 1 -first_nets $nets
}
