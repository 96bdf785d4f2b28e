# ------------------------------------------------------------------------------
# slvt_unparsed.def: a component entry without its name
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN slvt_unparsed ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_inv_2 INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
END COMPONENTS
END DESIGN
