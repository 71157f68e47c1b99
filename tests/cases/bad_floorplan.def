VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN guahayona_ce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 281438 142719 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 N DO 5134 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 70200 N DO 5134 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2052 140400 N DO 5134 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_core.g_capture\[0\].u_memory.u_macro fakeram_256x128 + FIXED ( 19170 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - u_core.g_capture\[1\].u_memory.u_macro fakeram_256x128 + FIXED ( 47878 2160 ) N + HALO 2000 2000 2000 2000 ;
    - u_core.g_capture\[2\].u_memory.u_macro fakeram_256x128 + FIXED ( 68594 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - u_core.g_capture\[3\].u_memory.u_macro fakeram_256x128 + FIXED ( 97302 2160 ) S + HALO 2000 2000 2000 2000 ;
    - u_core.u_training.u_memory.u_macro fakeram_256x128 + FIXED ( 118018 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - u_core.u_tap_store.g_memory\[0\].u_memory.u_macro fakeram_256x128 + FIXED ( 146726 2160 ) N + HALO 2000 2000 2000 2000 ;
    - u_core.u_tap_store.g_memory\[1\].u_memory.u_macro fakeram_256x128 + FIXED ( 167442 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - u_core.u_tap_store.g_memory\[2\].u_memory.u_macro fakeram_256x128 + FIXED ( 196150 2160 ) N + HALO 2000 2000 2000 2000 ;
    - u_core.g_capture\[4\].u_memory.u_macro fakeram_256x128 + FIXED ( 216866 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - u_core.g_capture\[5\].u_memory.u_macro fakeram_256x128 + FIXED ( 245574 2160 ) N + HALO 2000 2000 2000 2000 ;
END COMPONENTS
PINS 2 ;
    - cfg_in_valid + NET cfg_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + FIXED ( 36 123612 ) N ;
    - cfg_out_valid + NET cfg_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + FIXED ( 281402 122844 ) N ;
END PINS
BLOCKAGES 9 ;
    - PLACEMENT + SOFT RECT ( 35890 80160 ) ( 47878 92160 ) ;
    - PLACEMENT + SOFT RECT ( 85314 80160 ) ( 97302 92160 ) ;
    - PLACEMENT + SOFT RECT ( 134738 80160 ) ( 146726 92160 ) ;
    - PLACEMENT + SOFT RECT ( 184162 80160 ) ( 196150 92160 ) ;
    - PLACEMENT + SOFT RECT ( 233586 80160 ) ( 245574 92160 ) ;
    - PLACEMENT + SOFT RECT ( 64598 2160 ) ( 68594 88160 ) ;
    - PLACEMENT + SOFT RECT ( 114022 2160 ) ( 118018 88160 ) ;
    - PLACEMENT + SOFT RECT ( 163446 2160 ) ( 167442 88160 ) ;
    - PLACEMENT + SOFT RECT ( 212870 2160 ) ( 216866 88160 ) ;
END BLOCKAGES
NETS 0 ;
END NETS
END DESIGN
