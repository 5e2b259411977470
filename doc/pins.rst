Gable-MCU pins
==============

.. Written by scripts/doc_tables.py from the routed DEF of runs/2026-12-21-signoff.rst (sha256 4b4816856504f02f); do not edit by hand.

Every signal pin of ``gable_mcu`` with its centre, from the routed DEF of runs/2026-12-21-signoff.rst (sha256 4b4816856504f02f). The supply pins are the M9 straps, given in "Gable-MCU bump and grid plan".

=====  =====================  =========  =====  =======  =======
edge   pin                    direction  layer  x (um)   y (um)
=====  =====================  =========  =====  =======  =======
west   ``fab_req_addr[0]``    input      M4     0.042    97.644
west   ``fab_req_addr[1]``    input      M4     0.042    98.124
west   ``fab_req_addr[2]``    input      M4     0.042    98.028
west   ``fab_req_addr[3]``    input      M4     0.042    97.068
west   ``fab_req_addr[4]``    input      M4     0.042    95.052
west   ``fab_req_addr[5]``    input      M4     0.042    95.436
west   ``fab_req_addr[6]``    input      M4     0.042    96.492
west   ``fab_req_addr[7]``    input      M4     0.042    96.012
west   ``fab_req_addr[8]``    input      M4     0.042    97.932
west   ``fab_req_addr[9]``    input      M4     0.042    96.876
west   ``fab_req_addr[10]``   input      M4     0.042    98.220
west   ``fab_req_ready``      output     M4     0.042    99.756
west   ``fab_req_valid``      input      M4     0.042    99.660
west   ``fab_req_wdata[0]``   input      M4     0.042    72.876
west   ``fab_req_wdata[1]``   input      M4     0.042    72.684
west   ``fab_req_wdata[2]``   input      M4     0.042    72.972
west   ``fab_req_wdata[3]``   input      M4     0.042    73.356
west   ``fab_req_wdata[4]``   input      M4     0.042    72.780
west   ``fab_req_wdata[5]``   input      M4     0.042    73.644
west   ``fab_req_wdata[6]``   input      M4     0.042    73.836
west   ``fab_req_wdata[7]``   input      M4     0.042    72.396
west   ``fab_req_wdata[8]``   input      M4     0.042    72.588
west   ``fab_req_wdata[9]``   input      M4     0.042    72.492
west   ``fab_req_wdata[10]``  input      M4     0.042    74.124
west   ``fab_req_wdata[11]``  input      M4     0.042    73.740
west   ``fab_req_wdata[12]``  input      M4     0.042    74.892
west   ``fab_req_wdata[13]``  input      M4     0.042    75.084
west   ``fab_req_wdata[14]``  input      M4     0.042    74.604
west   ``fab_req_wdata[15]``  input      M4     0.042    74.508
west   ``fab_req_wdata[16]``  input      M4     0.042    75.852
west   ``fab_req_wdata[17]``  input      M4     0.042    74.220
west   ``fab_req_wdata[18]``  input      M4     0.042    76.236
west   ``fab_req_wdata[19]``  input      M4     0.042    75.948
west   ``fab_req_wdata[20]``  input      M4     0.042    76.044
west   ``fab_req_wdata[21]``  input      M4     0.042    74.988
west   ``fab_req_wdata[22]``  input      M4     0.042    75.180
west   ``fab_req_wdata[23]``  input      M4     0.042    75.276
west   ``fab_req_wdata[24]``  input      M4     0.042    78.156
west   ``fab_req_wdata[25]``  input      M4     0.042    76.332
west   ``fab_req_wdata[26]``  input      M4     0.042    77.580
west   ``fab_req_wdata[27]``  input      M4     0.042    76.812
west   ``fab_req_wdata[28]``  input      M4     0.042    77.100
west   ``fab_req_wdata[29]``  input      M4     0.042    77.196
west   ``fab_req_wdata[30]``  input      M4     0.042    78.732
west   ``fab_req_wdata[31]``  input      M4     0.042    77.964
west   ``fab_req_wdata[32]``  input      M4     0.042    79.596
west   ``fab_req_wdata[33]``  input      M4     0.042    78.828
west   ``fab_req_wdata[34]``  input      M4     0.042    79.020
west   ``fab_req_wdata[35]``  input      M4     0.042    79.884
west   ``fab_req_wdata[36]``  input      M4     0.042    80.268
west   ``fab_req_wdata[37]``  input      M4     0.042    81.132
west   ``fab_req_wdata[38]``  input      M4     0.042    79.980
west   ``fab_req_wdata[39]``  input      M4     0.042    80.940
west   ``fab_req_wdata[40]``  input      M4     0.042    82.380
west   ``fab_req_wdata[41]``  input      M4     0.042    81.996
west   ``fab_req_wdata[42]``  input      M4     0.042    81.420
west   ``fab_req_wdata[43]``  input      M4     0.042    82.188
west   ``fab_req_wdata[44]``  input      M4     0.042    83.724
west   ``fab_req_wdata[45]``  input      M4     0.042    82.956
west   ``fab_req_wdata[46]``  input      M4     0.042    84.780
west   ``fab_req_wdata[47]``  input      M4     0.042    84.876
west   ``fab_req_wdata[48]``  input      M4     0.042    86.700
west   ``fab_req_wdata[49]``  input      M4     0.042    85.836
west   ``fab_req_wdata[50]``  input      M4     0.042    93.804
west   ``fab_req_wdata[51]``  input      M4     0.042    86.796
west   ``fab_req_wdata[52]``  input      M4     0.042    92.172
west   ``fab_req_wdata[53]``  input      M4     0.042    85.548
west   ``fab_req_wdata[54]``  input      M4     0.042    94.572
west   ``fab_req_wdata[55]``  input      M4     0.042    93.132
west   ``fab_req_wdata[56]``  input      M4     0.042    93.228
west   ``fab_req_wdata[57]``  input      M4     0.042    91.212
west   ``fab_req_wdata[58]``  input      M4     0.042    88.524
west   ``fab_req_wdata[59]``  input      M4     0.042    95.148
west   ``fab_req_wdata[60]``  input      M4     0.042    91.692
west   ``fab_req_wdata[61]``  input      M4     0.042    92.364
west   ``fab_req_wdata[62]``  input      M4     0.042    94.764
west   ``fab_req_wdata[63]``  input      M4     0.042    90.540
west   ``fab_req_write``      input      M4     0.042    98.796
west   ``fab_rsp_rdata[0]``   output     M4     0.042    61.164
west   ``fab_rsp_rdata[1]``   output     M4     0.042    62.412
west   ``fab_rsp_rdata[2]``   output     M4     0.042    61.644
west   ``fab_rsp_rdata[3]``   output     M4     0.042    62.220
west   ``fab_rsp_rdata[4]``   output     M4     0.042    63.468
west   ``fab_rsp_rdata[5]``   output     M4     0.042    60.780
west   ``fab_rsp_rdata[6]``   output     M4     0.042    63.084
west   ``fab_rsp_rdata[7]``   output     M4     0.042    65.004
west   ``fab_rsp_rdata[8]``   output     M4     0.042    64.524
west   ``fab_rsp_rdata[9]``   output     M4     0.042    63.276
west   ``fab_rsp_rdata[10]``  output     M4     0.042    65.196
west   ``fab_rsp_rdata[11]``  output     M4     0.042    64.236
west   ``fab_rsp_rdata[12]``  output     M4     0.042    66.252
west   ``fab_rsp_rdata[13]``  output     M4     0.042    67.692
west   ``fab_rsp_rdata[14]``  output     M4     0.042    64.908
west   ``fab_rsp_rdata[15]``  output     M4     0.042    64.044
west   ``fab_rsp_rdata[16]``  output     M4     0.042    61.068
west   ``fab_rsp_rdata[17]``  output     M4     0.042    65.868
west   ``fab_rsp_rdata[18]``  output     M4     0.042    64.428
west   ``fab_rsp_rdata[19]``  output     M4     0.042    67.116
west   ``fab_rsp_rdata[20]``  output     M4     0.042    65.580
west   ``fab_rsp_rdata[21]``  output     M4     0.042    61.260
west   ``fab_rsp_rdata[22]``  output     M4     0.042    62.988
west   ``fab_rsp_rdata[23]``  output     M4     0.042    60.588
west   ``fab_rsp_rdata[24]``  output     M4     0.042    61.356
west   ``fab_rsp_rdata[25]``  output     M4     0.042    64.332
west   ``fab_rsp_rdata[26]``  output     M4     0.042    65.292
west   ``fab_rsp_rdata[27]``  output     M4     0.042    66.924
west   ``fab_rsp_rdata[28]``  output     M4     0.042    68.268
west   ``fab_rsp_rdata[29]``  output     M4     0.042    68.460
west   ``fab_rsp_rdata[30]``  output     M4     0.042    64.140
west   ``fab_rsp_rdata[31]``  output     M4     0.042    67.980
west   ``fab_rsp_rdata[32]``  output     M4     0.042    62.124
west   ``fab_rsp_rdata[33]``  output     M4     0.042    63.180
west   ``fab_rsp_rdata[34]``  output     M4     0.042    63.372
west   ``fab_rsp_rdata[35]``  output     M4     0.042    62.892
west   ``fab_rsp_rdata[36]``  output     M4     0.042    61.932
west   ``fab_rsp_rdata[37]``  output     M4     0.042    62.316
west   ``fab_rsp_rdata[38]``  output     M4     0.042    62.508
west   ``fab_rsp_rdata[39]``  output     M4     0.042    63.852
west   ``fab_rsp_rdata[40]``  output     M4     0.042    61.740
west   ``fab_rsp_rdata[41]``  output     M4     0.042    61.548
west   ``fab_rsp_rdata[42]``  output     M4     0.042    67.212
west   ``fab_rsp_rdata[43]``  output     M4     0.042    65.388
west   ``fab_rsp_rdata[44]``  output     M4     0.042    62.604
west   ``fab_rsp_rdata[45]``  output     M4     0.042    66.348
west   ``fab_rsp_rdata[46]``  output     M4     0.042    63.564
west   ``fab_rsp_rdata[47]``  output     M4     0.042    64.716
west   ``fab_rsp_rdata[48]``  output     M4     0.042    60.684
west   ``fab_rsp_rdata[49]``  output     M4     0.042    64.620
west   ``fab_rsp_rdata[50]``  output     M4     0.042    62.028
west   ``fab_rsp_rdata[51]``  output     M4     0.042    66.828
west   ``fab_rsp_rdata[52]``  output     M4     0.042    60.876
west   ``fab_rsp_rdata[53]``  output     M4     0.042    66.156
west   ``fab_rsp_rdata[54]``  output     M4     0.042    61.452
west   ``fab_rsp_rdata[55]``  output     M4     0.042    62.700
west   ``fab_rsp_rdata[56]``  output     M4     0.042    61.836
west   ``fab_rsp_rdata[57]``  output     M4     0.042    60.972
west   ``fab_rsp_rdata[58]``  output     M4     0.042    65.676
west   ``fab_rsp_rdata[59]``  output     M4     0.042    66.444
west   ``fab_rsp_rdata[60]``  output     M4     0.042    63.948
west   ``fab_rsp_rdata[61]``  output     M4     0.042    67.020
west   ``fab_rsp_rdata[62]``  output     M4     0.042    62.796
west   ``fab_rsp_rdata[63]``  output     M4     0.042    63.756
west   ``fab_rsp_valid``      output     M4     0.042    70.668
north  ``clk_aon``            input      M5     100.044  129.828
north  ``clk_core``           input      M5     81.420   129.828
north  ``irq_ext[0]``         input      M5     112.044  129.828
north  ``irq_ext[1]``         input      M5     113.580  129.828
north  ``irq_ext[2]``         input      M5     113.772  129.828
north  ``irq_ext[3]``         input      M5     115.500  129.828
north  ``irq_ext[4]``         input      M5     117.132  129.828
north  ``irq_ext[5]``         input      M5     116.364  129.828
north  ``irq_ext[6]``         input      M5     116.652  129.828
north  ``irq_ext[7]``         input      M5     117.228  129.828
north  ``irq_out``            output     M5     109.932  129.828
north  ``reg_ack``            output     M5     88.044   129.828
north  ``reg_addr[0]``        input      M5     2.124    129.828
north  ``reg_addr[1]``        input      M5     2.028    129.828
north  ``reg_addr[2]``        input      M5     92.172   129.828
north  ``reg_addr[3]``        input      M5     92.364   129.828
north  ``reg_addr[4]``        input      M5     100.428  129.828
north  ``reg_addr[5]``        input      M5     100.140  129.828
north  ``reg_addr[6]``        input      M5     99.852   129.828
north  ``reg_addr[7]``        input      M5     99.660   129.828
north  ``reg_addr[8]``        input      M5     85.452   129.828
north  ``reg_addr[9]``        input      M5     80.364   129.828
north  ``reg_addr[10]``       input      M5     80.268   129.828
north  ``reg_addr[11]``       input      M5     80.172   129.828
north  ``reg_addr[12]``       input      M5     80.460   129.828
north  ``reg_addr[13]``       input      M5     80.556   129.828
north  ``reg_addr[14]``       input      M5     80.940   129.828
north  ``reg_addr[15]``       input      M5     80.076   129.828
north  ``reg_rdata[0]``       output     M5     94.188   129.828
north  ``reg_rdata[1]``       output     M5     91.404   129.828
north  ``reg_rdata[2]``       output     M5     92.940   129.828
north  ``reg_rdata[3]``       output     M5     94.380   129.828
north  ``reg_rdata[4]``       output     M5     89.676   129.828
north  ``reg_rdata[5]``       output     M5     90.924   129.828
north  ``reg_rdata[6]``       output     M5     89.580   129.828
north  ``reg_rdata[7]``       output     M5     90.156   129.828
north  ``reg_rdata[8]``       output     M5     95.724   129.828
north  ``reg_rdata[9]``       output     M5     122.028  129.828
north  ``reg_rdata[10]``      output     M5     103.596  129.828
north  ``reg_rdata[11]``      output     M5     121.548  129.828
north  ``reg_rdata[12]``      output     M5     111.564  129.828
north  ``reg_rdata[13]``      output     M5     101.964  129.828
north  ``reg_rdata[14]``      output     M5     107.724  129.828
north  ``reg_rdata[15]``      output     M5     119.820  129.828
north  ``reg_rdata[16]``      output     M5     104.748  129.828
north  ``reg_rdata[17]``      output     M5     110.028  129.828
north  ``reg_rdata[18]``      output     M5     121.740  129.828
north  ``reg_rdata[19]``      output     M5     113.484  129.828
north  ``reg_rdata[20]``      output     M5     121.836  129.828
north  ``reg_rdata[21]``      output     M5     121.932  129.828
north  ``reg_rdata[22]``      output     M5     105.612  129.828
north  ``reg_rdata[23]``      output     M5     111.276  129.828
north  ``reg_rdata[24]``      output     M5     118.284  129.828
north  ``reg_rdata[25]``      output     M5     117.996  129.828
north  ``reg_rdata[26]``      output     M5     117.804  129.828
north  ``reg_rdata[27]``      output     M5     121.452  129.828
north  ``reg_rdata[28]``      output     M5     121.356  129.828
north  ``reg_rdata[29]``      output     M5     121.644  129.828
north  ``reg_rdata[30]``      output     M5     117.036  129.828
north  ``reg_rdata[31]``      output     M5     120.204  129.828
north  ``reg_req``            input      M5     87.084   129.828
north  ``reg_wdata[0]``       input      M5     91.308   129.828
north  ``reg_wdata[1]``       input      M5     93.036   129.828
north  ``reg_wdata[2]``       input      M5     91.692   129.828
north  ``reg_wdata[3]``       input      M5     92.076   129.828
north  ``reg_wdata[4]``       input      M5     89.196   129.828
north  ``reg_wdata[5]``       input      M5     89.100   129.828
north  ``reg_wdata[6]``       input      M5     89.772   129.828
north  ``reg_wdata[7]``       input      M5     89.292   129.828
north  ``reg_wdata[8]``       input      M5     95.244   129.828
north  ``reg_wdata[9]``       input      M5     114.252  129.828
north  ``reg_wdata[10]``      input      M5     101.484  129.828
north  ``reg_wdata[11]``      input      M5     114.540  129.828
north  ``reg_wdata[12]``      input      M5     109.356  129.828
north  ``reg_wdata[13]``      input      M5     99.276   129.828
north  ``reg_wdata[14]``      input      M5     105.708  129.828
north  ``reg_wdata[15]``      input      M5     113.388  129.828
north  ``reg_wdata[16]``      input      M5     102.540  129.828
north  ``reg_wdata[17]``      input      M5     107.820  129.828
north  ``reg_wdata[18]``      input      M5     115.308  129.828
north  ``reg_wdata[19]``      input      M5     110.700  129.828
north  ``reg_wdata[20]``      input      M5     115.692  129.828
north  ``reg_wdata[21]``      input      M5     114.732  129.828
north  ``reg_wdata[22]``      input      M5     103.884  129.828
north  ``reg_wdata[23]``      input      M5     108.588  129.828
north  ``reg_wdata[24]``      input      M5     115.404  129.828
north  ``reg_wdata[25]``      input      M5     115.884  129.828
north  ``reg_wdata[26]``      input      M5     115.788  129.828
north  ``reg_wdata[27]``      input      M5     115.980  129.828
north  ``reg_wdata[28]``      input      M5     116.076  129.828
north  ``reg_wdata[29]``      input      M5     116.268  129.828
north  ``reg_wdata[30]``      input      M5     115.212  129.828
north  ``reg_wdata[31]``      input      M5     116.172  129.828
north  ``reg_write``          input      M5     89.484   129.828
north  ``rst_aon_n``          input      M5     79.692   129.828
north  ``rst_core_n``         input      M5     79.788   129.828
north  ``vreg_ack``           input      M5     83.148   129.828
north  ``vreg_code[0]``       output     M5     86.028   129.828
north  ``vreg_code[1]``       output     M5     85.932   129.828
north  ``vreg_code[2]``       output     M5     85.836   129.828
north  ``vreg_code[3]``       output     M5     86.316   129.828
north  ``vreg_code[4]``       output     M5     86.220   129.828
north  ``vreg_code[5]``       output     M5     85.740   129.828
north  ``vreg_code[6]``       output     M5     86.124   129.828
north  ``vreg_code[7]``       output     M5     84.492   129.828
north  ``vreg_req``           output     M5     83.532   129.828
south  ``mbist_done``         output     M5     97.644   0.042
south  ``mbist_fail``         output     M5     112.236  0.042
south  ``mbist_start``        input      M5     97.932   0.042
south  ``scan_en``            input      M5     86.124   0.042
south  ``scan_in[0]``         input      M5     2.124    0.042
south  ``scan_in[1]``         input      M5     134.892  0.042
south  ``scan_in[2]``         input      M5     134.988  0.042
south  ``scan_in[3]``         input      M5     135.084  0.042
south  ``scan_in[4]``         input      M5     136.140  0.042
south  ``scan_in[5]``         input      M5     136.236  0.042
south  ``scan_in[6]``         input      M5     136.332  0.042
south  ``scan_in[7]``         input      M5     136.428  0.042
south  ``scan_in[8]``         input      M5     136.524  0.042
south  ``scan_in[9]``         input      M5     136.620  0.042
south  ``scan_in[10]``        input      M5     2.220    0.042
south  ``scan_in[11]``        input      M5     2.316    0.042
south  ``scan_in[12]``        input      M5     2.412    0.042
south  ``scan_in[13]``        input      M5     134.604  0.042
south  ``scan_in[14]``        input      M5     134.700  0.042
south  ``scan_in[15]``        input      M5     134.796  0.042
south  ``scan_out[0]``        output     M5     81.228   0.042
south  ``scan_out[1]``        output     M5     80.460   0.042
south  ``scan_out[2]``        output     M5     78.444   0.042
south  ``scan_out[3]``        output     M5     81.804   0.042
south  ``scan_out[4]``        output     M5     78.732   0.042
south  ``scan_out[5]``        output     M5     80.172   0.042
south  ``scan_out[6]``        output     M5     81.516   0.042
south  ``scan_out[7]``        output     M5     80.844   0.042
south  ``scan_out[8]``        output     M5     79.500   0.042
south  ``scan_out[9]``        output     M5     79.308   0.042
south  ``scan_out[10]``       output     M5     78.156   0.042
south  ``scan_out[11]``       output     M5     79.692   0.042
south  ``scan_out[12]``       output     M5     80.748   0.042
south  ``scan_out[13]``       output     M5     79.980   0.042
south  ``scan_out[14]``       output     M5     80.268   0.042
south  ``scan_out[15]``       output     M5     79.020   0.042
south  ``test_mode``          input      M5     80.556   0.042
=====  =====================  =========  =====  =======  =======
