# ============================================================================
# rails_no_stacks.def - rails and M5 straps with no via between them
# ============================================================================
# The check fails with: no via stack from M2 to M5
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rails_no_stacks ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 20000 ) ;
ROW ROW_0_1 asap7sc7p5t 1080 1080 FS DO 118 BY 1 STEP 54 0 ;
ROW ROW_1_1 asap7sc7p5t 1080 1350 N DO 118 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 1080 1620 FS DO 118 BY 1 STEP 54 0 ;
ROW ROW_0_2 asap7sc7p5t 14634 1080 FS DO 153 BY 1 STEP 54 0 ;
ROW ROW_1_2 asap7sc7p5t 14634 1350 N DO 153 BY 1 STEP 54 0 ;
ROW ROW_2_2 asap7sc7p5t 14634 1620 FS DO 153 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_macro fakeregfile_32x46 + FIXED ( 8000 1000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 7452 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 14634 1350 ) ( 22896 1350 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 7452 1350 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 14634 1350 ) ( 22896 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 7452 1890 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 14634 1890 ) ( 22896 1890 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 7452 1890 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 14634 1890 ) ( 22896 1890 )
      NEW M5 216 + SHAPE STRIPE ( 4000 1080 ) ( 4000 1890 )
      NEW M5 216 + SHAPE STRIPE ( 18000 1080 ) ( 18000 1890 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 7452 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 14634 1080 ) ( 22896 1080 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 7452 1080 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 14634 1080 ) ( 22896 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 7452 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 14634 1620 ) ( 22896 1620 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 7452 1620 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 14634 1620 ) ( 22896 1620 )
      NEW M5 216 + SHAPE STRIPE ( 4300 1080 ) ( 4300 1890 )
      NEW M5 216 + SHAPE STRIPE ( 18300 1080 ) ( 18300 1890 ) ;
END SPECIALNETS
END DESIGN
