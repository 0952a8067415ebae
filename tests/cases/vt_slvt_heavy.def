# ============================================================================
# vt_slvt_heavy.def - placement with four SLVT cells in nine
# ============================================================================
# The check fails with: SLVT share
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 13 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 5184 0 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 5292 0 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_SL + SOURCE DIST + PLACED ( 4860 1080 ) FS ;
    - u_a NAND2xp5_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
    - u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 432 0 ) N ;
    - u_c INVx2_ASAP7_75t_SL + PLACED ( 756 0 ) N ;
    - u_d BUFx4_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - u_e AND2x2_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - u_f DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - u_g NOR2xp33_ASAP7_75t_L + PLACED ( 108 1080 ) FS ;
    - u_h INVx1_ASAP7_75t_L + PLACED ( 432 1080 ) FS ;
    - u_i XOR2xp5_ASAP7_75t_SL
      + SOURCE NETLIST + PLACED ( 756 1080 ) FS ;
END COMPONENTS
END DESIGN
