VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m7_crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64000 64000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2160 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2000 2430 N DO 1110 BY 1 STEP 54 0 ;
TRACKS X 16 DO 1000 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - u_qps.u_ram.u_macro fakeram_256x64 + FIXED ( 20000 2160 ) FN ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 2000 2160 ) FS ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 19500 2430 ) N ;
    - tie TIELOx1_ASAP7_75t_L + PLACED ( 5000 2160 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 0 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 31000 0 ) N ;
    - rx_tdata[0] + NET rx_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 10000 64000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 32000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M9 ( -12 0 ) ( 12 48 ) + PLACED ( 33000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 16 2000 ) ( 16 60000 ) ;
END SPECIALNETS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( first CLK ) ( u_qps.u_ram.u_macro clk ) + USE SIGNAL ;
    - clk_reg ( PIN clk_reg ) ( second CLK ) + USE SIGNAL ;
    - rx_tdata[0] ( PIN rx_tdata[0] ) ( first D ) ( second D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - chain_0 ( first QN ) ( second SI ) + USE SIGNAL
      + ROUTED M6 ( 2000 5000 ) ( 2016 * ) VIA67
      NEW M7 ( 2016 5000 ) ( 2016 9000 )
      NEW M7 ( 2016 9000 ) ( 62000 * ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) + USE SIGNAL ;
END NETS
END DESIGN
