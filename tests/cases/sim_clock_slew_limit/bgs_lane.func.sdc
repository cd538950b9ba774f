# The lane's functional SDC with a clock slew limit of 20 ps, below what the tree gives
source constraints/bgs_lane.func.sdc
set_max_transition -clock_path 20 [all_clocks]
