# ============================================================================
# vt_low_rvt.def : bad case, RVT 20% and SLVT 50% of the cells
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_low_rvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1350 ) ;
COMPONENTS 14 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 648 540 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 810 540 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 972 540 ) N ;
    - u_nand_1 NAND2xp5_ASAP7_75t_L + PLACED ( 1134 540 ) N ;
    - u_nand_2 NAND2xp5_ASAP7_75t_L + PLACED ( 1296 540 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 1458 540 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 1674 540 ) N ;
    - u_buf_2 BUFx2_ASAP7_75t_SL + PLACED ( 1890 540 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 2106 540 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_SL
      + PLACED ( 540 810 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 3186 540 ) N ;
    - fill_1 DECAPx2_ASAP7_75t_SL + PLACED ( 3240 540 ) N ;
    - fill_2 FILLERxp5_ASAP7_75t_SL + PLACED ( 3402 540 ) N ;
END COMPONENTS
END DESIGN
