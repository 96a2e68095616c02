VERSION 5.8 ;
DESIGN oqb ;
COMPONENTS 4 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u2 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - bank0 fakeram_256x64 + PLACED ( 0 0 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
