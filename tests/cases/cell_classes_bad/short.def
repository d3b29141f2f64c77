VERSION 5.8 ;
DESIGN short ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
END COMPONENTS
END DESIGN
