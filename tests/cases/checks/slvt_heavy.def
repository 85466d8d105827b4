VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- cell0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- cell1 INVx1_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
- cell2 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- cell3 INVx1_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
- cell4 INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
- cell5 INVx1_ASAP7_75t_SL + PLACED ( 3780 1080 ) N ;
- cell6 INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
- cell7 INVx1_ASAP7_75t_L + PLACED ( 4860 1080 ) N ;
- cell8 INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
- cell9 INVx1_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
