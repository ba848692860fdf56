VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vld_wide ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 242160 152280 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4444 BY 1 STEP 54 0 ;
ROW ROW_555 asap7sc7p5t 1080 150930 FS DO 4444 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - AON ( 130000 1080 ) ( 241080 46980 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 8 ;
    - u_aon.u_ucode.u_bank0.u_macro fakeram_256x64 + FIXED ( 130064 1104 ) FN ;
    - u_aon.u_ucode.u_bank1.u_macro fakeram_256x64 + FIXED ( 159808 1104 ) FN ;
    - u_aon.u_ucode.u_bank2.u_macro fakeram_256x64 + FIXED ( 176568 1104 ) FN ;
    - u_aon.u_ucode.u_bank3.u_macro fakeram_256x64 + FIXED ( 211312 1104 ) N ;
    - u_core.u_mv.u_context.u_even_low.u_macro fakeram_256x128 + FIXED ( 1088 1104 ) FN ;
    - u_core.u_mv.u_context.u_even_high.u_macro fakeram_256x128 + FIXED ( 33816 1104 ) E ;
    - u_aon.u_power.iso_enable_q SDFHx1_ASAP7_75t_R + PLACED ( 140000 45000 ) N ;
    - u_core.u_fe.state_q SDFHx1_ASAP7_75t_R + PLACED ( 30000 100000 ) N ;
END COMPONENTS
PINS 3 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -12 ) ( 18 12 )
        + PLACED ( 18 110000 ) N ;
    - m_axis_coef_tvalid + NET m_axis_coef_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -18 ) ( 12 18 )
        + PLACED ( 150000 18 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -18 ) ( 12 18 )
        + PLACED ( 140000 18 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.u_fe.state_q SI ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) + USE SIGNAL ;
END NETS
GROUPS 1 ;
    - AON u_aon.u_ucode.u_bank0.u_macro u_aon.u_ucode.u_bank1.u_macro u_aon.u_ucode.u_bank2.u_macro u_aon.u_ucode.u_bank3.u_macro u_aon.u_power.iso_enable_q + REGION AON ;
END GROUPS
END DESIGN
