VERSION 5.8 ;
DESIGN oqb ;
COMPONENTS 3 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u2 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u3 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
