# bgs_top eco2 views: the base's abstract step on the eco2 layout, with the eco2 lane's views

set ::env(FLOW_LEVEL) bgs_top
set ::env(FLOW_LANE) $::env(ECO_LANE)
source flow/bgs_top/abstract.tcl
