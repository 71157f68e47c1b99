======================================
Guahayona-CE pin order, release 3.0
======================================

Release 3.0 is the compact derivative of the block, for a receiver DSP whose row gives each instance about 15% less area.
The DSP places four of these instances in a row, one for each wavelength.
Neighbors connect their configuration and result chains by abutment, with no routing between them at the top level, so the chain pins on the west and east edges must match exactly.

Edges
=====

- The west edge carries the inputs of both chains (``cfg_in_*``, ``res_in_*``), together with the two ready outputs ``cfg_in_ready`` and ``res_in_ready``.
- The east edge carries the outputs of both chains (``cfg_out_*``, ``res_out_*``), together with the two ready inputs ``cfg_out_ready`` and ``res_out_ready``.
- Chain pins alternate between M4 and M6 along both edges.
- The south edge carries ``clk`` and ``rst_n`` at the west end and the sample bus (``smp_*``) on M5, with each capture pair's channels under that pair.
- The north edge carries ``strap_id`` and the scan ports (``scan_*``) on M5.
- The block's supply pins are its M7 straps, 47 of each rail at a 5.4 um pitch from release 3.1 on (VDD at x = 4.724 + 5.4k um, VSS at x = 4.052 + 5.4k um, k = 0 to 46), each from y 2.151 to 129.609 um. M8 and M9 hold no shape of the block and are left to the chip's power grid, whose M8 straps at a 43.2 um pitch may stand at any height (integration notes, Release 3.1).

Every west pin has an east twin with the same name after ``in`` is changed to ``out`` (``cfg_in_data[5]`` and ``cfg_out_data[5]``, ``res_in_ready`` and ``res_out_ready``).
A pin and its twin are on the same layer at the same offset from the south edge, so the east pins of one instance meet the west pins of its east neighbor.

Abutment rules
==============

- Instances stand in one row at the same y, unrotated (R0), and with no gap, so instance k is placed at k times the die width.
  A mirrored or rotated instance would bring a different pin to each position and is not allowed.
- Every pin shape reaches the die edge, so the shapes of two twins touch on the shared edge and connect without a via or a wire.
- ``strap_id`` of each instance is tied to its position in the row, 0 at the west end.
- Only the west pins of instance 0 and the east pins of instance 3 are connected by the chip.
- The derivative's edges are shorter than release 2.2's and its pins stand at other offsets, so a row holds derivatives only and never abuts release 2.2's block.

The timing budget across the abutment is given in the specification, section Chain timing across the abutment.

Pin tables
==========

The tables below are generated from the final DEF by ``scripts/pin_table.py`` (``make VARIANT=compact pin-order``) and are not edited by hand.
The script also fails when a chain pin is off its edge, or when a west pin and its east twin differ in layer or offset.
``make VARIANT=compact check-pin-order`` holds the committed tables to the final DEF and to the LEF abstract, pin by pin.
An offset is the position of the pin's center along its edge, in microns.

.. Generated pin table begins

West and east
-------------

Offsets are measured up from the south edge of the die (259.600 um by 131.800 um).

===============  ================  =====  ===========
West pin         East pin          Layer  Offset (um)
===============  ================  =====  ===========
cfg_in_valid     cfg_out_valid     M4     127.260
cfg_in_first     cfg_out_first     M6     126.864
cfg_in_ready     cfg_out_ready     M4     126.492
cfg_in_data[0]   cfg_out_data[0]   M6     126.096
cfg_in_data[1]   cfg_out_data[1]   M4     125.724
cfg_in_data[2]   cfg_out_data[2]   M6     125.328
cfg_in_data[3]   cfg_out_data[3]   M4     124.956
cfg_in_data[4]   cfg_out_data[4]   M6     124.560
cfg_in_data[5]   cfg_out_data[5]   M4     124.188
cfg_in_data[6]   cfg_out_data[6]   M6     123.792
cfg_in_data[7]   cfg_out_data[7]   M4     123.420
cfg_in_data[8]   cfg_out_data[8]   M6     123.024
cfg_in_data[9]   cfg_out_data[9]   M4     122.652
cfg_in_data[10]  cfg_out_data[10]  M6     122.256
cfg_in_data[11]  cfg_out_data[11]  M4     121.884
cfg_in_data[12]  cfg_out_data[12]  M6     121.488
cfg_in_data[13]  cfg_out_data[13]  M4     121.116
cfg_in_data[14]  cfg_out_data[14]  M6     120.720
cfg_in_data[15]  cfg_out_data[15]  M4     120.348
cfg_in_data[16]  cfg_out_data[16]  M6     119.952
cfg_in_data[17]  cfg_out_data[17]  M4     119.580
cfg_in_data[18]  cfg_out_data[18]  M6     119.184
cfg_in_data[19]  cfg_out_data[19]  M4     118.812
cfg_in_data[20]  cfg_out_data[20]  M6     118.416
cfg_in_data[21]  cfg_out_data[21]  M4     118.044
cfg_in_data[22]  cfg_out_data[22]  M6     117.648
cfg_in_data[23]  cfg_out_data[23]  M4     117.276
cfg_in_data[24]  cfg_out_data[24]  M6     116.880
cfg_in_data[25]  cfg_out_data[25]  M4     116.508
cfg_in_data[26]  cfg_out_data[26]  M6     116.112
cfg_in_data[27]  cfg_out_data[27]  M4     115.740
cfg_in_data[28]  cfg_out_data[28]  M6     115.344
cfg_in_data[29]  cfg_out_data[29]  M4     114.972
cfg_in_data[30]  cfg_out_data[30]  M6     114.576
cfg_in_data[31]  cfg_out_data[31]  M4     114.204
res_in_valid     res_out_valid     M6     113.808
res_in_ready     res_out_ready     M4     113.436
res_in_data[0]   res_out_data[0]   M6     113.040
res_in_data[1]   res_out_data[1]   M4     112.668
res_in_data[2]   res_out_data[2]   M6     112.272
res_in_data[3]   res_out_data[3]   M4     111.900
res_in_data[4]   res_out_data[4]   M6     111.504
res_in_data[5]   res_out_data[5]   M4     111.132
res_in_data[6]   res_out_data[6]   M6     110.736
res_in_data[7]   res_out_data[7]   M4     110.364
res_in_data[8]   res_out_data[8]   M6     109.968
res_in_data[9]   res_out_data[9]   M4     109.596
res_in_data[10]  res_out_data[10]  M6     109.200
res_in_data[11]  res_out_data[11]  M4     108.828
res_in_data[12]  res_out_data[12]  M6     108.432
res_in_data[13]  res_out_data[13]  M4     108.060
res_in_data[14]  res_out_data[14]  M6     107.664
res_in_data[15]  res_out_data[15]  M4     107.292
res_in_data[16]  res_out_data[16]  M6     106.896
res_in_data[17]  res_out_data[17]  M4     106.524
res_in_data[18]  res_out_data[18]  M6     106.128
res_in_data[19]  res_out_data[19]  M4     105.756
res_in_data[20]  res_out_data[20]  M6     105.360
res_in_data[21]  res_out_data[21]  M4     104.988
res_in_data[22]  res_out_data[22]  M6     104.592
res_in_data[23]  res_out_data[23]  M4     104.220
res_in_data[24]  res_out_data[24]  M6     103.824
res_in_data[25]  res_out_data[25]  M4     103.452
res_in_data[26]  res_out_data[26]  M6     103.056
res_in_data[27]  res_out_data[27]  M4     102.684
res_in_data[28]  res_out_data[28]  M6     102.288
res_in_data[29]  res_out_data[29]  M4     101.916
res_in_data[30]  res_out_data[30]  M6     101.520
res_in_data[31]  res_out_data[31]  M4     101.148
res_in_data[32]  res_out_data[32]  M6     100.752
res_in_data[33]  res_out_data[33]  M4     100.380
res_in_data[34]  res_out_data[34]  M6     99.984
res_in_data[35]  res_out_data[35]  M4     99.612
res_in_data[36]  res_out_data[36]  M6     99.216
res_in_data[37]  res_out_data[37]  M4     98.844
res_in_data[38]  res_out_data[38]  M6     98.448
res_in_data[39]  res_out_data[39]  M4     98.076
res_in_data[40]  res_out_data[40]  M6     97.680
res_in_data[41]  res_out_data[41]  M4     97.308
res_in_data[42]  res_out_data[42]  M6     96.912
res_in_data[43]  res_out_data[43]  M4     96.540
res_in_data[44]  res_out_data[44]  M6     96.144
res_in_data[45]  res_out_data[45]  M4     95.772
res_in_data[46]  res_out_data[46]  M6     95.376
res_in_data[47]  res_out_data[47]  M4     95.004
res_in_data[48]  res_out_data[48]  M6     94.608
res_in_data[49]  res_out_data[49]  M4     94.236
res_in_data[50]  res_out_data[50]  M6     93.840
res_in_data[51]  res_out_data[51]  M4     93.468
res_in_data[52]  res_out_data[52]  M6     93.072
res_in_data[53]  res_out_data[53]  M4     92.700
res_in_data[54]  res_out_data[54]  M6     92.304
res_in_data[55]  res_out_data[55]  M4     91.932
res_in_data[56]  res_out_data[56]  M6     91.536
res_in_data[57]  res_out_data[57]  M4     91.164
res_in_data[58]  res_out_data[58]  M6     90.768
res_in_data[59]  res_out_data[59]  M4     90.396
res_in_data[60]  res_out_data[60]  M6     90.000
res_in_data[61]  res_out_data[61]  M4     89.628
res_in_data[62]  res_out_data[62]  M6     89.232
res_in_data[63]  res_out_data[63]  M4     88.860
===============  ================  =====  ===========

South
-----

Offsets are measured east from the west edge of the die.

=============  =========  =====  ===========
Pin            Direction  Layer  Offset (um)
=============  =========  =====  ===========
clk            input      M5     3.084
rst_n          input      M5     5.004
smp_data[0]    input      M5     24.924
smp_data[1]    input      M5     25.116
smp_data[2]    input      M5     25.308
smp_data[3]    input      M5     25.500
smp_data[4]    input      M5     25.692
smp_data[5]    input      M5     25.884
smp_data[6]    input      M5     26.076
smp_data[7]    input      M5     26.268
smp_data[8]    input      M5     26.460
smp_data[9]    input      M5     26.652
smp_data[10]   input      M5     26.844
smp_data[11]   input      M5     27.036
smp_data[12]   input      M5     27.228
smp_data[13]   input      M5     27.420
smp_data[14]   input      M5     27.612
smp_data[15]   input      M5     27.804
smp_data[16]   input      M5     27.996
smp_data[17]   input      M5     28.188
smp_data[18]   input      M5     28.380
smp_data[19]   input      M5     28.572
smp_data[20]   input      M5     28.764
smp_data[21]   input      M5     28.956
smp_data[22]   input      M5     29.148
smp_data[23]   input      M5     29.340
smp_data[24]   input      M5     29.532
smp_data[25]   input      M5     29.724
smp_data[26]   input      M5     29.916
smp_data[27]   input      M5     30.108
smp_data[28]   input      M5     30.300
smp_data[29]   input      M5     30.492
smp_data[30]   input      M5     30.684
smp_data[31]   input      M5     30.876
smp_data[32]   input      M5     31.068
smp_data[33]   input      M5     31.260
smp_data[34]   input      M5     31.452
smp_data[35]   input      M5     31.644
smp_data[36]   input      M5     31.836
smp_data[37]   input      M5     32.028
smp_data[38]   input      M5     32.220
smp_data[39]   input      M5     32.412
smp_data[40]   input      M5     32.604
smp_data[41]   input      M5     32.796
smp_data[42]   input      M5     32.988
smp_data[43]   input      M5     33.180
smp_data[44]   input      M5     33.372
smp_data[45]   input      M5     33.564
smp_data[46]   input      M5     33.756
smp_data[47]   input      M5     33.948
smp_data[48]   input      M5     34.140
smp_data[49]   input      M5     34.332
smp_data[50]   input      M5     34.524
smp_data[51]   input      M5     34.716
smp_data[52]   input      M5     34.908
smp_data[53]   input      M5     35.100
smp_data[54]   input      M5     35.292
smp_data[55]   input      M5     35.484
smp_data[56]   input      M5     35.676
smp_data[57]   input      M5     35.868
smp_data[58]   input      M5     36.060
smp_data[59]   input      M5     36.252
smp_data[60]   input      M5     36.444
smp_data[61]   input      M5     36.636
smp_data[62]   input      M5     36.828
smp_data[63]   input      M5     37.020
smp_data[64]   input      M5     74.172
smp_data[65]   input      M5     74.364
smp_data[66]   input      M5     74.556
smp_data[67]   input      M5     74.748
smp_data[68]   input      M5     74.940
smp_data[69]   input      M5     75.132
smp_data[70]   input      M5     75.324
smp_data[71]   input      M5     75.516
smp_data[72]   input      M5     75.708
smp_data[73]   input      M5     75.900
smp_data[74]   input      M5     76.092
smp_data[75]   input      M5     76.284
smp_data[76]   input      M5     76.476
smp_data[77]   input      M5     76.668
smp_data[78]   input      M5     76.860
smp_data[79]   input      M5     77.052
smp_data[80]   input      M5     77.244
smp_data[81]   input      M5     77.436
smp_data[82]   input      M5     77.628
smp_data[83]   input      M5     77.820
smp_data[84]   input      M5     78.012
smp_data[85]   input      M5     78.204
smp_data[86]   input      M5     78.396
smp_data[87]   input      M5     78.588
smp_data[88]   input      M5     78.780
smp_data[89]   input      M5     78.972
smp_data[90]   input      M5     79.164
smp_data[91]   input      M5     79.356
smp_data[92]   input      M5     79.548
smp_data[93]   input      M5     79.740
smp_data[94]   input      M5     79.932
smp_data[95]   input      M5     80.124
smp_data[96]   input      M5     80.316
smp_data[97]   input      M5     80.508
smp_data[98]   input      M5     80.700
smp_data[99]   input      M5     80.892
smp_data[100]  input      M5     81.084
smp_data[101]  input      M5     81.276
smp_data[102]  input      M5     81.468
smp_data[103]  input      M5     81.660
smp_data[104]  input      M5     81.852
smp_data[105]  input      M5     82.044
smp_data[106]  input      M5     82.236
smp_data[107]  input      M5     82.428
smp_data[108]  input      M5     82.620
smp_data[109]  input      M5     82.812
smp_data[110]  input      M5     83.004
smp_data[111]  input      M5     83.196
smp_data[112]  input      M5     83.388
smp_data[113]  input      M5     83.580
smp_data[114]  input      M5     83.772
smp_data[115]  input      M5     83.964
smp_data[116]  input      M5     84.156
smp_data[117]  input      M5     84.348
smp_data[118]  input      M5     84.540
smp_data[119]  input      M5     84.732
smp_data[120]  input      M5     84.924
smp_data[121]  input      M5     85.116
smp_data[122]  input      M5     85.308
smp_data[123]  input      M5     85.500
smp_data[124]  input      M5     85.692
smp_data[125]  input      M5     85.884
smp_data[126]  input      M5     86.076
smp_data[127]  input      M5     86.268
smp_valid      input      M5     86.460
smp_frame      input      M5     86.652
smp_data[128]  input      M5     222.636
smp_data[129]  input      M5     222.828
smp_data[130]  input      M5     223.020
smp_data[131]  input      M5     223.212
smp_data[132]  input      M5     223.404
smp_data[133]  input      M5     223.596
smp_data[134]  input      M5     223.788
smp_data[135]  input      M5     223.980
smp_data[136]  input      M5     224.172
smp_data[137]  input      M5     224.364
smp_data[138]  input      M5     224.556
smp_data[139]  input      M5     224.748
smp_data[140]  input      M5     224.940
smp_data[141]  input      M5     225.132
smp_data[142]  input      M5     225.324
smp_data[143]  input      M5     225.516
smp_data[144]  input      M5     225.708
smp_data[145]  input      M5     225.900
smp_data[146]  input      M5     226.092
smp_data[147]  input      M5     226.284
smp_data[148]  input      M5     226.476
smp_data[149]  input      M5     226.668
smp_data[150]  input      M5     226.860
smp_data[151]  input      M5     227.052
smp_data[152]  input      M5     227.244
smp_data[153]  input      M5     227.436
smp_data[154]  input      M5     227.628
smp_data[155]  input      M5     227.820
smp_data[156]  input      M5     228.012
smp_data[157]  input      M5     228.204
smp_data[158]  input      M5     228.396
smp_data[159]  input      M5     228.588
smp_data[160]  input      M5     228.780
smp_data[161]  input      M5     228.972
smp_data[162]  input      M5     229.164
smp_data[163]  input      M5     229.356
smp_data[164]  input      M5     229.548
smp_data[165]  input      M5     229.740
smp_data[166]  input      M5     229.932
smp_data[167]  input      M5     230.124
smp_data[168]  input      M5     230.316
smp_data[169]  input      M5     230.508
smp_data[170]  input      M5     230.700
smp_data[171]  input      M5     230.892
smp_data[172]  input      M5     231.084
smp_data[173]  input      M5     231.276
smp_data[174]  input      M5     231.468
smp_data[175]  input      M5     231.660
smp_data[176]  input      M5     231.852
smp_data[177]  input      M5     232.044
smp_data[178]  input      M5     232.236
smp_data[179]  input      M5     232.428
smp_data[180]  input      M5     232.620
smp_data[181]  input      M5     232.812
smp_data[182]  input      M5     233.004
smp_data[183]  input      M5     233.196
smp_data[184]  input      M5     233.388
smp_data[185]  input      M5     233.580
smp_data[186]  input      M5     233.772
smp_data[187]  input      M5     233.964
smp_data[188]  input      M5     234.156
smp_data[189]  input      M5     234.348
smp_data[190]  input      M5     234.540
smp_data[191]  input      M5     234.732
=============  =========  =====  ===========

North
-----

Offsets are measured east from the west edge of the die.

============  =========  =====  ===========
Pin           Direction  Layer  Offset (um)
============  =========  =====  ===========
scan_in[0]    input      M5     9.084
scan_out[0]   output     M5     11.004
scan_in[1]    input      M5     25.068
scan_out[1]   output     M5     26.988
scan_in[2]    input      M5     41.004
scan_out[2]   output     M5     42.924
scan_in[3]    input      M5     56.988
scan_out[3]   output     M5     58.908
scan_in[4]    input      M5     72.972
scan_out[4]   output     M5     74.892
scan_in[5]    input      M5     88.908
scan_out[5]   output     M5     90.828
scan_in[6]    input      M5     104.892
scan_out[6]   output     M5     106.812
scan_in[7]    input      M5     120.876
scan_out[7]   output     M5     122.796
strap_id[3]   input      M5     125.964
strap_id[2]   input      M5     127.884
strap_id[1]   input      M5     129.804
strap_id[0]   input      M5     131.724
scan_en       input      M5     133.644
scan_in[8]    input      M5     136.860
scan_out[8]   output     M5     138.780
scan_in[9]    input      M5     152.796
scan_out[9]   output     M5     154.716
scan_in[10]   input      M5     168.780
scan_out[10]  output     M5     170.700
scan_in[11]   input      M5     184.764
scan_out[11]  output     M5     186.684
scan_in[12]   input      M5     200.700
scan_out[12]  output     M5     202.620
scan_in[13]   input      M5     216.684
scan_out[13]  output     M5     218.604
scan_in[14]   input      M5     232.668
scan_out[14]  output     M5     234.588
scan_in[15]   input      M5     248.652
scan_out[15]  output     M5     250.572
============  =========  =====  ===========

.. Generated pin table ends
