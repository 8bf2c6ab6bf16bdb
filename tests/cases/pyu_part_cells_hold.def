# Two of the ten cells are hold buffers, a third of the cell area. No cell is SLVT.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pyu_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 66240 122112 ) ;
COMPONENTS 10 ;
    - _18805_ INVx1_ASAP7_75t_R + PLACED ( 28782 94230 ) FS ;
    - _18806_ INVx1_ASAP7_75t_R + PLACED ( 27432 94230 ) FS ;
    - _18807_ INVx1_ASAP7_75t_R + PLACED ( 27702 93960 ) N ;
    - _18808_ INVx1_ASAP7_75t_R + PLACED ( 27162 94230 ) FS ;
    - _18809_ INVx1_ASAP7_75t_R + PLACED ( 29538 95040 ) N ;
    - _18810_ INVx1_ASAP7_75t_R + PLACED ( 57024 105570 ) FS ;
    - _18811_ INVx1_ASAP7_75t_R + PLACED ( 59022 120150 ) FS ;
    - _18812_ INVx1_ASAP7_75t_R + PLACED ( 59400 105570 ) FS ;
    - hold2736 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 45738 56430 ) FS ;
    - hold2737 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 46008 55620 ) N ;
END COMPONENTS
END DESIGN
