# an east-column line buffer mirrored, so its pins face the east edge
/u_sram.u_macro fakeram_256x64 + FIXED ( 76052 42576 ) N ;/s/ N ;$/ FN ;/
