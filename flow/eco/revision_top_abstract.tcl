# bgs_top views of a revision: the base's abstract step on the revision's top layout, with the
# revision's lane views (ECO_LANE)

set ::env(FLOW_LEVEL) bgs_top
set ::env(FLOW_LANE) $::env(ECO_LANE)
source flow/bgs_top/abstract.tcl
