VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 12 ;
    - u_one INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_two NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_three NOR2xp33_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_four BUFx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - u_five INVx1_ASAP7_75t_R + PLACED ( 1080 2160 ) FS ;
    - u_six NAND2xp5_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - u_seven DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2160 ) FS ;
    - u_eight BUFx2_ASAP7_75t_L + PLACED ( 1080 3240 ) N ;
    - u_nine INVx2_ASAP7_75t_L + PLACED ( 2160 3240 ) N ;
    - u_ten BUFx4_ASAP7_75t_R + PLACED ( 3240 3240 ) N ;
    - tap_one TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - tap_two TAPCELL_ASAP7_75t_R + PLACED ( 0 2160 ) FS ;
END COMPONENTS
END DESIGN
