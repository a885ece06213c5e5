.. Generated from the abstract view vireo_rpu_p512.lef by scripts/pin_table.py. Do not edit it by hand.

====================================
Vireo-RPU (vireo_rpu_p512) pin table
====================================

This table gives you the place of every pin of Vireo-RPU (vireo_rpu_p512) as
the block's abstract view holds it. Every signal pin is one rectangle on the
edge of the block, and its centre is given in um from the lower left corner of
the block, which measures 2092.8 um by 1307.88 um.

``make views`` writes this table from the abstract of the routed layout into
the views folder, and fails while the copy in the documents differs from it.

Signal pins
===========

The block has 146 signal pins, 128 on the south edge and 18 on the west edge.
The south edge is listed from west to east, which is the data hub's order, and
the west edge from south to north.

===================  =====  ======  ========  =======
Pin                  Edge   Layer   x (um)    y (um)
===================  =====  ======  ========  =======
``sample_data[0]``   south  Metal2  27.840    0.400
``sample_data[1]``   south  Metal2  44.160    0.400
``sample_data[2]``   south  Metal2  60.960    0.400
``sample_data[3]``   south  Metal2  77.760    0.400
``sample_data[4]``   south  Metal2  94.560    0.400
``sample_data[5]``   south  Metal2  111.360   0.400
``sample_data[6]``   south  Metal2  128.160   0.400
``sample_data[7]``   south  Metal2  144.960   0.400
``sample_data[8]``   south  Metal2  161.760   0.400
``sample_data[9]``   south  Metal2  178.560   0.400
``sample_data[10]``  south  Metal2  195.360   0.400
``sample_data[11]``  south  Metal2  212.160   0.400
``sample_data[12]``  south  Metal2  228.480   0.400
``sample_data[13]``  south  Metal2  245.280   0.400
``sample_data[14]``  south  Metal2  262.080   0.400
``sample_data[15]``  south  Metal2  278.880   0.400
``sample_data[16]``  south  Metal2  295.680   0.400
``sample_data[17]``  south  Metal2  312.480   0.400
``sample_data[18]``  south  Metal2  329.280   0.400
``sample_data[19]``  south  Metal2  346.080   0.400
``sample_data[20]``  south  Metal2  362.880   0.400
``sample_data[21]``  south  Metal2  379.680   0.400
``sample_data[22]``  south  Metal2  396.480   0.400
``sample_data[23]``  south  Metal2  413.280   0.400
``sample_valid``     south  Metal2  429.600   0.400
``sample_sweep``     south  Metal2  446.400   0.400
``packet_data[0]``   south  Metal2  463.200   0.400
``packet_data[1]``   south  Metal2  480.000   0.400
``packet_data[2]``   south  Metal2  496.800   0.400
``packet_data[3]``   south  Metal2  513.600   0.400
``packet_data[4]``   south  Metal2  530.400   0.400
``packet_data[5]``   south  Metal2  547.200   0.400
``packet_data[6]``   south  Metal2  564.000   0.400
``packet_data[7]``   south  Metal2  580.800   0.400
``packet_data[8]``   south  Metal2  597.600   0.400
``packet_data[9]``   south  Metal2  614.400   0.400
``packet_data[10]``  south  Metal2  630.720   0.400
``packet_data[11]``  south  Metal2  647.520   0.400
``packet_data[12]``  south  Metal2  664.320   0.400
``packet_data[13]``  south  Metal2  681.120   0.400
``packet_data[14]``  south  Metal2  697.920   0.400
``packet_data[15]``  south  Metal2  714.720   0.400
``packet_data[16]``  south  Metal2  731.520   0.400
``packet_data[17]``  south  Metal2  748.320   0.400
``packet_data[18]``  south  Metal2  765.120   0.400
``packet_data[19]``  south  Metal2  781.920   0.400
``packet_data[20]``  south  Metal2  798.720   0.400
``packet_data[21]``  south  Metal2  815.520   0.400
``packet_data[22]``  south  Metal2  831.840   0.400
``packet_data[23]``  south  Metal2  848.640   0.400
``packet_data[24]``  south  Metal2  865.440   0.400
``packet_data[25]``  south  Metal2  882.240   0.400
``packet_data[26]``  south  Metal2  899.040   0.400
``packet_data[27]``  south  Metal2  915.840   0.400
``packet_data[28]``  south  Metal2  932.640   0.400
``packet_data[29]``  south  Metal2  949.440   0.400
``packet_data[30]``  south  Metal2  966.240   0.400
``packet_data[31]``  south  Metal2  983.040   0.400
``packet_valid``     south  Metal2  999.840   0.400
``packet_ready``     south  Metal2  1016.640  0.400
``clk``              south  Metal2  1044.000  0.400
``rst_n``            south  Metal2  1048.800  0.400
``report_data[0]``   south  Metal2  1076.640  0.400
``report_data[1]``   south  Metal2  1091.520  0.400
``report_data[2]``   south  Metal2  1106.880  0.400
``report_data[3]``   south  Metal2  1122.240  0.400
``report_data[4]``   south  Metal2  1137.120  0.400
``report_data[5]``   south  Metal2  1152.480  0.400
``report_data[6]``   south  Metal2  1167.840  0.400
``report_data[7]``   south  Metal2  1182.720  0.400
``report_data[8]``   south  Metal2  1198.080  0.400
``report_data[9]``   south  Metal2  1213.440  0.400
``report_data[10]``  south  Metal2  1228.320  0.400
``report_data[11]``  south  Metal2  1243.680  0.400
``report_data[12]``  south  Metal2  1259.040  0.400
``report_data[13]``  south  Metal2  1273.920  0.400
``report_data[14]``  south  Metal2  1289.280  0.400
``report_data[15]``  south  Metal2  1304.640  0.400
``report_data[16]``  south  Metal2  1319.520  0.400
``report_data[17]``  south  Metal2  1334.880  0.400
``report_data[18]``  south  Metal2  1350.240  0.400
``report_data[19]``  south  Metal2  1365.120  0.400
``report_data[20]``  south  Metal2  1380.480  0.400
``report_data[21]``  south  Metal2  1395.840  0.400
``report_data[22]``  south  Metal2  1410.720  0.400
``report_data[23]``  south  Metal2  1426.080  0.400
``report_data[24]``  south  Metal2  1441.440  0.400
``report_data[25]``  south  Metal2  1456.320  0.400
``report_data[26]``  south  Metal2  1471.680  0.400
``report_data[27]``  south  Metal2  1487.040  0.400
``report_data[28]``  south  Metal2  1501.920  0.400
``report_data[29]``  south  Metal2  1517.280  0.400
``report_data[30]``  south  Metal2  1532.640  0.400
``report_data[31]``  south  Metal2  1547.520  0.400
``report_data[32]``  south  Metal2  1562.880  0.400
``report_data[33]``  south  Metal2  1578.240  0.400
``report_data[34]``  south  Metal2  1593.600  0.400
``report_data[35]``  south  Metal2  1608.480  0.400
``report_data[36]``  south  Metal2  1623.840  0.400
``report_data[37]``  south  Metal2  1639.200  0.400
``report_data[38]``  south  Metal2  1654.080  0.400
``report_data[39]``  south  Metal2  1669.440  0.400
``report_data[40]``  south  Metal2  1684.800  0.400
``report_data[41]``  south  Metal2  1699.680  0.400
``report_data[42]``  south  Metal2  1715.040  0.400
``report_data[43]``  south  Metal2  1730.400  0.400
``report_data[44]``  south  Metal2  1745.280  0.400
``report_data[45]``  south  Metal2  1760.640  0.400
``report_data[46]``  south  Metal2  1776.000  0.400
``report_data[47]``  south  Metal2  1790.880  0.400
``report_data[48]``  south  Metal2  1806.240  0.400
``report_data[49]``  south  Metal2  1821.600  0.400
``report_data[50]``  south  Metal2  1836.480  0.400
``report_data[51]``  south  Metal2  1851.840  0.400
``report_data[52]``  south  Metal2  1867.200  0.400
``report_data[53]``  south  Metal2  1882.080  0.400
``report_data[54]``  south  Metal2  1897.440  0.400
``report_data[55]``  south  Metal2  1912.800  0.400
``report_data[56]``  south  Metal2  1927.680  0.400
``report_data[57]``  south  Metal2  1943.040  0.400
``report_data[58]``  south  Metal2  1958.400  0.400
``report_data[59]``  south  Metal2  1973.280  0.400
``report_data[60]``  south  Metal2  1988.640  0.400
``report_data[61]``  south  Metal2  2004.000  0.400
``report_data[62]``  south  Metal2  2018.880  0.400
``report_data[63]``  south  Metal2  2034.240  0.400
``report_valid``     south  Metal2  2049.600  0.400
``report_ready``     south  Metal2  2064.960  0.400
``scan_mode``        west   Metal3  0.400     27.720
``scan_en``          west   Metal3  0.400     63.840
``scan_in[0]``       west   Metal3  0.400     99.960
``scan_out[0]``      west   Metal3  0.400     136.080
``scan_in[1]``       west   Metal3  0.400     172.200
``scan_out[1]``      west   Metal3  0.400     208.740
``scan_in[2]``       west   Metal3  0.400     244.860
``scan_out[2]``      west   Metal3  0.400     280.980
``scan_in[3]``       west   Metal3  0.400     317.100
``scan_out[3]``      west   Metal3  0.400     353.640
``scan_in[4]``       west   Metal3  0.400     389.760
``scan_out[4]``      west   Metal3  0.400     425.880
``scan_in[5]``       west   Metal3  0.400     462.000
``scan_out[5]``      west   Metal3  0.400     498.540
``scan_in[6]``       west   Metal3  0.400     534.660
``scan_out[6]``      west   Metal3  0.400     570.780
``scan_in[7]``       west   Metal3  0.400     606.900
``scan_out[7]``      west   Metal3  0.400     643.440
===================  =====  ======  ========  =======

Supply pins
===========

Each supply pin is a set of stripes that run over the block from south to
north. The table gives the centres of the westmost and the eastmost stripe.

=======  ======  =========  =======  ==========  ===========  ===========
Pin      Use     Layer      Stripes  Width (um)  West x (um)  East x (um)
=======  ======  =========  =======  ==========  ===========  ===========
``VDD``  power   TopMetal1  27       6.00        63.480       2029.080
``VSS``  ground  TopMetal1  33       6.00        25.680       2066.880
=======  ======  =========  =======  ==========  ===========  ===========
