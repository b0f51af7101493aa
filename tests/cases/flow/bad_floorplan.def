VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ammolite_fdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64320 64320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 61830 FS DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - g_band\[0\].u_input_fifo.u_macro fakeregfile_64x64 + FIXED ( 30000 2160 ) N ;
    - g_band\[0\].u_delay_line.u_macro fakeram7_256x32 + FIXED ( 2160 2160 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 40000 40000 ) N ;
    - buffer_a BUFx2_ASAP7_75t_R + PLACED ( 40000 40270 ) N ;
END COMPONENTS
PINS 3 ;
    - fe_i[0] + NET fe_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 64308 30000 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 64308 31000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 12 ) N ;
END PINS
NETS 3 ;
    - fe_i[0] ( PIN fe_i[0] ) ( buffer_a A ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( flop_a QN ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a D ) + USE SIGNAL ;
END NETS
END DESIGN
