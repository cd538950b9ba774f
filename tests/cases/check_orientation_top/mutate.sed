# a lower-row lane turned R0, with its port edge away from the south strip
/^    - u_lane1 bgs_lane /s/ FS ;$/ N ;/
