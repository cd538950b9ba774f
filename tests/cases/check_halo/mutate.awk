# The first tap is moved to 0.74 um east of line buffer 0 (MY, 16.72 um wide), inside its
# 2 um keep-out. The DEF is read twice: first for the macro, then to write the copy.
FNR == NR {
  if ($0 ~ /g_bank\\\[0\\\]\.u_sram\.u_macro fakeram_256x64 /) {
    for (i = 1; i <= NF; i++) {
      if ($i == "(") { macro_x = $(i + 1); macro_y = $(i + 2); break }
    }
  }
  next
}
!moved && /^    - [^ ]* TAPCELL_ASAP7_75t_R / {
  for (i = 1; i <= NF; i++) {
    if ($i == "(") { $(i + 1) = macro_x + 16720 + 740; $(i + 2) = macro_y; break }
  }
  $0 = "    " $0
  moved = 1
}
{ print }
