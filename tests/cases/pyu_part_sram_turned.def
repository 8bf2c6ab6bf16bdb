VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pyu_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 65088 120384 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1165 BY 1 STEP 54 0 ;
ROW ROW_436 asap7sc7p5t 1080 118800 FS DO 1165 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_banks.g_pair\[0\].g_bank\[0\].u_sram.g_deep.u_ram fakeram_256x64 + FIXED ( 1080 18360 ) N ;
    - u_banks.g_pair\[0\].g_bank\[1\].u_sram.g_deep.u_ram fakeram_256x64 + FIXED ( 47270 18360 ) N ;
    - u_banks.g_pair\[1\].g_bank\[0\].u_sram.g_deep.u_ram fakeram_256x64 + FIXED ( 1080 60360 ) FN ;
    - u_banks.g_pair\[1\].g_bank\[1\].u_sram.g_deep.u_ram fakeram_256x64 + FIXED ( 47270 60360 ) N ;
END COMPONENTS
END DESIGN
