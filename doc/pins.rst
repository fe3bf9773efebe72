DMSC pin positions
==================

This page is generated from the routed block's DEF by ``scripts/pin_table.py``
(``python3 scripts/pin_table.py --def build/pnr/final.def -o doc/pins.rst``)
and is not edited by hand. The die is 2,982.72 x 1,874.88 um, and every
position below is the centre of a pin shape in um from the lower left corner
of the die. The block has 150 signal pins, 27 on the west edge, 21 on the
south edge and 102 on the east edge. Each pin shape reaches the die edge.

======  ==================  ====
layer   shape, x by y (um)  pins
======  ==================  ====
Metal2  0.20 x 0.72         21
Metal3  0.72 x 0.20         129
======  ==================  ====

====================  =========  =====  ======  ========  ========
pin                   direction  edge   layer   x (um)    y (um)
====================  =========  =====  ======  ========  ========
``s_axis_tdata[0]``   input      west   Metal3  0.360     567.840
``s_axis_tdata[1]``   input      west   Metal3  0.360     560.280
``s_axis_tdata[2]``   input      west   Metal3  0.360     556.920
``s_axis_tdata[3]``   input      west   Metal3  0.360     556.080
``s_axis_tdata[4]``   input      west   Metal3  0.360     555.240
``s_axis_tdata[5]``   input      west   Metal3  0.360     554.400
``s_axis_tdata[6]``   input      west   Metal3  0.360     553.560
``s_axis_tdata[7]``   input      west   Metal3  0.360     552.720
``s_axis_tdata[8]``   input      west   Metal3  0.360     551.880
``s_axis_tdata[9]``   input      west   Metal3  0.360     551.040
``s_axis_tdata[10]``  input      west   Metal3  0.360     567.000
``s_axis_tdata[11]``  input      west   Metal3  0.360     566.160
``s_axis_tdata[12]``  input      west   Metal3  0.360     546.840
``s_axis_tdata[13]``  input      west   Metal3  0.360     565.320
``s_axis_tdata[14]``  input      west   Metal3  0.360     564.480
``s_axis_tdata[15]``  input      west   Metal3  0.360     563.640
``s_axis_tdata[16]``  input      west   Metal3  0.360     562.800
``s_axis_tdata[17]``  input      west   Metal3  0.360     561.960
``s_axis_tdata[18]``  input      west   Metal3  0.360     561.120
``s_axis_tdata[19]``  input      west   Metal3  0.360     550.200
``s_axis_tdata[20]``  input      west   Metal3  0.360     559.440
``s_axis_tdata[21]``  input      west   Metal3  0.360     558.600
``s_axis_tdata[22]``  input      west   Metal3  0.360     546.000
``s_axis_tdata[23]``  input      west   Metal3  0.360     557.760
``s_axis_tlast``      input      west   Metal3  0.360     549.360
``s_axis_tuser``      input      west   Metal3  0.360     548.520
``s_axis_tvalid``     input      west   Metal3  0.360     547.680
``clk_pix``           input      south  Metal2  2127.360  0.360
``clk_scan``          input      south  Metal2  2126.400  0.360
``rst_n``             input      south  Metal2  2122.560  0.360
``scan_en``           input      south  Metal2  1894.080  0.360
``scan_in[0]``        input      south  Metal2  1901.760  0.360
``scan_in[1]``        input      south  Metal2  1895.040  0.360
``scan_in[2]``        input      south  Metal2  1896.000  0.360
``scan_in[3]``        input      south  Metal2  1896.960  0.360
``scan_in[4]``        input      south  Metal2  1897.920  0.360
``scan_in[5]``        input      south  Metal2  1898.880  0.360
``scan_in[6]``        input      south  Metal2  1899.840  0.360
``scan_in[7]``        input      south  Metal2  1900.800  0.360
``scan_mode``         input      south  Metal2  2124.480  0.360
``scan_out[0]``       output     south  Metal2  1987.200  0.360
``scan_out[1]``       output     south  Metal2  1989.120  0.360
``scan_out[2]``       output     south  Metal2  1991.040  0.360
``scan_out[3]``       output     south  Metal2  1992.960  0.360
``scan_out[4]``       output     south  Metal2  1994.880  0.360
``scan_out[5]``       output     south  Metal2  1996.800  0.360
``scan_out[6]``       output     south  Metal2  1997.760  0.360
``scan_out[7]``       output     south  Metal2  1998.720  0.360
``m_axis_tdata[0]``   output     east   Metal3  2982.360  1349.880
``m_axis_tdata[1]``   output     east   Metal3  2982.360  1358.280
``m_axis_tdata[2]``   output     east   Metal3  2982.360  1352.400
``m_axis_tdata[3]``   output     east   Metal3  2982.360  1365.840
``m_axis_tdata[4]``   output     east   Metal3  2982.360  1359.960
``m_axis_tdata[5]``   output     east   Metal3  2982.360  1366.680
``m_axis_tdata[6]``   output     east   Metal3  2982.360  1361.640
``m_axis_tdata[7]``   output     east   Metal3  2982.360  1380.960
``m_axis_tdata[8]``   output     east   Metal3  2982.360  1390.200
``m_axis_tdata[9]``   output     east   Metal3  2982.360  1365.000
``m_axis_tdata[10]``  output     east   Metal3  2982.360  1391.040
``m_axis_tdata[11]``  output     east   Metal3  2982.360  1372.560
``m_axis_tdata[12]``  output     east   Metal3  2982.360  1302.840
``m_axis_tdata[13]``  output     east   Metal3  2982.360  1303.680
``m_axis_tdata[14]``  output     east   Metal3  2982.360  1304.520
``m_axis_tdata[15]``  output     east   Metal3  2982.360  1305.360
``m_axis_tdata[16]``  output     east   Metal3  2982.360  1306.200
``m_axis_tdata[17]``  output     east   Metal3  2982.360  1307.040
``m_axis_tdata[18]``  output     east   Metal3  2982.360  1307.880
``m_axis_tdata[19]``  output     east   Metal3  2982.360  1308.720
``m_axis_tdata[20]``  output     east   Metal3  2982.360  1309.560
``m_axis_tdata[21]``  output     east   Metal3  2982.360  1310.400
``m_axis_tdata[22]``  output     east   Metal3  2982.360  1311.240
``m_axis_tdata[23]``  output     east   Metal3  2982.360  1338.120
``m_axis_tdata[24]``  output     east   Metal3  2982.360  1339.800
``m_axis_tdata[25]``  output     east   Metal3  2982.360  1335.600
``m_axis_tdata[26]``  output     east   Metal3  2982.360  1351.560
``m_axis_tdata[27]``  output     east   Metal3  2982.360  1337.280
``m_axis_tdata[28]``  output     east   Metal3  2982.360  1328.880
``m_axis_tdata[29]``  output     east   Metal3  2982.360  1329.720
``m_axis_tdata[30]``  output     east   Metal3  2982.360  1331.400
``m_axis_tdata[31]``  output     east   Metal3  2982.360  1330.560
``m_axis_tdata[32]``  output     east   Metal3  2982.360  1332.240
``m_axis_tdata[33]``  output     east   Metal3  2982.360  1343.160
``m_axis_tdata[34]``  output     east   Metal3  2982.360  1340.640
``m_axis_tdata[35]``  output     east   Metal3  2982.360  1341.480
``m_axis_tdata[36]``  output     east   Metal3  2982.360  1312.080
``m_axis_tdata[37]``  output     east   Metal3  2982.360  1312.920
``m_axis_tdata[38]``  output     east   Metal3  2982.360  1313.760
``m_axis_tdata[39]``  output     east   Metal3  2982.360  1314.600
``m_axis_tdata[40]``  output     east   Metal3  2982.360  1315.440
``m_axis_tdata[41]``  output     east   Metal3  2982.360  1316.280
``m_axis_tdata[42]``  output     east   Metal3  2982.360  1317.120
``m_axis_tdata[43]``  output     east   Metal3  2982.360  1317.960
``m_axis_tdata[44]``  output     east   Metal3  2982.360  1318.800
``m_axis_tdata[45]``  output     east   Metal3  2982.360  1319.640
``m_axis_tdata[46]``  output     east   Metal3  2982.360  1320.480
``m_axis_tdata[47]``  output     east   Metal3  2982.360  1359.120
``m_axis_tdata[48]``  output     east   Metal3  2982.360  1391.880
``m_axis_tdata[49]``  output     east   Metal3  2982.360  1386.840
``m_axis_tdata[50]``  output     east   Metal3  2982.360  1360.800
``m_axis_tdata[51]``  output     east   Metal3  2982.360  1371.720
``m_axis_tdata[52]``  output     east   Metal3  2982.360  1384.320
``m_axis_tdata[53]``  output     east   Metal3  2982.360  1375.920
``m_axis_tdata[54]``  output     east   Metal3  2982.360  1385.160
``m_axis_tdata[55]``  output     east   Metal3  2982.360  1387.680
``m_axis_tdata[56]``  output     east   Metal3  2982.360  1383.480
``m_axis_tdata[57]``  output     east   Metal3  2982.360  1389.360
``m_axis_tdata[58]``  output     east   Metal3  2982.360  1386.000
``m_axis_tdata[59]``  output     east   Metal3  2982.360  1388.520
``m_axis_tdata[60]``  output     east   Metal3  2982.360  1321.320
``m_axis_tdata[61]``  output     east   Metal3  2982.360  1322.160
``m_axis_tdata[62]``  output     east   Metal3  2982.360  1323.000
``m_axis_tdata[63]``  output     east   Metal3  2982.360  1323.840
``m_axis_tdata[64]``  output     east   Metal3  2982.360  1324.680
``m_axis_tdata[65]``  output     east   Metal3  2982.360  1325.520
``m_axis_tdata[66]``  output     east   Metal3  2982.360  1326.360
``m_axis_tdata[67]``  output     east   Metal3  2982.360  1327.200
``m_axis_tdata[68]``  output     east   Metal3  2982.360  1328.040
``m_axis_tdata[69]``  output     east   Metal3  2982.360  1333.080
``m_axis_tdata[70]``  output     east   Metal3  2982.360  1333.920
``m_axis_tdata[71]``  output     east   Metal3  2982.360  1342.320
``m_axis_tdata[72]``  output     east   Metal3  2982.360  1376.760
``m_axis_tdata[73]``  output     east   Metal3  2982.360  1378.440
``m_axis_tdata[74]``  output     east   Metal3  2982.360  1375.080
``m_axis_tdata[75]``  output     east   Metal3  2982.360  1373.400
``m_axis_tdata[76]``  output     east   Metal3  2982.360  1374.240
``m_axis_tdata[77]``  output     east   Metal3  2982.360  1379.280
``m_axis_tdata[78]``  output     east   Metal3  2982.360  1382.640
``m_axis_tdata[79]``  output     east   Metal3  2982.360  1364.160
``m_axis_tdata[80]``  output     east   Metal3  2982.360  1368.360
``m_axis_tdata[81]``  output     east   Metal3  2982.360  1363.320
``m_axis_tdata[82]``  output     east   Metal3  2982.360  1370.040
``m_axis_tdata[83]``  output     east   Metal3  2982.360  1369.200
``m_axis_tdata[84]``  output     east   Metal3  2982.360  1354.080
``m_axis_tdata[85]``  output     east   Metal3  2982.360  1334.760
``m_axis_tdata[86]``  output     east   Metal3  2982.360  1336.440
``m_axis_tdata[87]``  output     east   Metal3  2982.360  1338.960
``m_axis_tdata[88]``  output     east   Metal3  2982.360  1344.000
``m_axis_tdata[89]``  output     east   Metal3  2982.360  1347.360
``m_axis_tdata[90]``  output     east   Metal3  2982.360  1350.720
``m_axis_tdata[91]``  output     east   Metal3  2982.360  1353.240
``m_axis_tdata[92]``  output     east   Metal3  2982.360  1344.840
``m_axis_tdata[93]``  output     east   Metal3  2982.360  1345.680
``m_axis_tdata[94]``  output     east   Metal3  2982.360  1346.520
``m_axis_tdata[95]``  output     east   Metal3  2982.360  1348.200
``m_axis_tlast``      output     east   Metal3  2982.360  1349.040
``m_axis_tuser``      output     east   Metal3  2982.360  1354.920
``m_axis_tvalid``     output     east   Metal3  2982.360  1362.480
``stat_err[0]``       output     east   Metal3  2982.360  1355.760
``stat_err[1]``       output     east   Metal3  2982.360  1356.600
``stat_err[2]``       output     east   Metal3  2982.360  1357.440
====================  =========  =====  ======  ========  ========
