# ------------------------------------------------------------------------------
# cells_over_limit.def: three logic cells and a filler against a limit of two
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN cells_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
