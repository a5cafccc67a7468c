VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN car_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 107028 147960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1962 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_feature.g_memory\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 9234 68580 ) N ;
    - u_feature.g_memory\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 25954 68580 ) N ;
    - u_luma.g_memory\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 59022 110700 ) N ;
    - u_luma.g_memory\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 75742 110700 ) FN ;
    - u_config.enable$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40000 30000 ) N ;
    - u_config.valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40500 30000 ) N ;
    - scan_end_0 BUFx2_ASAP7_75t_R + PLACED ( 41000 30000 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 101730 18000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 101730 18048 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -50000 -144 ) ( 50000 144 )
        + FIXED ( 50886 5913 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -50000 -144 ) ( 50000 144 )
        + FIXED ( 50886 8613 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 886 5913 ) ( 100886 5913 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 886 8613 ) ( 100886 8613 ) ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_config.enable$_DFF_P_ SI ) + USE SIGNAL ;
    - n1 ( u_config.enable$_DFF_P_ QN ) ( u_config.valid$_DFF_P_ SI ) + USE SIGNAL ;
    - n2 ( u_config.valid$_DFF_P_ QN ) ( scan_end_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_end_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
