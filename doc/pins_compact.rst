Gable-MCU compact outline: pins
===============================

.. Written by scripts/doc_tables.py from the routed DEF of runs/2026-12-24-logic-fixes.rst (sha256 811ca5bd88adaaeb); do not edit by hand.

Every signal pin of ``gable_mcu`` with its centre, from the routed DEF of runs/2026-12-24-logic-fixes.rst (sha256 811ca5bd88adaaeb). Each pin is placed from the pin file ``flow/compact/pins.csv``, written once from the first routed layout on the compact die, so the list does not change when the layout is rebuilt. The supply pins are the M9 straps, given in "Gable-MCU compact outline: bump and grid plan".

=====  =====================  =========  =====  =======  =======
edge   pin                    direction  layer  x (um)   y (um)
=====  =====================  =========  =====  =======  =======
west   ``fab_req_addr[0]``    input      M4     0.042    89.772
west   ``fab_req_addr[1]``    input      M4     0.042    89.580
west   ``fab_req_addr[2]``    input      M4     0.042    88.524
west   ``fab_req_addr[3]``    input      M4     0.042    85.260
west   ``fab_req_addr[4]``    input      M4     0.042    83.100
west   ``fab_req_addr[5]``    input      M4     0.042    88.860
west   ``fab_req_addr[6]``    input      M4     0.042    89.484
west   ``fab_req_addr[7]``    input      M4     0.042    85.932
west   ``fab_req_addr[8]``    input      M4     0.042    83.916
west   ``fab_req_addr[9]``    input      M4     0.042    89.676
west   ``fab_req_addr[10]``   input      M4     0.042    84.732
west   ``fab_req_ready``      output     M4     0.042    87.900
west   ``fab_req_valid``      input      M4     0.042    87.804
west   ``fab_req_wdata[0]``   input      M4     0.042    58.236
west   ``fab_req_wdata[1]``   input      M4     0.042    30.780
west   ``fab_req_wdata[2]``   input      M4     0.042    57.372
west   ``fab_req_wdata[3]``   input      M4     0.042    30.876
west   ``fab_req_wdata[4]``   input      M4     0.042    30.972
west   ``fab_req_wdata[5]``   input      M4     0.042    31.068
west   ``fab_req_wdata[6]``   input      M4     0.042    31.452
west   ``fab_req_wdata[7]``   input      M4     0.042    32.028
west   ``fab_req_wdata[8]``   input      M4     0.042    31.260
west   ``fab_req_wdata[9]``   input      M4     0.042    32.556
west   ``fab_req_wdata[10]``  input      M4     0.042    31.356
west   ``fab_req_wdata[11]``  input      M4     0.042    31.740
west   ``fab_req_wdata[12]``  input      M4     0.042    33.276
west   ``fab_req_wdata[13]``  input      M4     0.042    32.460
west   ``fab_req_wdata[14]``  input      M4     0.042    31.164
west   ``fab_req_wdata[15]``  input      M4     0.042    32.652
west   ``fab_req_wdata[16]``  input      M4     0.042    60.732
west   ``fab_req_wdata[17]``  input      M4     0.042    60.444
west   ``fab_req_wdata[18]``  input      M4     0.042    33.804
west   ``fab_req_wdata[19]``  input      M4     0.042    62.076
west   ``fab_req_wdata[20]``  input      M4     0.042    59.772
west   ``fab_req_wdata[21]``  input      M4     0.042    33.948
west   ``fab_req_wdata[22]``  input      M4     0.042    34.476
west   ``fab_req_wdata[23]``  input      M4     0.042    34.668
west   ``fab_req_wdata[24]``  input      M4     0.042    58.044
west   ``fab_req_wdata[25]``  input      M4     0.042    61.692
west   ``fab_req_wdata[26]``  input      M4     0.042    36.684
west   ``fab_req_wdata[27]``  input      M4     0.042    35.820
west   ``fab_req_wdata[28]``  input      M4     0.042    59.580
west   ``fab_req_wdata[29]``  input      M4     0.042    62.268
west   ``fab_req_wdata[30]``  input      M4     0.042    35.196
west   ``fab_req_wdata[31]``  input      M4     0.042    59.964
west   ``fab_req_wdata[32]``  input      M4     0.042    39.084
west   ``fab_req_wdata[33]``  input      M4     0.042    36.972
west   ``fab_req_wdata[34]``  input      M4     0.042    59.100
west   ``fab_req_wdata[35]``  input      M4     0.042    37.596
west   ``fab_req_wdata[36]``  input      M4     0.042    39.372
west   ``fab_req_wdata[37]``  input      M4     0.042    38.364
west   ``fab_req_wdata[38]``  input      M4     0.042    61.212
west   ``fab_req_wdata[39]``  input      M4     0.042    39.900
west   ``fab_req_wdata[40]``  input      M4     0.042    55.356
west   ``fab_req_wdata[41]``  input      M4     0.042    54.396
west   ``fab_req_wdata[42]``  input      M4     0.042    56.700
west   ``fab_req_wdata[43]``  input      M4     0.042    48.300
west   ``fab_req_wdata[44]``  input      M4     0.042    55.644
west   ``fab_req_wdata[45]``  input      M4     0.042    59.388
west   ``fab_req_wdata[46]``  input      M4     0.042    60.828
west   ``fab_req_wdata[47]``  input      M4     0.042    60.348
west   ``fab_req_wdata[48]``  input      M4     0.042    56.412
west   ``fab_req_wdata[49]``  input      M4     0.042    57.084
west   ``fab_req_wdata[50]``  input      M4     0.042    57.276
west   ``fab_req_wdata[51]``  input      M4     0.042    55.452
west   ``fab_req_wdata[52]``  input      M4     0.042    54.204
west   ``fab_req_wdata[53]``  input      M4     0.042    56.220
west   ``fab_req_wdata[54]``  input      M4     0.042    56.028
west   ``fab_req_wdata[55]``  input      M4     0.042    58.812
west   ``fab_req_wdata[56]``  input      M4     0.042    62.556
west   ``fab_req_wdata[57]``  input      M4     0.042    60.636
west   ``fab_req_wdata[58]``  input      M4     0.042    58.428
west   ``fab_req_wdata[59]``  input      M4     0.042    57.468
west   ``fab_req_wdata[60]``  input      M4     0.042    58.524
west   ``fab_req_wdata[61]``  input      M4     0.042    59.292
west   ``fab_req_wdata[62]``  input      M4     0.042    61.788
west   ``fab_req_wdata[63]``  input      M4     0.042    63.564
west   ``fab_req_write``      input      M4     0.042    87.084
west   ``fab_rsp_rdata[0]``   output     M4     0.042    55.740
west   ``fab_rsp_rdata[1]``   output     M4     0.042    55.836
west   ``fab_rsp_rdata[2]``   output     M4     0.042    55.548
west   ``fab_rsp_rdata[3]``   output     M4     0.042    57.948
west   ``fab_rsp_rdata[4]``   output     M4     0.042    58.140
west   ``fab_rsp_rdata[5]``   output     M4     0.042    57.180
west   ``fab_rsp_rdata[6]``   output     M4     0.042    56.892
west   ``fab_rsp_rdata[7]``   output     M4     0.042    53.724
west   ``fab_rsp_rdata[8]``   output     M4     0.042    58.908
west   ``fab_rsp_rdata[9]``   output     M4     0.042    60.924
west   ``fab_rsp_rdata[10]``  output     M4     0.042    62.172
west   ``fab_rsp_rdata[11]``  output     M4     0.042    56.508
west   ``fab_rsp_rdata[12]``  output     M4     0.042    57.564
west   ``fab_rsp_rdata[13]``  output     M4     0.042    58.332
west   ``fab_rsp_rdata[14]``  output     M4     0.042    61.980
west   ``fab_rsp_rdata[15]``  output     M4     0.042    61.308
west   ``fab_rsp_rdata[16]``  output     M4     0.042    53.436
west   ``fab_rsp_rdata[17]``  output     M4     0.042    56.316
west   ``fab_rsp_rdata[18]``  output     M4     0.042    59.196
west   ``fab_rsp_rdata[19]``  output     M4     0.042    55.164
west   ``fab_rsp_rdata[20]``  output     M4     0.042    59.484
west   ``fab_rsp_rdata[21]``  output     M4     0.042    54.684
west   ``fab_rsp_rdata[22]``  output     M4     0.042    58.716
west   ``fab_rsp_rdata[23]``  output     M4     0.042    55.068
west   ``fab_rsp_rdata[24]``  output     M4     0.042    53.916
west   ``fab_rsp_rdata[25]``  output     M4     0.042    59.868
west   ``fab_rsp_rdata[26]``  output     M4     0.042    62.364
west   ``fab_rsp_rdata[27]``  output     M4     0.042    54.012
west   ``fab_rsp_rdata[28]``  output     M4     0.042    61.596
west   ``fab_rsp_rdata[29]``  output     M4     0.042    58.620
west   ``fab_rsp_rdata[30]``  output     M4     0.042    60.540
west   ``fab_rsp_rdata[31]``  output     M4     0.042    59.676
west   ``fab_rsp_rdata[32]``  output     M4     0.042    53.532
west   ``fab_rsp_rdata[33]``  output     M4     0.042    54.876
west   ``fab_rsp_rdata[34]``  output     M4     0.042    54.108
west   ``fab_rsp_rdata[35]``  output     M4     0.042    54.492
west   ``fab_rsp_rdata[36]``  output     M4     0.042    55.932
west   ``fab_rsp_rdata[37]``  output     M4     0.042    53.628
west   ``fab_rsp_rdata[38]``  output     M4     0.042    53.820
west   ``fab_rsp_rdata[39]``  output     M4     0.042    54.972
west   ``fab_rsp_rdata[40]``  output     M4     0.042    61.884
west   ``fab_rsp_rdata[41]``  output     M4     0.042    63.420
west   ``fab_rsp_rdata[42]``  output     M4     0.042    63.756
west   ``fab_rsp_rdata[43]``  output     M4     0.042    56.988
west   ``fab_rsp_rdata[44]``  output     M4     0.042    61.116
west   ``fab_rsp_rdata[45]``  output     M4     0.042    59.004
west   ``fab_rsp_rdata[46]``  output     M4     0.042    62.796
west   ``fab_rsp_rdata[47]``  output     M4     0.042    60.252
west   ``fab_rsp_rdata[48]``  output     M4     0.042    54.300
west   ``fab_rsp_rdata[49]``  output     M4     0.042    56.796
west   ``fab_rsp_rdata[50]``  output     M4     0.042    57.852
west   ``fab_rsp_rdata[51]``  output     M4     0.042    54.780
west   ``fab_rsp_rdata[52]``  output     M4     0.042    60.156
west   ``fab_rsp_rdata[53]``  output     M4     0.042    55.260
west   ``fab_rsp_rdata[54]``  output     M4     0.042    57.660
west   ``fab_rsp_rdata[55]``  output     M4     0.042    56.124
west   ``fab_rsp_rdata[56]``  output     M4     0.042    56.604
west   ``fab_rsp_rdata[57]``  output     M4     0.042    61.404
west   ``fab_rsp_rdata[58]``  output     M4     0.042    61.500
west   ``fab_rsp_rdata[59]``  output     M4     0.042    54.588
west   ``fab_rsp_rdata[60]``  output     M4     0.042    61.020
west   ``fab_rsp_rdata[61]``  output     M4     0.042    57.756
west   ``fab_rsp_rdata[62]``  output     M4     0.042    60.060
west   ``fab_rsp_rdata[63]``  output     M4     0.042    62.460
west   ``fab_rsp_valid``      output     M4     0.042    88.956
north  ``clk_aon``            input      M5     115.068  119.568
north  ``clk_core``           input      M5     80.892   119.568
north  ``irq_ext[0]``         input      M5     95.148   119.568
north  ``irq_ext[1]``         input      M5     95.388   119.568
north  ``irq_ext[2]``         input      M5     94.332   119.568
north  ``irq_ext[3]``         input      M5     94.524   119.568
north  ``irq_ext[4]``         input      M5     93.372   119.568
north  ``irq_ext[5]``         input      M5     93.612   119.568
north  ``irq_ext[6]``         input      M5     93.468   119.568
north  ``irq_ext[7]``         input      M5     93.708   119.568
north  ``irq_out``            output     M5     103.068  119.568
north  ``reg_ack``            output     M5     128.316  119.568
north  ``reg_addr[0]``        input      M5     1.980    119.568
north  ``reg_addr[1]``        input      M5     1.884    119.568
north  ``reg_addr[2]``        input      M5     120.828  119.568
north  ``reg_addr[3]``        input      M5     120.732  119.568
north  ``reg_addr[4]``        input      M5     123.420  119.568
north  ``reg_addr[5]``        input      M5     123.132  119.568
north  ``reg_addr[6]``        input      M5     123.036  119.568
north  ``reg_addr[7]``        input      M5     122.940  119.568
north  ``reg_addr[8]``        input      M5     127.452  119.568
north  ``reg_addr[9]``        input      M5     127.644  119.568
north  ``reg_addr[10]``       input      M5     128.220  119.568
north  ``reg_addr[11]``       input      M5     128.124  119.568
north  ``reg_addr[12]``       input      M5     128.028  119.568
north  ``reg_addr[13]``       input      M5     127.932  119.568
north  ``reg_addr[14]``       input      M5     127.548  119.568
north  ``reg_addr[15]``       input      M5     127.836  119.568
north  ``reg_rdata[0]``       output     M5     114.108  119.568
north  ``reg_rdata[1]``       output     M5     115.692  119.568
north  ``reg_rdata[2]``       output     M5     112.620  119.568
north  ``reg_rdata[3]``       output     M5     108.396  119.568
north  ``reg_rdata[4]``       output     M5     112.716  119.568
north  ``reg_rdata[5]``       output     M5     110.604  119.568
north  ``reg_rdata[6]``       output     M5     107.580  119.568
north  ``reg_rdata[7]``       output     M5     109.356  119.568
north  ``reg_rdata[8]``       output     M5     120.396  119.568
north  ``reg_rdata[9]``       output     M5     99.804   119.568
north  ``reg_rdata[10]``      output     M5     99.564   119.568
north  ``reg_rdata[11]``      output     M5     99.324   119.568
north  ``reg_rdata[12]``      output     M5     98.940   119.568
north  ``reg_rdata[13]``      output     M5     99.132   119.568
north  ``reg_rdata[14]``      output     M5     99.036   119.568
north  ``reg_rdata[15]``      output     M5     99.228   119.568
north  ``reg_rdata[16]``      output     M5     122.316  119.568
north  ``reg_rdata[17]``      output     M5     104.220  119.568
north  ``reg_rdata[18]``      output     M5     106.716  119.568
north  ``reg_rdata[19]``      output     M5     116.844  119.568
north  ``reg_rdata[20]``      output     M5     118.812  119.568
north  ``reg_rdata[21]``      output     M5     117.996  119.568
north  ``reg_rdata[22]``      output     M5     123.324  119.568
north  ``reg_rdata[23]``      output     M5     121.164  119.568
north  ``reg_rdata[24]``      output     M5     123.660  119.568
north  ``reg_rdata[25]``      output     M5     124.620  119.568
north  ``reg_rdata[26]``      output     M5     124.284  119.568
north  ``reg_rdata[27]``      output     M5     126.780  119.568
north  ``reg_rdata[28]``      output     M5     126.492  119.568
north  ``reg_rdata[29]``      output     M5     126.588  119.568
north  ``reg_rdata[30]``      output     M5     125.148  119.568
north  ``reg_rdata[31]``      output     M5     126.396  119.568
north  ``reg_req``            input      M5     127.740  119.568
north  ``reg_wdata[0]``       input      M5     113.052  119.568
north  ``reg_wdata[1]``       input      M5     119.340  119.568
north  ``reg_wdata[2]``       input      M5     110.844  119.568
north  ``reg_wdata[3]``       input      M5     106.092  119.568
north  ``reg_wdata[4]``       input      M5     111.564  119.568
north  ``reg_wdata[5]``       input      M5     109.596  119.568
north  ``reg_wdata[6]``       input      M5     104.844  119.568
north  ``reg_wdata[7]``       input      M5     108.204  119.568
north  ``reg_wdata[8]``       input      M5     119.052  119.568
north  ``reg_wdata[9]``       input      M5     100.908  119.568
north  ``reg_wdata[10]``      input      M5     100.524  119.568
north  ``reg_wdata[11]``      input      M5     100.716  119.568
north  ``reg_wdata[12]``      input      M5     100.812  119.568
north  ``reg_wdata[13]``      input      M5     100.620  119.568
north  ``reg_wdata[14]``      input      M5     101.004  119.568
north  ``reg_wdata[15]``      input      M5     101.100  119.568
north  ``reg_wdata[16]``      input      M5     121.884  119.568
north  ``reg_wdata[17]``      input      M5     102.972  119.568
north  ``reg_wdata[18]``      input      M5     105.900  119.568
north  ``reg_wdata[19]``      input      M5     116.412  119.568
north  ``reg_wdata[20]``      input      M5     117.900  119.568
north  ``reg_wdata[21]``      input      M5     117.372  119.568
north  ``reg_wdata[22]``      input      M5     123.228  119.568
north  ``reg_wdata[23]``      input      M5     119.868  119.568
north  ``reg_wdata[24]``      input      M5     123.900  119.568
north  ``reg_wdata[25]``      input      M5     124.908  119.568
north  ``reg_wdata[26]``      input      M5     124.188  119.568
north  ``reg_wdata[27]``      input      M5     125.676  119.568
north  ``reg_wdata[28]``      input      M5     125.244  119.568
north  ``reg_wdata[29]``      input      M5     125.772  119.568
north  ``reg_wdata[30]``      input      M5     125.484  119.568
north  ``reg_wdata[31]``      input      M5     125.964  119.568
north  ``reg_write``          input      M5     122.220  119.568
north  ``rst_aon_n``          input      M5     126.684  119.568
north  ``rst_core_n``         input      M5     126.300  119.568
north  ``vreg_ack``           input      M5     121.548  119.568
north  ``vreg_code[0]``       output     M5     115.548  119.568
north  ``vreg_code[1]``       output     M5     118.716  119.568
north  ``vreg_code[2]``       output     M5     116.220  119.568
north  ``vreg_code[3]``       output     M5     115.356  119.568
north  ``vreg_code[4]``       output     M5     115.260  119.568
north  ``vreg_code[5]``       output     M5     115.452  119.568
north  ``vreg_code[6]``       output     M5     115.164  119.568
north  ``vreg_code[7]``       output     M5     120.012  119.568
north  ``vreg_req``           output     M5     121.452  119.568
south  ``mbist_done``         output     M5     102.204  0.042
south  ``mbist_fail``         output     M5     93.468   0.042
south  ``mbist_start``        input      M5     101.484  0.042
south  ``scan_en``            input      M5     78.156   0.042
south  ``scan_in[0]``         input      M5     1.932    0.042
south  ``scan_in[1]``         input      M5     124.092  0.042
south  ``scan_in[2]``         input      M5     124.188  0.042
south  ``scan_in[3]``         input      M5     124.284  0.042
south  ``scan_in[4]``         input      M5     124.380  0.042
south  ``scan_in[5]``         input      M5     125.244  0.042
south  ``scan_in[6]``         input      M5     125.340  0.042
south  ``scan_in[7]``         input      M5     125.436  0.042
south  ``scan_in[8]``         input      M5     125.532  0.042
south  ``scan_in[9]``         input      M5     125.628  0.042
south  ``scan_in[10]``        input      M5     2.028    0.042
south  ``scan_in[11]``        input      M5     2.124    0.042
south  ``scan_in[12]``        input      M5     2.220    0.042
south  ``scan_in[13]``        input      M5     123.804  0.042
south  ``scan_in[14]``        input      M5     123.900  0.042
south  ``scan_in[15]``        input      M5     123.996  0.042
south  ``scan_out[0]``        output     M5     54.876   0.042
south  ``scan_out[1]``        output     M5     54.972   0.042
south  ``scan_out[2]``        output     M5     55.308   0.042
south  ``scan_out[3]``        output     M5     53.868   0.042
south  ``scan_out[4]``        output     M5     54.156   0.042
south  ``scan_out[5]``        output     M5     55.404   0.042
south  ``scan_out[6]``        output     M5     54.492   0.042
south  ``scan_out[7]``        output     M5     55.212   0.042
south  ``scan_out[8]``        output     M5     55.500   0.042
south  ``scan_out[9]``        output     M5     53.628   0.042
south  ``scan_out[10]``       output     M5     54.348   0.042
south  ``scan_out[11]``       output     M5     55.116   0.042
south  ``scan_out[12]``       output     M5     54.588   0.042
south  ``scan_out[13]``       output     M5     54.684   0.042
south  ``scan_out[14]``       output     M5     54.060   0.042
south  ``scan_out[15]``       output     M5     53.772   0.042
south  ``test_mode``          input      M5     125.724  0.042
=====  =====================  =========  =====  =======  =======
