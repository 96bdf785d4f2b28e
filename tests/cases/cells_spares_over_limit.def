# ------------------------------------------------------------------------------
# cells_spares_over_limit.def: three logic cells and two spares against two
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN cells_spares_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - spare_0_0 TIELOx1_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
    - spare_0_1 DFFHQNx1_ASAP7_75t_L + FIXED ( 1242 1350 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
