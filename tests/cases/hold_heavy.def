# -----------------------------------------------------------------------------
# hold_heavy.def
# Small placed design with 12% of its area in hold buffers
# -----------------------------------------------------------------------------
# Fails with: HOLD SHARE FAIL: 11.71% of cell area in 2 hold buffers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 15120 ) ;
COMPONENTS 12 ;
    - state_q\[0\] sg13g2_sdfrbp_1 + PLACED ( 0 0 ) N ;
    - state_q\[1\] sg13g2_sdfrbp_1 + PLACED ( 0 3780 ) FS ;
    - _01_ sg13g2_nand2_1 + PLACED ( 18240 0 ) N ;
    - _02_ sg13g2_nand2_1 + PLACED ( 20160 0 ) N ;
    - _03_ sg13g2_nand2_1 + PLACED ( 18240 3780 ) FS ;
    - _04_ sg13g2_nand2_1 + PLACED ( 20160 3780 ) FS ;
    - _05_ sg13g2_inv_1 + PLACED ( 22080 0 ) N ;
    - _06_ sg13g2_inv_1 + PLACED ( 22080 3780 ) FS ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 23520 0 ) N ;
    - hold2 sg13g2_buf_1 + PLACED ( 23520 3780 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 27840 0 ) N ;
    - FILLER_1_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 25440 3780 ) FS ;
END COMPONENTS
END DESIGN
