# res_valid moved from the north edge to the south edge
/^    - res_valid + NET/,/PLACED/s/+ PLACED ( 67980 169248 ) N/+ PLACED ( 67980 42 ) N/
