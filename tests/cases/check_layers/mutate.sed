# one net routed on M7, above the lane's top signal layer
/^    - _00001_ (/s/ ;$/ + ROUTED M7 ( 10000 10000 ) ( 14000 * ) ;/
