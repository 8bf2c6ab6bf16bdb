VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pyu_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 66240 121536 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1186 BY 1 STEP 54 0 ;
ROW ROW_441 asap7sc7p5t 1080 120150 FS DO 1186 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_banks.g_pair\[0\].g_bank\[0\].u_sram.g_deep.u_ram fakeram_256x64 + FIXED ( 1080 19440 ) FN ;
    - u_banks.g_pair\[0\].g_bank\[1\].u_sram.g_deep.u_ram fakeram_256x64 + FIXED ( 48404 19440 ) N ;
    - u_banks.g_pair\[1\].g_bank\[0\].u_sram.g_deep.u_ram fakeram_256x64 + FIXED ( 1080 61440 ) FN ;
    - u_banks.g_pair\[1\].g_bank\[1\].u_sram.g_deep.u_ram fakeram_256x64 + FIXED ( 48404 61440 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 0 ) ( 66240 27072 ) ;
END BLOCKAGES
NETS 1 ;
    - fill_data_0
      + ROUTED M6 ( 20000 12016 ) ( 40000 * ) ;
END NETS
END DESIGN
