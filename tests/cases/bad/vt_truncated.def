# ============================================================================
# vt_truncated.def : bad case, fewer components than declared
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_truncated ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1350 ) ;
COMPONENTS 6 ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 648 540 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 810 540 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 972 540 ) N ;
END COMPONENTS
END DESIGN
