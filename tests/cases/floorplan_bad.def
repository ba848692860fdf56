VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vld ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 197640 132300 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3620 BY 1 STEP 54 0 ;
ROW ROW_481 asap7sc7p5t 1080 130950 FS DO 3620 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - AON ( 73602 1080 ) ( 196560 46980 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 6 ;
    - u_core.u_fe.u_fifo.u_mem0.u_macro fakeregfile_64x64 + FIXED ( 1080 73000 ) FN ;
    - u_core.u_fe.u_fifo.u_mem1.u_macro fakeregfile_64x64 + FIXED ( 1080 45000 ) S ;
    - u_core.u_tbl.u_mem0.u_macro fakeram_256x128 + FIXED ( 15440 47232 ) FN ;
    - u_aon.u_ucode.u_mem0.u_macro fakeram_256x64 + FIXED ( 87588 1104 ) FN ;
    - u_aon.u_power.iso_enable_q SDFHx1_ASAP7_75t_R + PLACED ( 90000 45000 ) N ;
    - u_core.u_fe.state_q SDFHx1_ASAP7_75t_R + PLACED ( 30000 60000 ) N ;
END COMPONENTS
PINS 4 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -12 ) ( 18 12 )
        + PLACED ( 18 80000 ) N ;
    - m_axis_coef_tvalid + NET m_axis_coef_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -18 ) ( 12 18 )
        + PLACED ( 150000 18 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -18 ) ( 12 18 )
        + PLACED ( 100000 18 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -18 ) ( 12 18 )
        + PLACED ( 100400 18 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.u_fe.state_q SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) + USE SIGNAL ;
END NETS
GROUPS 1 ;
    - AON u_aon.u_ucode.u_mem0.u_macro u_aon.u_power.iso_enable_q + REGION AON ;
END GROUPS
END DESIGN
