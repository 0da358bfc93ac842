VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mvc_column ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 938400 1769040 ) ;
ROW ROW_183 CoreSite 10080 703080 FS DO 1913 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 10080 706860 N DO 1913 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 10080 710640 FS DO 1913 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 10080 714420 N DO 1913 BY 1 STEP 480 0 ;
TRACKS X 480 DO 1955 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 4212 STEP 420 LAYER Metal2 ;
COMPONENTS 51 ;
    - u_lcache.u_sram_high.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 76800 453600 ) N ;
    - u_lcache.u_sram_low.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist
      + SOURCE NETLIST + FIXED ( 76800 162540 ) FS
      + HALO 10000 10000 10000 10000 ;
    - u_wbuf.u_sram_high.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 76800 1198260 ) N ;
    - u_wbuf.u_sram_low.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 76800 907200 ) FS ;
    - u_packer.word\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 538080 703080 ) FS ;
    - u_packer.word\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 555360 703080 ) FS ;
    - _0412_ sg13g2_a22oi_1 + PLACED ( 572640 703080 ) FS ;
    - _0413_ sg13g2_a22oi_1 + PLACED ( 576000 703080 ) FS ;
    - FILLER_183_20 sg13g2_fill_4 + SOURCE DIST + PLACED ( 579360 703080 ) FS ;
    - _0414_ sg13g2_nand2_1 + PLACED ( 581760 703080 ) FS ;
    - _0415_ sg13g2_inv_1 + PLACED ( 584160 703080 ) FS ;
    - u_packer.word\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 586080 703080 ) FS ;
    - FILLER_183_88 sg13g2_fill_2 + SOURCE DIST + PLACED ( 603360 703080 ) FS ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 604800 703080 ) FS ;
    - _0416_ sg13g2_o21ai_1 + PLACED ( 609600 703080 ) FS ;
    - u_packer.word\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 538080 706860 ) N ;
    - _0417_ sg13g2_a221oi_1 + PLACED ( 555360 706860 ) N ;
    - _0418_ sg13g2_nor2_1 + PLACED ( 559680 706860 ) N ;
    - _0419_ sg13g2_xor2_1 + PLACED ( 562080 706860 ) N ;
    - input12 sg13g2_buf_2 + PLACED ( 566400 706860 ) N ;
    - FILLER_184_40 sg13g2_fill_8 + SOURCE DIST + PLACED ( 569280 706860 ) N ;
    - u_packer.count\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 573600 706860 ) N ;
    - _0420_ sg13g2_and2_1 + PLACED ( 590880 706860 ) N ;
    - _0421_ sg13g2_inv_1 + PLACED ( 593760 706860 ) N ;
    - fanout88 sg13g2_buf_8 + PLACED ( 595680 706860 ) N ;
    - u_wbuf.burst\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 538080 710640 ) FS ;
    - u_wbuf.burst\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 555360 710640 ) FS ;
    - _0422_ sg13g2_a22oi_1 + PLACED ( 572640 710640 ) FS ;
    - _0423_ sg13g2_nand2_1 + PLACED ( 576000 710640 ) FS ;
    - FILLER_185_75 sg13g2_fill_1 + SOURCE DIST + PLACED ( 578400 710640 ) FS ;
    - _0424_ sg13g2_buf_1 + PLACED ( 579360 710640 ) FS ;
    - u_wbuf.u_clock_gate.u_gate sg13g2_slgcp_1 + PLACED ( 581760 710640 ) FS ;
    - _0425_ sg13g2_inv_1 + PLACED ( 590400 710640 ) FS ;
    - DECAP_185_110 sg13g2_decap_4 + SOURCE DIST + PLACED ( 592320 710640 ) FS ;
    - _0426_ sg13g2_o21ai_1 + PLACED ( 594720 710640 ) FS ;
    - u_lcache.line\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 538080 714420 ) N ;
    - _0427_ sg13g2_a22oi_1 + PLACED ( 555360 714420 ) N ;
    - _0428_ sg13g2_nor2_1 + PLACED ( 558720 714420 ) N ;
    - clkbuf_2_1__f_clk_core sg13g2_buf_8 + PLACED ( 561120 714420 ) N ;
    - _0429_ sg13g2_xor2_1 + PLACED ( 567840 714420 ) N ;
    - FILLER_186_60 sg13g2_fill_8 + SOURCE DIST + PLACED ( 572160 714420 ) N ;
    - u_lcache.line\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 576480 714420 ) N ;
    - _0430_ sg13g2_buf_2 + PLACED ( 593760 714420 ) N ;
    - ANTENNA_3 sg13g2_antennanp + PLACED ( 596640 714420 ) N ;
    - _0431_ sg13g2_nand2_1 + PLACED ( 598560 714420 ) N ;
    - output40 sg13g2_buf_2 + PLACED ( 600960 714420 ) N ;
    - u_packer.valid\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1
      + SOURCE NETLIST
      + PLACED ( 612480 703080 ) FS ;
    - u_lcache.u_clock_gate.u_gate sg13g2_slgcp_1 + FIXED ( 602400 706860 ) N ;
    - spare_tie sg13g2_tielo + SOURCE USER + COVER ( 597600 710640 ) FS ;
    - spare_inv sg13g2_inv_1 + SOURCE USER + UNPLACED ;
    - u_lcache\/tag\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 603840 714420 ) N
      + PROPERTY hold_margin "0.05 ns" ;
END COMPONENTS
PINS 11 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -820 ) ( 1100 820 )
        + LAYER TopMetal1 ( -1100 -1768220 ) ( 1100 820 )
        + FIXED ( 894800 1768220 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -820 ) ( 1100 820 )
        + FIXED ( 874800 1768220 ) N
      + PORT
        + LAYER TopMetal1 ( -1100 -1768220 ) ( 1100 820 )
        + FIXED ( 63600 1768220 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 492960 360 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 496800 360 ) N ;
    - lc_addr[0] + NET lc_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 451680 360 ) N ;
    - lc_addr[1] + NET lc_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 448800 360 ) N ;
    - lc_addr[2] + NET lc_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 445920 360 ) N ;
    - in0_tdata[0] + NET in0_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 120480 1768680 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 530400 360 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 533280 360 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 536160 360 ) N ;
END PINS
NETS 2 ;
    - clk_core ( PIN clk_core ) ( clkbuf_2_1__f_clk_core A ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_packer.word\[0\]$_DFF_PN0_ SCE ) + USE SIGNAL ;
END NETS
END DESIGN
