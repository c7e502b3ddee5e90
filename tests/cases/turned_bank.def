VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 208872 132300 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3790 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - bank\[0\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 10152 45360 ) S ;
    - bank\[1\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 36882 45360 ) N ;
END COMPONENTS
PINS 1 ;
    - feat_valid + NET feat_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 208860 100000 ) N ;
END PINS
NETS 1 ;
    - feat_valid ( PIN feat_valid ) ;
END NETS
END DESIGN
