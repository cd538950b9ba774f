# res_tdata[0] pulled back to end 0.3 um short of the notch edge, past the 0.2 um allowed.
# The DEF is read twice: first for the notch, then to write the copy.
FNR == NR {
  if ($1 == "DIEAREA") {
    for (i = 1; i <= NF; i++) {
      if ($i == "(") xs[$(i + 1)] = 1
    }
  }
  next
}
!notch_x {
  for (x in xs) {
    count = 0
    for (other in xs) count += (other + 0 < x + 0)
    if (count == 1) notch_x = x
  }
}
/^    - res_tdata\[0\] \+ NET/ { moving = 1 }
moving && /\+ LAYER / {
  for (i = NF; i >= 1; i--) {
    if ($i == "(") { half_width = $(i + 1); break }
  }
}
moving && /\+ (FIXED|PLACED) \(/ {
  for (i = 1; i <= NF; i++) {
    if ($i == "(") { $(i + 1) = notch_x - 300 - half_width; break }
  }
  $0 = "        " $0
  moving = 0
}
{ print }
