# a tap moved to 0.74 um from the west column, inside its 2 um keep-out
/^    - PHY_EDGE_ROW_0_2_Left_1245 /s/( 19278 540 )/( 18000 540 )/
