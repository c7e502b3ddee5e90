VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 208872 132300 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3790 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 20160 2160 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + PLACED ( 40176 2160 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + PLACED ( 60192 2160 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + PLACED ( 6210 2160 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 2376 2160 ) N ;
    - bank\[0\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 10152 45360 ) N ;
    - _000001_ NAND2xp5_ASAP7_75t_SL + PLACED ( 2430 2160 ) N ;
    - _000002_ INVx1_ASAP7_75t_SL + PLACED ( 2646 2160 ) N ;
    - _000003_ AND2x2_ASAP7_75t_SL + PLACED ( 2808 2160 ) N ;
    - _000004_ NOR2xp33_ASAP7_75t_SL + PLACED ( 3132 2160 ) N ;
    - _000005_ BUFx2_ASAP7_75t_R + PLACED ( 3402 2160 ) N ;
    - _000006_ INVx1_ASAP7_75t_R + PLACED ( 3726 2160 ) N ;
    - _000007_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3888 2160 ) N ;
    - _000008_ OAI21xp5_ASAP7_75t_L + PLACED ( 5346 2160 ) N ;
END COMPONENTS
END DESIGN
