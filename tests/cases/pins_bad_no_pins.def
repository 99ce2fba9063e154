VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ingress_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 28800 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 874 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 874 BY 1 STEP 54 0 ;
TRACKS X 0 DO 1000 STEP 48 LAYER M5 ;
TRACKS Y 0 DO 600 STEP 48 LAYER M4 ;
TRACKS Y 0 DO 450 STEP 64 LAYER M6 ;
TRACKS X 0 DO 750 STEP 64 LAYER M7 ;
COMPONENTS 2 ;
    - ring_stage_west BUFx4_ASAP7_75t_L + PLACED ( 1080 15120 ) N ;
    - ring_stage_east BUFx4_ASAP7_75t_L + PLACED ( 46440 15120 ) N ;
END COMPONENTS
NETS 1 ;
    - core_clk ( PIN core_clk ) ;
END NETS
END DESIGN
