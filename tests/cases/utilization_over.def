VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qrd_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - first DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - second DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - third DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - fourth BUFx2_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
END COMPONENTS
END DESIGN
