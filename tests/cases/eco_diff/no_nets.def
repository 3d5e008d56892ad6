VERSION 5.8 ;
DESIGN broken ;
COMPONENTS 1 ;
    - u_one sg13g2_inv_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
