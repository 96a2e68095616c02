VERSION 5.8 ;
DESIGN oqb ;
COMPONENTS 4 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
