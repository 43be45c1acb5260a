# A floorplan that breaks every rule of scripts/check_floorplan.py once
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 85320 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 1500 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- dictionary_bank_0 fakeram_256x64 + FIRM ( 10000 2160 ) S ;
- dictionary_bank_1 fakeram_256x64 + FIRM ( 26720 2160 ) FN ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
- far_gate NAND2x1_ASAP7_75t_L + PLACED ( 75000 2160 ) N ;
- halo_gate INVx1_ASAP7_75t_L + PLACED ( 43500 2430 ) FS ;
- flop DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
END COMPONENTS
PINS 3 ;
- tok_tvalid + NET tok_tvalid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 85320 5000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M8 ( -12 -12 ) ( 12 12 )
    + PLACED ( 30000 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER M6 ( -800 -100 ) ( 800 100 )
    + FIXED ( 40000 5000 ) N ;
END PINS
END DESIGN
