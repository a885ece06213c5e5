.. Generated from the abstract view vireo_rpu.lef by scripts/pin_table.py. Do not edit it by hand.

===================
Vireo-RPU pin table
===================

This table gives you the place of every pin of Vireo-RPU as the block's
abstract view holds it. Every signal pin is one rectangle on the edge of the
block, and its centre is given in um from the lower left corner of the block,
which measures 1917.12 um by 1198.26 um.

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
``sample_data[1]``   south  Metal2  42.720    0.400
``sample_data[2]``   south  Metal2  58.080    0.400
``sample_data[3]``   south  Metal2  73.440    0.400
``sample_data[4]``   south  Metal2  88.800    0.400
``sample_data[5]``   south  Metal2  104.160   0.400
``sample_data[6]``   south  Metal2  119.520   0.400
``sample_data[7]``   south  Metal2  134.400   0.400
``sample_data[8]``   south  Metal2  149.760   0.400
``sample_data[9]``   south  Metal2  165.120   0.400
``sample_data[10]``  south  Metal2  180.480   0.400
``sample_data[11]``  south  Metal2  195.840   0.400
``sample_data[12]``  south  Metal2  210.720   0.400
``sample_data[13]``  south  Metal2  226.080   0.400
``sample_data[14]``  south  Metal2  241.440   0.400
``sample_data[15]``  south  Metal2  256.800   0.400
``sample_data[16]``  south  Metal2  272.160   0.400
``sample_data[17]``  south  Metal2  287.040   0.400
``sample_data[18]``  south  Metal2  302.400   0.400
``sample_data[19]``  south  Metal2  317.760   0.400
``sample_data[20]``  south  Metal2  333.120   0.400
``sample_data[21]``  south  Metal2  348.480   0.400
``sample_data[22]``  south  Metal2  363.840   0.400
``sample_data[23]``  south  Metal2  378.720   0.400
``sample_valid``     south  Metal2  394.080   0.400
``sample_sweep``     south  Metal2  409.440   0.400
``packet_data[0]``   south  Metal2  424.800   0.400
``packet_data[1]``   south  Metal2  440.160   0.400
``packet_data[2]``   south  Metal2  455.040   0.400
``packet_data[3]``   south  Metal2  470.400   0.400
``packet_data[4]``   south  Metal2  485.760   0.400
``packet_data[5]``   south  Metal2  501.120   0.400
``packet_data[6]``   south  Metal2  516.480   0.400
``packet_data[7]``   south  Metal2  531.360   0.400
``packet_data[8]``   south  Metal2  546.720   0.400
``packet_data[9]``   south  Metal2  562.080   0.400
``packet_data[10]``  south  Metal2  577.440   0.400
``packet_data[11]``  south  Metal2  592.800   0.400
``packet_data[12]``  south  Metal2  607.680   0.400
``packet_data[13]``  south  Metal2  623.040   0.400
``packet_data[14]``  south  Metal2  638.400   0.400
``packet_data[15]``  south  Metal2  653.760   0.400
``packet_data[16]``  south  Metal2  669.120   0.400
``packet_data[17]``  south  Metal2  684.480   0.400
``packet_data[18]``  south  Metal2  699.360   0.400
``packet_data[19]``  south  Metal2  714.720   0.400
``packet_data[20]``  south  Metal2  730.080   0.400
``packet_data[21]``  south  Metal2  745.440   0.400
``packet_data[22]``  south  Metal2  760.800   0.400
``packet_data[23]``  south  Metal2  775.680   0.400
``packet_data[24]``  south  Metal2  791.040   0.400
``packet_data[25]``  south  Metal2  806.400   0.400
``packet_data[26]``  south  Metal2  821.760   0.400
``packet_data[27]``  south  Metal2  837.120   0.400
``packet_data[28]``  south  Metal2  852.000   0.400
``packet_data[29]``  south  Metal2  867.360   0.400
``packet_data[30]``  south  Metal2  882.720   0.400
``packet_data[31]``  south  Metal2  898.080   0.400
``packet_valid``     south  Metal2  913.440   0.400
``packet_ready``     south  Metal2  928.800   0.400
``clk``              south  Metal2  956.160   0.400
``rst_n``            south  Metal2  960.960   0.400
``report_data[0]``   south  Metal2  988.800   0.400
``report_data[1]``   south  Metal2  1002.240  0.400
``report_data[2]``   south  Metal2  1016.160  0.400
``report_data[3]``   south  Metal2  1030.080  0.400
``report_data[4]``   south  Metal2  1044.000  0.400
``report_data[5]``   south  Metal2  1057.920  0.400
``report_data[6]``   south  Metal2  1071.840  0.400
``report_data[7]``   south  Metal2  1085.760  0.400
``report_data[8]``   south  Metal2  1099.200  0.400
``report_data[9]``   south  Metal2  1113.120  0.400
``report_data[10]``  south  Metal2  1127.040  0.400
``report_data[11]``  south  Metal2  1140.960  0.400
``report_data[12]``  south  Metal2  1154.880  0.400
``report_data[13]``  south  Metal2  1168.800  0.400
``report_data[14]``  south  Metal2  1182.720  0.400
``report_data[15]``  south  Metal2  1196.640  0.400
``report_data[16]``  south  Metal2  1210.080  0.400
``report_data[17]``  south  Metal2  1224.000  0.400
``report_data[18]``  south  Metal2  1237.920  0.400
``report_data[19]``  south  Metal2  1251.840  0.400
``report_data[20]``  south  Metal2  1265.760  0.400
``report_data[21]``  south  Metal2  1279.680  0.400
``report_data[22]``  south  Metal2  1293.600  0.400
``report_data[23]``  south  Metal2  1307.520  0.400
``report_data[24]``  south  Metal2  1320.960  0.400
``report_data[25]``  south  Metal2  1334.880  0.400
``report_data[26]``  south  Metal2  1348.800  0.400
``report_data[27]``  south  Metal2  1362.720  0.400
``report_data[28]``  south  Metal2  1376.640  0.400
``report_data[29]``  south  Metal2  1390.560  0.400
``report_data[30]``  south  Metal2  1404.480  0.400
``report_data[31]``  south  Metal2  1418.400  0.400
``report_data[32]``  south  Metal2  1431.840  0.400
``report_data[33]``  south  Metal2  1445.760  0.400
``report_data[34]``  south  Metal2  1459.680  0.400
``report_data[35]``  south  Metal2  1473.600  0.400
``report_data[36]``  south  Metal2  1487.520  0.400
``report_data[37]``  south  Metal2  1501.440  0.400
``report_data[38]``  south  Metal2  1515.360  0.400
``report_data[39]``  south  Metal2  1529.280  0.400
``report_data[40]``  south  Metal2  1542.720  0.400
``report_data[41]``  south  Metal2  1556.640  0.400
``report_data[42]``  south  Metal2  1570.560  0.400
``report_data[43]``  south  Metal2  1584.480  0.400
``report_data[44]``  south  Metal2  1598.400  0.400
``report_data[45]``  south  Metal2  1612.320  0.400
``report_data[46]``  south  Metal2  1626.240  0.400
``report_data[47]``  south  Metal2  1640.160  0.400
``report_data[48]``  south  Metal2  1653.600  0.400
``report_data[49]``  south  Metal2  1667.520  0.400
``report_data[50]``  south  Metal2  1681.440  0.400
``report_data[51]``  south  Metal2  1695.360  0.400
``report_data[52]``  south  Metal2  1709.280  0.400
``report_data[53]``  south  Metal2  1723.200  0.400
``report_data[54]``  south  Metal2  1737.120  0.400
``report_data[55]``  south  Metal2  1751.040  0.400
``report_data[56]``  south  Metal2  1764.480  0.400
``report_data[57]``  south  Metal2  1778.400  0.400
``report_data[58]``  south  Metal2  1792.320  0.400
``report_data[59]``  south  Metal2  1806.240  0.400
``report_data[60]``  south  Metal2  1820.160  0.400
``report_data[61]``  south  Metal2  1834.080  0.400
``report_data[62]``  south  Metal2  1848.000  0.400
``report_data[63]``  south  Metal2  1861.920  0.400
``report_valid``     south  Metal2  1875.360  0.400
``report_ready``     south  Metal2  1889.280  0.400
``scan_mode``        west   Metal3  0.400     27.720
``scan_en``          west   Metal3  0.400     63.840
``scan_in[0]``       west   Metal3  0.400     99.960
``scan_out[0]``      west   Metal3  0.400     136.080
``scan_in[1]``       west   Metal3  0.400     172.620
``scan_out[1]``      west   Metal3  0.400     208.740
``scan_in[2]``       west   Metal3  0.400     244.860
``scan_out[2]``      west   Metal3  0.400     281.400
``scan_in[3]``       west   Metal3  0.400     317.520
``scan_out[3]``      west   Metal3  0.400     353.640
``scan_in[4]``       west   Metal3  0.400     389.760
``scan_out[4]``      west   Metal3  0.400     426.300
``scan_in[5]``       west   Metal3  0.400     462.420
``scan_out[5]``      west   Metal3  0.400     498.540
``scan_in[6]``       west   Metal3  0.400     535.080
``scan_out[6]``      west   Metal3  0.400     571.200
``scan_in[7]``       west   Metal3  0.400     607.320
``scan_out[7]``      west   Metal3  0.400     643.440
===================  =====  ======  ========  =======

Supply pins
===========

Each supply pin is a set of stripes that run over the block from south to
north. The table gives the centres of the westmost and the eastmost stripe.

=======  ======  =========  =======  ==========  ===========  ===========
Pin      Use     Layer      Stripes  Width (um)  West x (um)  East x (um)
=======  ======  =========  =======  ==========  ===========  ===========
``VDD``  power   TopMetal1  25       6.00        63.480       1877.880
``VSS``  ground  TopMetal1  30       6.00        25.680       1840.080
=======  ======  =========  =======  ==========  ===========  ===========
