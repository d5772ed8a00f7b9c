VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
COMPONENTS 24 ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 88000 8000 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 89000 8000 ) N ;
    - u_or OR2x2_ASAP7_75t_R + PLACED ( 80000 8000 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 70000 8000 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 50000 8000 ) N ;
    - u_tie TIELOx1_ASAP7_75t_R + PLACED ( 50000 12000 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 50000 2000 ) N ;
    - u_icg ICGx1_ASAP7_75t_R + PLACED ( 60000 2000 ) N ;
    - u_core.r1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 90000 10000 ) N ;
    - u_core.r2$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 85000 10000 ) N ;
    - u_core.r3$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 70000 10000 ) N ;
    - u_core.r4$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 50000 10000 ) N ;
    - u_out INVx1_ASAP7_75t_R + PLACED ( 70000 14000 ) N ;
    - u_scan_out AND2x2_ASAP7_75t_R + PLACED ( 50000 14000 ) N ;
    - u_blk small_block + FIXED ( 40000 5000 ) N ;
    - spare_c00_tie TIELOx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - spare_c00_INVx2_0 INVx2_ASAP7_75t_R + PLACED ( 10500 10000 ) N ;
    - spare_c00_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 11000 10000 ) N ;
    - spare_c00_XOR2x1_0 XOR2x1_ASAP7_75t_R + PLACED ( 11500 10000 ) N ;
    - spare_c00_TIEHIx1_0 TIEHIx1_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
    - spare_c00_SDFHx1_pclk_0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 11000 ) N ;
    - spare_c01_tie TIELOx1_ASAP7_75t_R + PLACED ( 90000 4000 ) N ;
    - spare_c01_INVx2_0 INVx2_ASAP7_75t_R + PLACED ( 90500 4000 ) N ;
    - spare_c01_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 91000 4000 ) N ;
    - spare_c01_XOR2x1_0 XOR2x1_ASAP7_75t_R + PLACED ( 91500 4000 ) N ;
    - spare_c01_SDFHx1_clk_0 SDFHx1_ASAP7_75t_R + PLACED ( 90000 5000 ) N ;
END COMPONENTS
PINS 11 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -150 ) ( 12 150 )
        + PLACED ( 92000 0 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -150 ) ( 12 150 )
        + PLACED ( 93000 0 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -150 ) ( 12 150 )
        + PLACED ( 8000 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -150 ) ( 12 150 )
        + PLACED ( 9000 0 ) N ;
END PINS
END DESIGN
