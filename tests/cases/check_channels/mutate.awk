# lane 0 moved 4.32 um east, which widens its channel to lane 1 past 12 um
/^    - u_lane0 bgs_lane / {
  for (i = 1; i <= NF; i++) {
    if ($i == "(") { $(i + 1) += 4320; break }
  }
  $0 = "    " $0
}
{ print }
