# Four of the ten cells are SLVT, 40% against the specification's 35%. The tap and fill do not count.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pyu_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 66240 122112 ) ;
COMPONENTS 13 ;
    - _18805_ INVx1_ASAP7_75t_SL + PLACED ( 28782 94230 ) FS ;
    - _18806_ INVx1_ASAP7_75t_SL + PLACED ( 27432 94230 ) FS ;
    - _18807_ INVx1_ASAP7_75t_SL + PLACED ( 27702 93960 ) N ;
    - _18808_ INVx1_ASAP7_75t_SL + PLACED ( 27162 94230 ) FS ;
    - _18809_ INVx1_ASAP7_75t_R + PLACED ( 29538 95040 ) N ;
    - _18810_ INVx1_ASAP7_75t_R + PLACED ( 57024 105570 ) FS ;
    - _18811_ INVx1_ASAP7_75t_R + PLACED ( 59022 120150 ) FS ;
    - _18812_ INVx1_ASAP7_75t_R + PLACED ( 59400 105570 ) FS ;
    - _18813_ INVx1_ASAP7_75t_R + PLACED ( 59670 105570 ) FS ;
    - _18814_ INVx2_ASAP7_75t_R + PLACED ( 59940 105570 ) FS ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0_102 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 6588 1080 ) N ;
    - FILLER_0_1082 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 59508 1080 ) N ;
END COMPONENTS
END DESIGN
