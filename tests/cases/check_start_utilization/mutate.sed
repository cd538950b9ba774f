# every 1x scan flop becomes a 4x one, which lifts the cell area past 46.5%
s/ SDFHx1_ASAP7_75t_R / SDFHx4_ASAP7_75t_R /
