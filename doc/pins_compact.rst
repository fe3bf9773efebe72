DMSC pin positions, release 2.0
===============================

This page is generated from the routed block's DEF by ``scripts/pin_table.py``
(``python3 scripts/pin_table.py --def build/compact/pnr/final.def -o
doc/pins_compact.rst --title 'DMSC pin positions, release 2.0'``) and is not
edited by hand. The die is 2,748.00 x 1,727.46 um, and every position below is
the centre of a pin shape in um from the lower left corner of the die. The
block has 150 signal pins, 27 on the west edge, 21 on the south edge and 102
on the east edge. Each pin shape reaches the die edge.

======  ==================  ====
layer   shape, x by y (um)  pins
======  ==================  ====
Metal2  0.20 x 0.72         21
Metal3  0.72 x 0.20         129
======  ==================  ====

====================  =========  =====  ======  ========  ========
pin                   direction  edge   layer   x (um)    y (um)
====================  =========  =====  ======  ========  ========
``s_axis_tdata[0]``   input      west   Metal3  0.360     322.560
``s_axis_tdata[1]``   input      west   Metal3  0.360     313.320
``s_axis_tdata[2]``   input      west   Metal3  0.360     326.760
``s_axis_tdata[3]``   input      west   Metal3  0.360     305.760
``s_axis_tdata[4]``   input      west   Metal3  0.360     348.600
``s_axis_tdata[5]``   input      west   Metal3  0.360     336.840
``s_axis_tdata[6]``   input      west   Metal3  0.360     319.200
``s_axis_tdata[7]``   input      west   Metal3  0.360     341.040
``s_axis_tdata[8]``   input      west   Metal3  0.360     334.320
``s_axis_tdata[9]``   input      west   Metal3  0.360     344.400
``s_axis_tdata[10]``  input      west   Metal3  0.360     268.800
``s_axis_tdata[11]``  input      west   Metal3  0.360     273.000
``s_axis_tdata[12]``  input      west   Metal3  0.360     281.400
``s_axis_tdata[13]``  input      west   Metal3  0.360     329.280
``s_axis_tdata[14]``  input      west   Metal3  0.360     241.080
``s_axis_tdata[15]``  input      west   Metal3  0.360     250.320
``s_axis_tdata[16]``  input      west   Metal3  0.360     233.520
``s_axis_tdata[17]``  input      west   Metal3  0.360     253.680
``s_axis_tdata[18]``  input      west   Metal3  0.360     260.400
``s_axis_tdata[19]``  input      west   Metal3  0.360     278.040
``s_axis_tdata[20]``  input      west   Metal3  0.360     251.160
``s_axis_tdata[21]``  input      west   Metal3  0.360     247.800
``s_axis_tdata[22]``  input      west   Metal3  0.360     267.960
``s_axis_tdata[23]``  input      west   Metal3  0.360     280.560
``s_axis_tlast``      input      west   Metal3  0.360     294.000
``s_axis_tuser``      input      west   Metal3  0.360     293.160
``s_axis_tvalid``     input      west   Metal3  0.360     288.120
``clk_pix``           input      south  Metal2  1872.000  0.360
``clk_scan``          input      south  Metal2  1871.040  0.360
``rst_n``             input      south  Metal2  1867.200  0.360
``scan_en``           input      south  Metal2  1776.960  0.360
``scan_in[0]``        input      south  Metal2  1777.920  0.360
``scan_in[1]``        input      south  Metal2  1932.480  0.360
``scan_in[2]``        input      south  Metal2  1933.440  0.360
``scan_in[3]``        input      south  Metal2  1934.400  0.360
``scan_in[4]``        input      south  Metal2  1940.160  0.360
``scan_in[5]``        input      south  Metal2  1941.120  0.360
``scan_in[6]``        input      south  Metal2  1942.080  0.360
``scan_in[7]``        input      south  Metal2  1943.040  0.360
``scan_mode``         input      south  Metal2  1870.080  0.360
``scan_out[0]``       output     south  Metal2  1848.960  0.360
``scan_out[1]``       output     south  Metal2  1849.920  0.360
``scan_out[2]``       output     south  Metal2  1850.880  0.360
``scan_out[3]``       output     south  Metal2  1851.840  0.360
``scan_out[4]``       output     south  Metal2  1852.800  0.360
``scan_out[5]``       output     south  Metal2  1853.760  0.360
``scan_out[6]``       output     south  Metal2  1855.680  0.360
``scan_out[7]``       output     south  Metal2  1856.640  0.360
``m_axis_tdata[0]``   output     east   Metal3  2747.640  900.480
``m_axis_tdata[1]``   output     east   Metal3  2747.640  897.960
``m_axis_tdata[2]``   output     east   Metal3  2747.640  901.320
``m_axis_tdata[3]``   output     east   Metal3  2747.640  894.600
``m_axis_tdata[4]``   output     east   Metal3  2747.640  893.760
``m_axis_tdata[5]``   output     east   Metal3  2747.640  888.720
``m_axis_tdata[6]``   output     east   Metal3  2747.640  890.400
``m_axis_tdata[7]``   output     east   Metal3  2747.640  889.560
``m_axis_tdata[8]``   output     east   Metal3  2747.640  896.280
``m_axis_tdata[9]``   output     east   Metal3  2747.640  891.240
``m_axis_tdata[10]``  output     east   Metal3  2747.640  899.640
``m_axis_tdata[11]``  output     east   Metal3  2747.640  892.080
``m_axis_tdata[12]``  output     east   Metal3  2747.640  1184.400
``m_axis_tdata[13]``  output     east   Metal3  2747.640  1183.560
``m_axis_tdata[14]``  output     east   Metal3  2747.640  1186.920
``m_axis_tdata[15]``  output     east   Metal3  2747.640  1189.440
``m_axis_tdata[16]``  output     east   Metal3  2747.640  1187.760
``m_axis_tdata[17]``  output     east   Metal3  2747.640  1180.200
``m_axis_tdata[18]``  output     east   Metal3  2747.640  1186.080
``m_axis_tdata[19]``  output     east   Metal3  2747.640  1192.800
``m_axis_tdata[20]``  output     east   Metal3  2747.640  1188.600
``m_axis_tdata[21]``  output     east   Metal3  2747.640  1191.960
``m_axis_tdata[22]``  output     east   Metal3  2747.640  1185.240
``m_axis_tdata[23]``  output     east   Metal3  2747.640  1190.280
``m_axis_tdata[24]``  output     east   Metal3  2747.640  1107.120
``m_axis_tdata[25]``  output     east   Metal3  2747.640  1106.280
``m_axis_tdata[26]``  output     east   Metal3  2747.640  1113.000
``m_axis_tdata[27]``  output     east   Metal3  2747.640  1109.640
``m_axis_tdata[28]``  output     east   Metal3  2747.640  1104.600
``m_axis_tdata[29]``  output     east   Metal3  2747.640  1112.160
``m_axis_tdata[30]``  output     east   Metal3  2747.640  1110.480
``m_axis_tdata[31]``  output     east   Metal3  2747.640  1111.320
``m_axis_tdata[32]``  output     east   Metal3  2747.640  1122.240
``m_axis_tdata[33]``  output     east   Metal3  2747.640  1119.720
``m_axis_tdata[34]``  output     east   Metal3  2747.640  1120.560
``m_axis_tdata[35]``  output     east   Metal3  2747.640  1151.640
``m_axis_tdata[36]``  output     east   Metal3  2747.640  1159.200
``m_axis_tdata[37]``  output     east   Metal3  2747.640  1165.920
``m_axis_tdata[38]``  output     east   Metal3  2747.640  1170.120
``m_axis_tdata[39]``  output     east   Metal3  2747.640  1162.560
``m_axis_tdata[40]``  output     east   Metal3  2747.640  1161.720
``m_axis_tdata[41]``  output     east   Metal3  2747.640  1160.880
``m_axis_tdata[42]``  output     east   Metal3  2747.640  1163.400
``m_axis_tdata[43]``  output     east   Metal3  2747.640  1164.240
``m_axis_tdata[44]``  output     east   Metal3  2747.640  1165.080
``m_axis_tdata[45]``  output     east   Metal3  2747.640  1174.320
``m_axis_tdata[46]``  output     east   Metal3  2747.640  1170.960
``m_axis_tdata[47]``  output     east   Metal3  2747.640  1121.400
``m_axis_tdata[48]``  output     east   Metal3  2747.640  925.680
``m_axis_tdata[49]``  output     east   Metal3  2747.640  938.280
``m_axis_tdata[50]``  output     east   Metal3  2747.640  941.640
``m_axis_tdata[51]``  output     east   Metal3  2747.640  907.200
``m_axis_tdata[52]``  output     east   Metal3  2747.640  910.560
``m_axis_tdata[53]``  output     east   Metal3  2747.640  921.480
``m_axis_tdata[54]``  output     east   Metal3  2747.640  892.920
``m_axis_tdata[55]``  output     east   Metal3  2747.640  922.320
``m_axis_tdata[56]``  output     east   Metal3  2747.640  931.560
``m_axis_tdata[57]``  output     east   Metal3  2747.640  908.880
``m_axis_tdata[58]``  output     east   Metal3  2747.640  913.920
``m_axis_tdata[59]``  output     east   Metal3  2747.640  927.360
``m_axis_tdata[60]``  output     east   Metal3  2747.640  1194.480
``m_axis_tdata[61]``  output     east   Metal3  2747.640  1179.360
``m_axis_tdata[62]``  output     east   Metal3  2747.640  1191.120
``m_axis_tdata[63]``  output     east   Metal3  2747.640  1197.000
``m_axis_tdata[64]``  output     east   Metal3  2747.640  1181.040
``m_axis_tdata[65]``  output     east   Metal3  2747.640  1196.160
``m_axis_tdata[66]``  output     east   Metal3  2747.640  1141.560
``m_axis_tdata[67]``  output     east   Metal3  2747.640  1178.520
``m_axis_tdata[68]``  output     east   Metal3  2747.640  1193.640
``m_axis_tdata[69]``  output     east   Metal3  2747.640  1195.320
``m_axis_tdata[70]``  output     east   Metal3  2747.640  1198.680
``m_axis_tdata[71]``  output     east   Metal3  2747.640  1167.600
``m_axis_tdata[72]``  output     east   Metal3  2747.640  1107.960
``m_axis_tdata[73]``  output     east   Metal3  2747.640  1093.680
``m_axis_tdata[74]``  output     east   Metal3  2747.640  1094.520
``m_axis_tdata[75]``  output     east   Metal3  2747.640  1130.640
``m_axis_tdata[76]``  output     east   Metal3  2747.640  1108.800
``m_axis_tdata[77]``  output     east   Metal3  2747.640  1087.800
``m_axis_tdata[78]``  output     east   Metal3  2747.640  1086.960
``m_axis_tdata[79]``  output     east   Metal3  2747.640  1097.040
``m_axis_tdata[80]``  output     east   Metal3  2747.640  1098.720
``m_axis_tdata[81]``  output     east   Metal3  2747.640  1097.880
``m_axis_tdata[82]``  output     east   Metal3  2747.640  1113.840
``m_axis_tdata[83]``  output     east   Metal3  2747.640  1116.360
``m_axis_tdata[84]``  output     east   Metal3  2747.640  1168.440
``m_axis_tdata[85]``  output     east   Metal3  2747.640  1147.440
``m_axis_tdata[86]``  output     east   Metal3  2747.640  1144.920
``m_axis_tdata[87]``  output     east   Metal3  2747.640  1146.600
``m_axis_tdata[88]``  output     east   Metal3  2747.640  1149.960
``m_axis_tdata[89]``  output     east   Metal3  2747.640  1148.280
``m_axis_tdata[90]``  output     east   Metal3  2747.640  1169.280
``m_axis_tdata[91]``  output     east   Metal3  2747.640  1150.800
``m_axis_tdata[92]``  output     east   Metal3  2747.640  1152.480
``m_axis_tdata[93]``  output     east   Metal3  2747.640  1137.360
``m_axis_tdata[94]``  output     east   Metal3  2747.640  1155.840
``m_axis_tdata[95]``  output     east   Metal3  2747.640  1157.520
``m_axis_tlast``      output     east   Metal3  2747.640  908.040
``m_axis_tuser``      output     east   Metal3  2747.640  912.240
``m_axis_tvalid``     output     east   Metal3  2747.640  923.160
``stat_err[0]``       output     east   Metal3  2747.640  823.200
``stat_err[1]``       output     east   Metal3  2747.640  824.040
``stat_err[2]``       output     east   Metal3  2747.640  824.880
====================  =========  =====  ======  ========  ========
