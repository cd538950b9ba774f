# res_valid moved from the north edge to the south edge
/^    - res_valid + NET/,/PLACED/s/+ PLACED ( \([0-9]*\) [0-9]* ) [NSEW]* ;/+ PLACED ( \1 42 ) N ;/
