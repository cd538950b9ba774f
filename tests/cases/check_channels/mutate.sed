# lane 0 moved 4.32 um east, which opens its channel to lane 1 to 15.12 um
/^    - u_lane0 bgs_lane /s/( 110592 39420 )/( 114912 39420 )/
