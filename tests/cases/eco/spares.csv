name,master,cluster,x_um,y_um,clock
spare_c00_INVx2_0,INVx2_ASAP7_75t_R,c00,10.5,10.0,
spare_c00_NAND2x1_0,NAND2x1_ASAP7_75t_R,c00,11.0,10.0,
spare_c00_XOR2x1_0,XOR2x1_ASAP7_75t_R,c00,11.5,10.0,
spare_c00_TIEHIx1_0,TIEHIx1_ASAP7_75t_R,c00,12.0,10.0,
spare_c00_SDFHx1_pclk_0,SDFHx1_ASAP7_75t_R,c00,10.0,11.0,pclk
spare_c01_INVx2_0,INVx2_ASAP7_75t_R,c01,90.5,4.0,
spare_c01_NAND2x1_0,NAND2x1_ASAP7_75t_R,c01,91.0,4.0,
spare_c01_XOR2x1_0,XOR2x1_ASAP7_75t_R,c01,91.5,4.0,
spare_c01_SDFHx1_clk_0,SDFHx1_ASAP7_75t_R,c01,90.0,5.0,clk
