.. Written by make integration-tables from build/halley_dec/7_leakage.def, layout run 61L.

====================  ======  =====  =====  ============================
Port                  Dir     Edge   Layer  Position along the edge (um)
====================  ======  =====  =====  ============================
``ro_data[63:0]``     input   west   M4     46.380 to 111.276
``ro_last``           input   west   M4     53.292
``ro_patch[3:0]``     input   west   M4     53.484 to 54.060
``ro_ready``          output  west   M4     54.252
``ro_valid``          input   west   M4     54.444
``cfg_addr[15:0]``    input   north  M5     85.356 to 133.740
``cfg_wdata[31:0]``   input   north  M5     86.124 to 133.356
``cfg_rdata[31:0]``   output  north  M5     86.316 to 102.060
``cfg_we``            input   north  M5     98.220
``cfg_req``           input   north  M5     98.412
``clk_cfg``           input   north  M5     98.604
``cfg_ack``           output  north  M5     98.988
``rst_cfg_n``         input   north  M5     99.180
``corr_data[127:0]``  output  east   M4     52.908 to 129.516
``corr_valid``        output  east   M4     99.948
``corr_ready``        input   east   M4     100.140
``corr_last``         output  east   M4     100.332
``scan_in[15:0]``     input   south  M5     83.820 to 96.492
``rst_core_n``        input   south  M5     98.028
``clk_core``          input   south  M5     98.988
``test_mode``         input   south  M5     99.180
``scan_en``           input   south  M5     99.372
``scan_out[15:0]``    output  south  M5     177.900 to 180.780
====================  ======  =====  =====  ============================
