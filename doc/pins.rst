Gable-MCU pins
==============

.. Written by scripts/doc_tables.py from the routed DEF of runs/2026-12-24-logic-fixes.rst (sha256 58588c436231c123); do not edit by hand.

Every signal pin of ``gable_mcu`` with its centre, from the routed DEF of runs/2026-12-24-logic-fixes.rst (sha256 58588c436231c123). Each pin is placed from the pin file ``flow/pins.csv``, which holds the pins of release 1.0, so the list does not change when the layout is rebuilt. The supply pins are the M9 straps, given in "Gable-MCU bump and grid plan".

=====  =====================  =========  =====  =======  =======
edge   pin                    direction  layer  x (um)   y (um)
=====  =====================  =========  =====  =======  =======
west   ``fab_req_addr[0]``    input      M4     0.042    97.452
west   ``fab_req_addr[1]``    input      M4     0.042    97.260
west   ``fab_req_addr[2]``    input      M4     0.042    96.108
west   ``fab_req_addr[3]``    input      M4     0.042    92.556
west   ``fab_req_addr[4]``    input      M4     0.042    90.252
west   ``fab_req_addr[5]``    input      M4     0.042    96.492
west   ``fab_req_addr[6]``    input      M4     0.042    97.164
west   ``fab_req_addr[7]``    input      M4     0.042    93.324
west   ``fab_req_addr[8]``    input      M4     0.042    91.116
west   ``fab_req_addr[9]``    input      M4     0.042    97.356
west   ``fab_req_addr[10]``   input      M4     0.042    91.980
west   ``fab_req_ready``      output     M4     0.042    95.436
west   ``fab_req_valid``      input      M4     0.042    95.340
west   ``fab_req_wdata[0]``   input      M4     0.042    62.796
west   ``fab_req_wdata[1]``   input      M4     0.042    33.420
west   ``fab_req_wdata[2]``   input      M4     0.042    61.932
west   ``fab_req_wdata[3]``   input      M4     0.042    33.516
west   ``fab_req_wdata[4]``   input      M4     0.042    33.612
west   ``fab_req_wdata[5]``   input      M4     0.042    33.708
west   ``fab_req_wdata[6]``   input      M4     0.042    34.092
west   ``fab_req_wdata[7]``   input      M4     0.042    34.764
west   ``fab_req_wdata[8]``   input      M4     0.042    33.900
west   ``fab_req_wdata[9]``   input      M4     0.042    35.340
west   ``fab_req_wdata[10]``  input      M4     0.042    33.996
west   ``fab_req_wdata[11]``  input      M4     0.042    34.476
west   ``fab_req_wdata[12]``  input      M4     0.042    36.108
west   ``fab_req_wdata[13]``  input      M4     0.042    35.244
west   ``fab_req_wdata[14]``  input      M4     0.042    33.804
west   ``fab_req_wdata[15]``  input      M4     0.042    35.436
west   ``fab_req_wdata[16]``  input      M4     0.042    65.868
west   ``fab_req_wdata[17]``  input      M4     0.042    65.580
west   ``fab_req_wdata[18]``  input      M4     0.042    36.684
west   ``fab_req_wdata[19]``  input      M4     0.042    67.212
west   ``fab_req_wdata[20]``  input      M4     0.042    64.812
west   ``fab_req_wdata[21]``  input      M4     0.042    36.876
west   ``fab_req_wdata[22]``  input      M4     0.042    37.452
west   ``fab_req_wdata[23]``  input      M4     0.042    37.644
west   ``fab_req_wdata[24]``  input      M4     0.042    62.604
west   ``fab_req_wdata[25]``  input      M4     0.042    66.828
west   ``fab_req_wdata[26]``  input      M4     0.042    39.852
west   ``fab_req_wdata[27]``  input      M4     0.042    38.892
west   ``fab_req_wdata[28]``  input      M4     0.042    64.620
west   ``fab_req_wdata[29]``  input      M4     0.042    67.404
west   ``fab_req_wdata[30]``  input      M4     0.042    38.220
west   ``fab_req_wdata[31]``  input      M4     0.042    65.004
west   ``fab_req_wdata[32]``  input      M4     0.042    42.444
west   ``fab_req_wdata[33]``  input      M4     0.042    40.140
west   ``fab_req_wdata[34]``  input      M4     0.042    63.756
west   ``fab_req_wdata[35]``  input      M4     0.042    40.812
west   ``fab_req_wdata[36]``  input      M4     0.042    42.732
west   ``fab_req_wdata[37]``  input      M4     0.042    41.676
west   ``fab_req_wdata[38]``  input      M4     0.042    66.348
west   ``fab_req_wdata[39]``  input      M4     0.042    43.308
west   ``fab_req_wdata[40]``  input      M4     0.042    59.916
west   ``fab_req_wdata[41]``  input      M4     0.042    58.956
west   ``fab_req_wdata[42]``  input      M4     0.042    61.260
west   ``fab_req_wdata[43]``  input      M4     0.042    52.428
west   ``fab_req_wdata[44]``  input      M4     0.042    60.204
west   ``fab_req_wdata[45]``  input      M4     0.042    64.428
west   ``fab_req_wdata[46]``  input      M4     0.042    65.964
west   ``fab_req_wdata[47]``  input      M4     0.042    65.388
west   ``fab_req_wdata[48]``  input      M4     0.042    60.972
west   ``fab_req_wdata[49]``  input      M4     0.042    61.644
west   ``fab_req_wdata[50]``  input      M4     0.042    61.836
west   ``fab_req_wdata[51]``  input      M4     0.042    60.012
west   ``fab_req_wdata[52]``  input      M4     0.042    58.764
west   ``fab_req_wdata[53]``  input      M4     0.042    60.780
west   ``fab_req_wdata[54]``  input      M4     0.042    60.588
west   ``fab_req_wdata[55]``  input      M4     0.042    63.468
west   ``fab_req_wdata[56]``  input      M4     0.042    67.788
west   ``fab_req_wdata[57]``  input      M4     0.042    65.772
west   ``fab_req_wdata[58]``  input      M4     0.042    62.988
west   ``fab_req_wdata[59]``  input      M4     0.042    62.028
west   ``fab_req_wdata[60]``  input      M4     0.042    63.084
west   ``fab_req_wdata[61]``  input      M4     0.042    64.044
west   ``fab_req_wdata[62]``  input      M4     0.042    66.924
west   ``fab_req_wdata[63]``  input      M4     0.042    69.036
west   ``fab_req_write``      input      M4     0.042    94.572
west   ``fab_rsp_rdata[0]``   output     M4     0.042    60.300
west   ``fab_rsp_rdata[1]``   output     M4     0.042    60.396
west   ``fab_rsp_rdata[2]``   output     M4     0.042    60.108
west   ``fab_rsp_rdata[3]``   output     M4     0.042    62.508
west   ``fab_rsp_rdata[4]``   output     M4     0.042    62.700
west   ``fab_rsp_rdata[5]``   output     M4     0.042    61.740
west   ``fab_rsp_rdata[6]``   output     M4     0.042    61.452
west   ``fab_rsp_rdata[7]``   output     M4     0.042    58.284
west   ``fab_rsp_rdata[8]``   output     M4     0.042    63.564
west   ``fab_rsp_rdata[9]``   output     M4     0.042    66.060
west   ``fab_rsp_rdata[10]``  output     M4     0.042    67.308
west   ``fab_rsp_rdata[11]``  output     M4     0.042    61.068
west   ``fab_rsp_rdata[12]``  output     M4     0.042    62.124
west   ``fab_rsp_rdata[13]``  output     M4     0.042    62.892
west   ``fab_rsp_rdata[14]``  output     M4     0.042    67.116
west   ``fab_rsp_rdata[15]``  output     M4     0.042    66.444
west   ``fab_rsp_rdata[16]``  output     M4     0.042    57.996
west   ``fab_rsp_rdata[17]``  output     M4     0.042    60.876
west   ``fab_rsp_rdata[18]``  output     M4     0.042    63.852
west   ``fab_rsp_rdata[19]``  output     M4     0.042    59.724
west   ``fab_rsp_rdata[20]``  output     M4     0.042    64.524
west   ``fab_rsp_rdata[21]``  output     M4     0.042    59.244
west   ``fab_rsp_rdata[22]``  output     M4     0.042    63.276
west   ``fab_rsp_rdata[23]``  output     M4     0.042    59.628
west   ``fab_rsp_rdata[24]``  output     M4     0.042    58.476
west   ``fab_rsp_rdata[25]``  output     M4     0.042    64.908
west   ``fab_rsp_rdata[26]``  output     M4     0.042    67.596
west   ``fab_rsp_rdata[27]``  output     M4     0.042    58.572
west   ``fab_rsp_rdata[28]``  output     M4     0.042    66.732
west   ``fab_rsp_rdata[29]``  output     M4     0.042    63.180
west   ``fab_rsp_rdata[30]``  output     M4     0.042    65.676
west   ``fab_rsp_rdata[31]``  output     M4     0.042    64.716
west   ``fab_rsp_rdata[32]``  output     M4     0.042    58.092
west   ``fab_rsp_rdata[33]``  output     M4     0.042    59.436
west   ``fab_rsp_rdata[34]``  output     M4     0.042    58.668
west   ``fab_rsp_rdata[35]``  output     M4     0.042    59.052
west   ``fab_rsp_rdata[36]``  output     M4     0.042    60.492
west   ``fab_rsp_rdata[37]``  output     M4     0.042    58.188
west   ``fab_rsp_rdata[38]``  output     M4     0.042    58.380
west   ``fab_rsp_rdata[39]``  output     M4     0.042    59.532
west   ``fab_rsp_rdata[40]``  output     M4     0.042    67.020
west   ``fab_rsp_rdata[41]``  output     M4     0.042    68.844
west   ``fab_rsp_rdata[42]``  output     M4     0.042    69.228
west   ``fab_rsp_rdata[43]``  output     M4     0.042    61.548
west   ``fab_rsp_rdata[44]``  output     M4     0.042    66.252
west   ``fab_rsp_rdata[45]``  output     M4     0.042    63.660
west   ``fab_rsp_rdata[46]``  output     M4     0.042    68.172
west   ``fab_rsp_rdata[47]``  output     M4     0.042    65.292
west   ``fab_rsp_rdata[48]``  output     M4     0.042    58.860
west   ``fab_rsp_rdata[49]``  output     M4     0.042    61.356
west   ``fab_rsp_rdata[50]``  output     M4     0.042    62.412
west   ``fab_rsp_rdata[51]``  output     M4     0.042    59.340
west   ``fab_rsp_rdata[52]``  output     M4     0.042    65.196
west   ``fab_rsp_rdata[53]``  output     M4     0.042    59.820
west   ``fab_rsp_rdata[54]``  output     M4     0.042    62.220
west   ``fab_rsp_rdata[55]``  output     M4     0.042    60.684
west   ``fab_rsp_rdata[56]``  output     M4     0.042    61.164
west   ``fab_rsp_rdata[57]``  output     M4     0.042    66.540
west   ``fab_rsp_rdata[58]``  output     M4     0.042    66.636
west   ``fab_rsp_rdata[59]``  output     M4     0.042    59.148
west   ``fab_rsp_rdata[60]``  output     M4     0.042    66.156
west   ``fab_rsp_rdata[61]``  output     M4     0.042    62.316
west   ``fab_rsp_rdata[62]``  output     M4     0.042    65.100
west   ``fab_rsp_rdata[63]``  output     M4     0.042    67.692
west   ``fab_rsp_valid``      output     M4     0.042    96.588
north  ``clk_aon``            input      M5     125.100  129.828
north  ``clk_core``           input      M5     87.948   129.828
north  ``irq_ext[0]``         input      M5     103.404  129.828
north  ``irq_ext[1]``         input      M5     103.692  129.828
north  ``irq_ext[2]``         input      M5     102.540  129.828
north  ``irq_ext[3]``         input      M5     102.732  129.828
north  ``irq_ext[4]``         input      M5     101.484  129.828
north  ``irq_ext[5]``         input      M5     101.772  129.828
north  ``irq_ext[6]``         input      M5     101.580  129.828
north  ``irq_ext[7]``         input      M5     101.868  129.828
north  ``irq_out``            output     M5     112.044  129.828
north  ``reg_ack``            output     M5     139.404  129.828
north  ``reg_addr[0]``        input      M5     2.124    129.828
north  ``reg_addr[1]``        input      M5     2.028    129.828
north  ``reg_addr[2]``        input      M5     131.340  129.828
north  ``reg_addr[3]``        input      M5     131.244  129.828
north  ``reg_addr[4]``        input      M5     134.124  129.828
north  ``reg_addr[5]``        input      M5     133.836  129.828
north  ``reg_addr[6]``        input      M5     133.740  129.828
north  ``reg_addr[7]``        input      M5     133.644  129.828
north  ``reg_addr[8]``        input      M5     138.540  129.828
north  ``reg_addr[9]``        input      M5     138.732  129.828
north  ``reg_addr[10]``       input      M5     139.308  129.828
north  ``reg_addr[11]``       input      M5     139.212  129.828
north  ``reg_addr[12]``       input      M5     139.116  129.828
north  ``reg_addr[13]``       input      M5     139.020  129.828
north  ``reg_addr[14]``       input      M5     138.636  129.828
north  ``reg_addr[15]``       input      M5     138.924  129.828
north  ``reg_rdata[0]``       output     M5     124.044  129.828
north  ``reg_rdata[1]``       output     M5     125.772  129.828
north  ``reg_rdata[2]``       output     M5     122.412  129.828
north  ``reg_rdata[3]``       output     M5     117.804  129.828
north  ``reg_rdata[4]``       output     M5     122.508  129.828
north  ``reg_rdata[5]``       output     M5     120.204  129.828
north  ``reg_rdata[6]``       output     M5     116.940  129.828
north  ``reg_rdata[7]``       output     M5     118.860  129.828
north  ``reg_rdata[8]``       output     M5     130.860  129.828
north  ``reg_rdata[9]``       output     M5     108.492  129.828
north  ``reg_rdata[10]``      output     M5     108.204  129.828
north  ``reg_rdata[11]``      output     M5     107.916  129.828
north  ``reg_rdata[12]``      output     M5     107.532  129.828
north  ``reg_rdata[13]``      output     M5     107.724  129.828
north  ``reg_rdata[14]``      output     M5     107.628  129.828
north  ``reg_rdata[15]``      output     M5     107.820  129.828
north  ``reg_rdata[16]``      output     M5     132.972  129.828
north  ``reg_rdata[17]``      output     M5     113.292  129.828
north  ``reg_rdata[18]``      output     M5     115.980  129.828
north  ``reg_rdata[19]``      output     M5     127.020  129.828
north  ``reg_rdata[20]``      output     M5     129.132  129.828
north  ``reg_rdata[21]``      output     M5     128.268  129.828
north  ``reg_rdata[22]``      output     M5     134.028  129.828
north  ``reg_rdata[23]``      output     M5     131.724  129.828
north  ``reg_rdata[24]``      output     M5     134.412  129.828
north  ``reg_rdata[25]``      output     M5     135.468  129.828
north  ``reg_rdata[26]``      output     M5     135.084  129.828
north  ``reg_rdata[27]``      output     M5     137.772  129.828
north  ``reg_rdata[28]``      output     M5     137.484  129.828
north  ``reg_rdata[29]``      output     M5     137.580  129.828
north  ``reg_rdata[30]``      output     M5     136.044  129.828
north  ``reg_rdata[31]``      output     M5     137.388  129.828
north  ``reg_req``            input      M5     138.828  129.828
north  ``reg_wdata[0]``       input      M5     122.892  129.828
north  ``reg_wdata[1]``       input      M5     129.708  129.828
north  ``reg_wdata[2]``       input      M5     120.492  129.828
north  ``reg_wdata[3]``       input      M5     115.308  129.828
north  ``reg_wdata[4]``       input      M5     121.260  129.828
north  ``reg_wdata[5]``       input      M5     119.148  129.828
north  ``reg_wdata[6]``       input      M5     113.964  129.828
north  ``reg_wdata[7]``       input      M5     117.612  129.828
north  ``reg_wdata[8]``       input      M5     129.420  129.828
north  ``reg_wdata[9]``       input      M5     109.644  129.828
north  ``reg_wdata[10]``      input      M5     109.260  129.828
north  ``reg_wdata[11]``      input      M5     109.452  129.828
north  ``reg_wdata[12]``      input      M5     109.548  129.828
north  ``reg_wdata[13]``      input      M5     109.356  129.828
north  ``reg_wdata[14]``      input      M5     109.740  129.828
north  ``reg_wdata[15]``      input      M5     109.836  129.828
north  ``reg_wdata[16]``      input      M5     132.492  129.828
north  ``reg_wdata[17]``      input      M5     111.948  129.828
north  ``reg_wdata[18]``      input      M5     115.116  129.828
north  ``reg_wdata[19]``      input      M5     126.540  129.828
north  ``reg_wdata[20]``      input      M5     128.172  129.828
north  ``reg_wdata[21]``      input      M5     127.596  129.828
north  ``reg_wdata[22]``      input      M5     133.932  129.828
north  ``reg_wdata[23]``      input      M5     130.284  129.828
north  ``reg_wdata[24]``      input      M5     134.700  129.828
north  ``reg_wdata[25]``      input      M5     135.756  129.828
north  ``reg_wdata[26]``      input      M5     134.988  129.828
north  ``reg_wdata[27]``      input      M5     136.620  129.828
north  ``reg_wdata[28]``      input      M5     136.140  129.828
north  ``reg_wdata[29]``      input      M5     136.716  129.828
north  ``reg_wdata[30]``      input      M5     136.428  129.828
north  ``reg_wdata[31]``      input      M5     136.908  129.828
north  ``reg_write``          input      M5     132.876  129.828
north  ``rst_aon_n``          input      M5     137.676  129.828
north  ``rst_core_n``         input      M5     137.292  129.828
north  ``vreg_ack``           input      M5     132.108  129.828
north  ``vreg_code[0]``       output     M5     125.580  129.828
north  ``vreg_code[1]``       output     M5     129.036  129.828
north  ``vreg_code[2]``       output     M5     126.348  129.828
north  ``vreg_code[3]``       output     M5     125.388  129.828
north  ``vreg_code[4]``       output     M5     125.292  129.828
north  ``vreg_code[5]``       output     M5     125.484  129.828
north  ``vreg_code[6]``       output     M5     125.196  129.828
north  ``vreg_code[7]``       output     M5     130.476  129.828
north  ``vreg_req``           output     M5     132.012  129.828
south  ``mbist_done``         output     M5     111.084  0.042
south  ``mbist_fail``         output     M5     101.580  0.042
south  ``mbist_start``        input      M5     110.316  0.042
south  ``scan_en``            input      M5     84.972   0.042
south  ``scan_in[0]``         input      M5     2.124    0.042
south  ``scan_in[1]``         input      M5     134.892  0.042
south  ``scan_in[2]``         input      M5     134.988  0.042
south  ``scan_in[3]``         input      M5     135.084  0.042
south  ``scan_in[4]``         input      M5     135.180  0.042
south  ``scan_in[5]``         input      M5     136.140  0.042
south  ``scan_in[6]``         input      M5     136.236  0.042
south  ``scan_in[7]``         input      M5     136.332  0.042
south  ``scan_in[8]``         input      M5     136.428  0.042
south  ``scan_in[9]``         input      M5     136.524  0.042
south  ``scan_in[10]``        input      M5     2.220    0.042
south  ``scan_in[11]``        input      M5     2.316    0.042
south  ``scan_in[12]``        input      M5     2.412    0.042
south  ``scan_in[13]``        input      M5     134.604  0.042
south  ``scan_in[14]``        input      M5     134.700  0.042
south  ``scan_in[15]``        input      M5     134.796  0.042
south  ``scan_out[0]``        output     M5     59.628   0.042
south  ``scan_out[1]``        output     M5     59.724   0.042
south  ``scan_out[2]``        output     M5     60.108   0.042
south  ``scan_out[3]``        output     M5     58.572   0.042
south  ``scan_out[4]``        output     M5     58.860   0.042
south  ``scan_out[5]``        output     M5     60.204   0.042
south  ``scan_out[6]``        output     M5     59.244   0.042
south  ``scan_out[7]``        output     M5     60.012   0.042
south  ``scan_out[8]``        output     M5     60.300   0.042
south  ``scan_out[9]``        output     M5     58.284   0.042
south  ``scan_out[10]``       output     M5     59.052   0.042
south  ``scan_out[11]``       output     M5     59.916   0.042
south  ``scan_out[12]``       output     M5     59.340   0.042
south  ``scan_out[13]``       output     M5     59.436   0.042
south  ``scan_out[14]``       output     M5     58.764   0.042
south  ``scan_out[15]``       output     M5     58.476   0.042
south  ``test_mode``          input      M5     136.620  0.042
=====  =====================  =========  =====  =======  =======
