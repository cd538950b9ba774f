# line buffer 5 (east column) mirrored, so its pins face the east edge
/g_bank\\\[5\\\]\.u_sram\.u_macro fakeram_256x64 /s/ N ;$/ FN ;/
