# ahb_hwrite moved from the tall arm's north edge to the short arm's south edge
/^    - ahb_hwrite + NET/,/PLACED/s/+ PLACED ( [0-9]* [0-9]* ) [NSEW]* ;/+ PLACED ( 300024 42 ) N ;/
