VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxdsp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 1680 ) ( 2779200 1113420 ) ;
ROW ROW_0 CoreSite 33600 15120 FS DO 5650 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 33600 18900 N DO 5650 BY 1 STEP 480 0 ;
ROW ROW_286 CoreSite 33600 1096200 FS DO 5650 BY 1 STEP 480 0 ;
COMPONENTS 17 ;
    - u_hist_a.u_ram RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 33600 15120 ) FS ;
    - u_hist_b.u_ram RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 33600 234360 ) FS ;
    - u_hist_c.u_ram RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 533760 15120 ) FS ;
    - u_hist_d.u_ram RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 533760 234360 ) N ;
    - u_surv_0.u_ram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1096320 15120 ) FS ;
    - u_surv_1.u_ram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1960800 15120 ) FS ;
    - u_surv_2.u_ram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1096320 162540 ) FS ;
    - u_surv_3.u_ram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1960800 665280 ) FS ;
    - u_lms_a.sample\[0\] sg13g2_sdfrbpq_1 + PLACED ( 600000 800000 ) N ;
    - u_lms_a.sample\[1\] sg13g2_sdfrbpq_1 + PLACED ( 610000 800000 ) N ;
    - u_lms_a.sample\[2\] sg13g2_sdfrbpq_1 + PLACED ( 620000 800000 ) N ;
    - u_cfg.address\[0\] sg13g2_sdfrbpq_1 + PLACED ( 2000000 800000 ) N ;
    - u_mgmt_reset_sync.u_sync.stage sg13g2_sdfrbpq_1 + PLACED ( 2100000 800000 ) N ;
    - scan_in_buffer_0 sg13g2_buf_4 + PLACED ( 1700000 850000 ) N ;
    - scan_out_buffer_0 sg13g2_buf_4 + PLACED ( 1700000 854000 ) N ;
    - scan_out_buffer_8 sg13g2_buf_4 + PLACED ( 2150000 850000 ) N ;
    - repair_buffer_1 sg13g2_buf_4 + PLACED ( 2000160 735000 ) N ;
END COMPONENTS
PINS 7 ;
    - cfg_in_valid + NET cfg_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -750 ) ( 130 750 )
        + FIXED ( 48000 1112670 ) N ;
    - adc_a_data[0] + NET adc_a_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -750 ) ( 130 750 )
        + FIXED ( 62880 1112670 ) N ;
    - clk_sym + NET clk_sym + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -750 ) ( 130 750 )
        + FIXED ( 900000 1112670 ) N ;
    - clk_mgmt + NET clk_mgmt + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -750 ) ( 130 750 )
        + FIXED ( 2100000 1112670 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -750 -130 ) ( 750 130 )
        + FIXED ( 2778450 500000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -750 ) ( 130 750 )
        + FIXED ( 2205600 1112670 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -750 ) ( 130 750 )
        + FIXED ( 2220480 1112670 ) N ;
END PINS
NETS 12 ;
    - clk_sym ( PIN clk_sym ) ( u_lms_a.sample\[0\] CLK ) ( u_lms_a.sample\[1\] CLK ) ( u_lms_a.sample\[2\] CLK ) + USE SIGNAL ;
    - clk_mgmt ( PIN clk_mgmt ) ( u_cfg.address\[0\] CLK ) ( u_mgmt_reset_sync.u_sync.stage CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_buffer_0 A ) + USE SIGNAL ;
    - scan_in_buffered_0 ( scan_in_buffer_0 X ) ( u_lms_a.sample\[0\] SCD ) + USE SIGNAL ;
    - sample_0 ( u_lms_a.sample\[0\] Q ) ( u_lms_a.sample\[1\] SCD ) ( u_lms_a.sample\[1\] D ) + USE SIGNAL ;
    - sample_1 ( u_lms_a.sample\[1\] Q ) ( u_cfg.address\[0\] SCD ) ( u_lms_a.sample\[2\] D ) + USE SIGNAL ;
    - address_0 ( u_cfg.address\[0\] Q ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 X ) + USE SIGNAL ;
    - released ( u_mgmt_reset_sync.u_sync.stage Q ) ( scan_out_buffer_8 A ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( scan_out_buffer_8 X ) + USE SIGNAL ;
    - adc_a_data[0] ( PIN adc_a_data[0] ) ( u_lms_a.sample\[0\] D ) + USE SIGNAL ;
    - cfg_in_valid ( PIN cfg_in_valid ) ( repair_buffer_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
