.. Written by make integration-tables from build/halley_dec/7_leakage.def, layout run 20L.

====================  ======  =====  =====  ============================
Port                  Dir     Edge   Layer  Position along the edge (um)
====================  ======  =====  =====  ============================
``ro_data[63:0]``     input   west   M4     46.380 to 111.276
``ro_patch[3:0]``     input   west   M4     51.372 to 51.852
``ro_last``           input   west   M4     52.524
``ro_valid``          input   west   M4     52.716
``ro_ready``          output  west   M4     65.964
``cfg_ack``           output  north  M5     83.628
``cfg_addr[15:0]``    input   north  M5     83.724 to 151.980
``cfg_rdata[31:0]``   output  north  M5     84.204 to 87.180
``cfg_req``           input   north  M5     87.276
``cfg_wdata[31:0]``   input   north  M5     87.372 to 153.228
``cfg_we``            input   north  M5     88.812
``clk_cfg``           input   north  M5     88.908
``rst_cfg_n``         input   north  M5     89.004
``corr_valid``        output  east   M4     97.932
``corr_ready``        input   east   M4     98.028
``corr_last``         output  east   M4     98.316
``corr_data[127:0]``  output  east   M4     99.852 to 129.900
``test_mode``         input   south  M5     83.628
``scan_in[15:0]``     input   south  M5     83.724 to 99.276
``rst_core_n``        input   south  M5     98.028
``clk_core``          input   south  M5     98.988
``scan_en``           input   south  M5     99.372
``scan_out[15:0]``    output  south  M5     163.020 to 164.460
====================  ======  =====  =====  ============================
