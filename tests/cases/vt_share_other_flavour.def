VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_other_flavour ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

# 2 SLVT of 10 logic cells (20%), but one cell of the R flavour
COMPONENTS 33 ;
    - slvt_0 INVx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - slvt_1 NAND2x1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - slvt_2 SDFHx1_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - clkbuf_leaf_0_clk BUFx4f_ASAP7_75t_SL
      + PLACED ( 2916 1080 ) N ;
    - lvt_0 INVx2_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - lvt_1 NAND2x1_ASAP7_75t_L + PLACED ( 1296 1350 ) FS ;
    - lvt_2 SDFHx1_ASAP7_75t_L + PLACED ( 1620 1350 ) FS ;
    - lvt_3 AO22x1_ASAP7_75t_L + PLACED ( 2916 1350 ) FS ;
    - lvt_4 TIELOx1_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
    - lvt_5 HB1xp67_ASAP7_75t_L + PLACED ( 3456 1350 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1000 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 1000 1350 ) FS ;
    - fill_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3672 1080 ) N ;
    - fill_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3726 1080 ) N ;
    - fill_2 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3780 1080 ) N ;
    - fill_3 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3834 1080 ) N ;
    - fill_4 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3888 1080 ) N ;
    - fill_5 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 3942 1080 ) N ;
    - fill_6 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 3969 1080 ) N ;
    - fill_7 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 3996 1080 ) N ;
    - fill_8 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3672 1350 ) FS ;
    - fill_9 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3726 1350 ) FS ;
    - decap_0 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 4050 1080 ) N ;
    - decap_1 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 4158 1080 ) N ;
    - decap_2 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 4266 1080 ) N ;
    - decap_3 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 4050 1350 ) FS ;
    - decap_4 DECAPx4_ASAP7_75t_L + SOURCE DIST + PLACED ( 4266 1350 ) FS ;
    - decap_5 DECAPx4_ASAP7_75t_L + SOURCE DIST + PLACED ( 4590 1350 ) FS ;
    - decap_6 DECAPx6_ASAP7_75t_L + SOURCE DIST + PLACED ( 4590 1080 ) N ;
    - decap_7 DECAPx6_ASAP7_75t_L + SOURCE DIST + PLACED ( 5130 1080 ) N ;
    - decap_8 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 5130 1350 ) FS ;
    - decap_9 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 5670 1350 ) FS ;
    - ram_0 fakeram7_256x32 + FIXED ( 8000 2000 ) N ;
END COMPONENTS

END DESIGN
