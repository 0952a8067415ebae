# ============================================================================
# vt_truncated.def - placement cut off inside its components
# ============================================================================
# The check fails with: no complete COMPONENTS section
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_truncated ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 4 ;
    - u_a NAND2xp5_ASAP7_75t_L + PLACED ( 108 0 ) N ;
    - u_b NAND2xp5_ASAP7_75t_L + PLACED ( 432 0 ) N ;
