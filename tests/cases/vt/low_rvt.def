VERSION 5.8 ;
DESIGN oqb ;
COMPONENTS 5 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u2 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u3 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u4 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - fill1 FILLERxp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
