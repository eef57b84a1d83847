VERSION 5.8 ;
DESIGN macro_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 49464 345060 ) ;
COMPONENTS 3 ;
    - u_copy0_way0.u_ram fakeram7_256x34 + FIXED ( 38374 175152 ) N ;
    - u_copy0_way1.u_ram fakeram7_256x34 + FIXED ( 38374 217680 ) N ;
    - u_logic INVx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
