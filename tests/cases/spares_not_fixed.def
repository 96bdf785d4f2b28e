# ------------------------------------------------------------------------------
# spares_not_fixed.def: a spare group with one cell left movable
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN spares_not_fixed ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - spare_0_0 TIELOx1_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
    - spare_0_1 INVx1_ASAP7_75t_L + PLACED ( 1242 1350 ) FS ;
    - spare_0_2 NAND2x1_ASAP7_75t_L + FIXED ( 1404 1350 ) FS ;
END COMPONENTS
END DESIGN
