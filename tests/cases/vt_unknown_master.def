VERSION 5.8 ;
DESIGN gmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
COMPONENTS 3 ;
    - u_gate NAND2xp5_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_gate_sram NAND2xp5_ASAP7_75t_SRAM + PLACED ( 1500 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
END COMPONENTS
END DESIGN
