.. Written by make integration-tables from build/halley_dec/7_leakage.def, layout run 62L.

====================  ======  =====  =====  ============================
Port                  Dir     Edge   Layer  Position along the edge (um)
====================  ======  =====  =====  ============================
``ro_data[63:0]``     input   west   M4     46.380 to 111.276
``ro_last``           input   west   M4     53.292
``ro_patch[3:0]``     input   west   M4     53.484 to 54.060
``ro_ready``          output  west   M4     54.252
``ro_valid``          input   west   M4     54.444
``cfg_rdata[31:0]``   output  north  M5     89.196 to 125.100
``cfg_addr[15:0]``    input   north  M5     91.116 to 131.436
``cfg_wdata[31:0]``   input   north  M5     91.884 to 133.740
``cfg_req``           input   north  M5     96.876
``clk_cfg``           input   north  M5     97.068
``cfg_ack``           output  north  M5     97.260
``rst_cfg_n``         input   north  M5     97.836
``cfg_we``            input   north  M5     99.564
``corr_data[127:0]``  output  east   M4     28.332 to 141.996
``corr_valid``        output  east   M4     113.772
``corr_ready``        input   east   M4     113.964
``corr_last``         output  east   M4     114.156
``scan_in[15:0]``     input   south  M5     83.820 to 96.684
``rst_core_n``        input   south  M5     98.028
``test_mode``         input   south  M5     98.220
``clk_core``          input   south  M5     98.988
``scan_en``           input   south  M5     99.372
``scan_out[15:0]``    output  south  M5     177.900 to 182.892
====================  ======  =====  =====  ============================
