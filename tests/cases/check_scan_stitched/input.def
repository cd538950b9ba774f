# Scan test input: four chains of two flops each, stitched
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bgs_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 9 ;
    - f0 SDFHx1_ASAP7_75t_R ;
    - f1 SDFHx1_ASAP7_75t_R ;
    - f2 SDFHx1_ASAP7_75t_R ;
    - f3 SDFHx1_ASAP7_75t_R ;
    - f4 SDFHx1_ASAP7_75t_R ;
    - f5 SDFHx1_ASAP7_75t_R ;
    - f6 SDFHx1_ASAP7_75t_R ;
    - f7 SDFHx1_ASAP7_75t_R ;
    - b0 BUFx2_ASAP7_75t_R ;
END COMPONENTS
PINS 10 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ( f5 CLK ) ( f6 CLK ) ( f7 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f3 SE ) ( f4 SE ) ( f5 SE ) ( f6 SE ) ( f7 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - link0 ( f0 QN ) ( f1 SI ) + USE SIGNAL ;
    - link1 ( f1 QN ) ( b0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( b0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f2 SI ) + USE SIGNAL ;
    - link2 ( f2 QN ) ( f3 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( f3 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( f4 SI ) + USE SIGNAL ;
    - link4 ( f4 QN ) ( f5 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( f5 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( f6 SI ) + USE SIGNAL ;
    - link6 ( f6 QN ) ( f7 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( f7 QN ) + USE SIGNAL ;
END NETS
END DESIGN
