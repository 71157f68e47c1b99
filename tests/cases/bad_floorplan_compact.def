VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN guahayona_ce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 259600 131800 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 N DO 4732 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 64800 N DO 4732 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2052 129330 N DO 4732 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_core.g_capture\[0\].u_memory.u_macro fakeram_256x128 + FIXED ( 8262 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - u_core.g_capture\[1\].u_memory.u_macro fakeram_256x128 + FIXED ( 36970 2160 ) N + HALO 2000 2000 2000 2000 ;
    - u_core.g_capture\[2\].u_memory.u_macro fakeram_256x128 + FIXED ( 57686 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - u_core.g_capture\[3\].u_memory.u_macro fakeram_256x128 + FIXED ( 86394 2160 ) S + HALO 2000 2000 2000 2000 ;
    - u_core.u_training.u_memory.u_macro fakeram_256x128 + FIXED ( 107110 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - u_core.u_tap_store.g_memory\[0\].u_memory.u_macro fakeram_256x128 + FIXED ( 135818 2160 ) N + HALO 2000 2000 2000 2000 ;
    - u_core.u_tap_store.g_memory\[1\].u_memory.u_macro fakeram_256x128 + FIXED ( 156534 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - u_core.u_tap_store.g_memory\[2\].u_memory.u_macro fakeram_256x128 + FIXED ( 185242 2160 ) N + HALO 2000 2000 2000 2000 ;
    - u_core.g_capture\[4\].u_memory.u_macro fakeram_256x128 + FIXED ( 205958 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - u_core.g_capture\[5\].u_memory.u_macro fakeram_256x128 + FIXED ( 234666 2160 ) N + HALO 2000 2000 2000 2000 ;
END COMPONENTS
PINS 2 ;
    - cfg_in_valid + NET cfg_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 127260 ) N ;
    - cfg_out_valid + NET cfg_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 259558 126492 ) N ;
END PINS
END DESIGN
