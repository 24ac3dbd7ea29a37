PRATTLE-SIC spare cells
=======================

Release 1.1 places 20 groups of spare cells for later metal-only changes,
260 cells in all. They stand in free sites near the logic, more of them where
the logic is denser, and none inside a macro or a placement blockage.

Each group has its own tie cell ``spare_<group>_tie``. Its ``spare_<group>_low`` net
holds every input of the group low, the flops' clock pins included, and its
``spare_<group>_high`` net holds the reset of the reset flop inactive. The outputs
are open.

==========  =============================  =========  =====
kind        master                         per group  total
==========  =============================  =========  =====
a21oi       ``sky130_fd_sc_hd__a21oi_2``   1          20
flop        ``sky130_fd_sc_hd__sdfxtp_1``  1          20
inverter    ``sky130_fd_sc_hd__inv_2``     2          40
mux2        ``sky130_fd_sc_hd__mux2_2``    1          20
nand2       ``sky130_fd_sc_hd__nand2_2``   2          40
nor2        ``sky130_fd_sc_hd__nor2_2``    2          40
o21ai       ``sky130_fd_sc_hd__o21ai_2``   1          20
reset_flop  ``sky130_fd_sc_hd__sdfrtp_1``  1          20
xnor2       ``sky130_fd_sc_hd__xnor2_2``   1          20
tie         ``sky130_fd_sc_hd__conb_1``    1          20
==========  =============================  =========  =====

Every spare cell and tie net is marked dont_touch in the database, so that
repair leaves them alone. A metal-only change must lift the mark
(``unset_dont_touch``) on the cells and nets that it rewires.

Places are the lower-left corners of the cells in um, as in the DEF.

Groups
------

=====  =====  ================  ================  ===================================
group  cells  x (um)            y (um)            tie nets
=====  =====  ================  ================  ===================================
00     13     1404.4 to 1420.0  130.6 to 171.4    ``spare_00_high``, ``spare_00_low``
01     13     464.1 to 501.9    146.9 to 163.2    ``spare_01_high``, ``spare_01_low``
02     13     47.8 to 121.0     492.3 to 549.4    ``spare_02_high``, ``spare_02_low``
03     13     834.0 to 874.5    525.0 to 584.8    ``spare_03_high``, ``spare_03_low``
04     13     1059.8 to 1116.9  576.6 to 601.1    ``spare_04_high``, ``spare_04_low``
05     13     1407.6 to 1443.9  587.5 to 622.9    ``spare_05_high``, ``spare_05_low``
06     13     563.5 to 598.5    614.7 to 677.3    ``spare_06_high``, ``spare_06_low``
07     13     1219.9 to 1312.4  693.6 to 723.5    ``spare_07_high``, ``spare_07_low``
08     13     975.2 to 1024.9   682.7 to 726.2    ``spare_08_high``, ``spare_08_low``
09     13     726.8 to 878.1    693.6 to 756.2    ``spare_09_high``, ``spare_09_low``
10     13     1083.3 to 1192.3  824.2 to 856.8    ``spare_10_high``, ``spare_10_low``
11     13     834.9 to 922.8    848.6 to 922.1    ``spare_11_high``, ``spare_11_low``
12     13     563.0 to 615.9    870.4 to 913.9    ``spare_12_high``, ``spare_12_low``
13     13     1320.7 to 1360.7  875.8 to 1020.0   ``spare_13_high``, ``spare_13_low``
14     13     758.5 to 812.8    916.6 to 1025.4   ``spare_14_high``, ``spare_14_low``
15     13     1064.9 to 1100.8  1017.3 to 1071.7  ``spare_15_high``, ``spare_15_low``
16     13     38.6 to 69.5      1033.6 to 1055.4  ``spare_16_high``, ``spare_16_low``
17     13     1675.8 to 1699.2  1058.1 to 1096.2  ``spare_17_high``, ``spare_17_low``
18     13     1391.0 to 1433.4  1330.1 to 1406.2  ``spare_18_high``, ``spare_18_low``
19     13     481.6 to 504.6    1419.8 to 1447.0  ``spare_19_high``, ``spare_19_low``
=====  =====  ================  ================  ===================================

Cells
-----

=====  =========================  ========  ========  ========  ===========  ==================================
group  cell                       master    x (um)    y (um)    orientation  tied to
=====  =========================  ========  ========  ========  ===========  ==================================
00     ``spare_00_a21oi_0``       a21oi_2   1413.120  136.000   R0           ``spare_00_low``
       ``spare_00_flop_0``        sdfxtp_1  1420.020  171.360   MX           ``spare_00_low``
       ``spare_00_inverter_0``    inv_2     1418.180  144.160   MX           ``spare_00_low``
       ``spare_00_inverter_1``    inv_2     1416.800  146.880   R0           ``spare_00_low``
       ``spare_00_mux2_0``        mux2_2    1412.200  146.880   R0           ``spare_00_low``
       ``spare_00_nand2_0``       nand2_2   1414.040  152.320   R0           ``spare_00_low``
       ``spare_00_nand2_1``       nand2_2   1404.380  144.160   MX           ``spare_00_low``
       ``spare_00_nor2_0``        nor2_2    1416.800  130.560   R0           ``spare_00_low``
       ``spare_00_nor2_1``        nor2_2    1406.680  149.600   MX           ``spare_00_low``
       ``spare_00_o21ai_0``       o21ai_2   1409.900  136.000   R0           ``spare_00_low``
       ``spare_00_reset_flop_0``  sdfrtp_1  1416.800  152.320   R0           ``spare_00_low`` ``spare_00_high``
       ``spare_00_tie``           conb_1    1404.840  149.600   MX           ``spare_00_low`` ``spare_00_high``
       ``spare_00_xnor2_0``       xnor2_2   1410.360  141.440   R0           ``spare_00_low``
01     ``spare_01_a21oi_0``       a21oi_2   498.180   152.320   R0           ``spare_01_low``
       ``spare_01_flop_0``        sdfxtp_1  464.140   152.320   R0           ``spare_01_low``
       ``spare_01_inverter_0``    inv_2     491.740   149.600   MX           ``spare_01_low``
       ``spare_01_inverter_1``    inv_2     486.220   155.040   MX           ``spare_01_low``
       ``spare_01_mux2_0``        mux2_2    486.220   152.320   R0           ``spare_01_low``
       ``spare_01_nand2_0``       nand2_2   497.720   157.760   R0           ``spare_01_low``
       ``spare_01_nand2_1``       nand2_2   501.860   152.320   R0           ``spare_01_low``
       ``spare_01_nor2_0``        nor2_2    493.120   163.200   R0           ``spare_01_low``
       ``spare_01_nor2_1``        nor2_2    497.720   146.880   R0           ``spare_01_low``
       ``spare_01_o21ai_0``       o21ai_2   497.720   155.040   MX           ``spare_01_low``
       ``spare_01_reset_flop_0``  sdfrtp_1  479.780   157.760   R0           ``spare_01_low`` ``spare_01_high``
       ``spare_01_tie``           conb_1    485.760   149.600   MX           ``spare_01_low`` ``spare_01_high``
       ``spare_01_xnor2_0``       xnor2_2   488.520   160.480   MX           ``spare_01_low``
02     ``spare_02_a21oi_0``       a21oi_2   79.580    538.560   R0           ``spare_02_low``
       ``spare_02_flop_0``        sdfxtp_1  120.980   541.280   MX           ``spare_02_low``
       ``spare_02_inverter_0``    inv_2     65.780    541.280   MX           ``spare_02_low``
       ``spare_02_inverter_1``    inv_2     63.940    535.840   MX           ``spare_02_low``
       ``spare_02_mux2_0``        mux2_2    54.740    519.520   MX           ``spare_02_low``
       ``spare_02_nand2_0``       nand2_2   55.200    522.240   R0           ``spare_02_low``
       ``spare_02_nand2_1``       nand2_2   65.780    519.520   MX           ``spare_02_low``
       ``spare_02_nor2_0``        nor2_2    76.820    530.400   MX           ``spare_02_low``
       ``spare_02_nor2_1``        nor2_2    63.940    516.800   R0           ``spare_02_low``
       ``spare_02_o21ai_0``       o21ai_2   103.500   549.440   R0           ``spare_02_low``
       ``spare_02_reset_flop_0``  sdfrtp_1  118.680   527.680   R0           ``spare_02_low`` ``spare_02_high``
       ``spare_02_tie``           conb_1    49.680    511.360   R0           ``spare_02_low`` ``spare_02_high``
       ``spare_02_xnor2_0``       xnor2_2   47.840    492.320   MX           ``spare_02_low``
03     ``spare_03_a21oi_0``       a21oi_2   841.340   571.200   R0           ``spare_03_low``
       ``spare_03_flop_0``        sdfxtp_1  849.160   560.320   R0           ``spare_03_low``
       ``spare_03_inverter_0``    inv_2     846.860   573.920   MX           ``spare_03_low``
       ``spare_03_inverter_1``    inv_2     846.860   568.480   MX           ``spare_03_low``
       ``spare_03_mux2_0``        mux2_2    842.260   573.920   MX           ``spare_03_low``
       ``spare_03_nand2_0``       nand2_2   838.580   579.360   MX           ``spare_03_low``
       ``spare_03_nand2_1``       nand2_2   839.960   582.080   R0           ``spare_03_low``
       ``spare_03_nor2_0``        nor2_2    846.860   584.800   MX           ``spare_03_low``
       ``spare_03_nor2_1``        nor2_2    833.980   582.080   R0           ``spare_03_low``
       ``spare_03_o21ai_0``       o21ai_2   836.740   571.200   R0           ``spare_03_low``
       ``spare_03_reset_flop_0``  sdfrtp_1  874.460   524.960   MX           ``spare_03_low`` ``spare_03_high``
       ``spare_03_tie``           conb_1    856.520   576.640   R0           ``spare_03_low`` ``spare_03_high``
       ``spare_03_xnor2_0``       xnor2_2   841.340   554.880   R0           ``spare_03_low``
04     ``spare_04_a21oi_0``       a21oi_2   1109.060  576.640   R0           ``spare_04_low``
       ``spare_04_flop_0``        sdfxtp_1  1059.840  582.080   R0           ``spare_04_low``
       ``spare_04_inverter_0``    inv_2     1104.460  582.080   R0           ``spare_04_low``
       ``spare_04_inverter_1``    inv_2     1100.320  584.800   MX           ``spare_04_low``
       ``spare_04_mux2_0``        mux2_2    1103.540  584.800   MX           ``spare_04_low``
       ``spare_04_nand2_0``       nand2_2   1103.080  587.520   R0           ``spare_04_low``
       ``spare_04_nand2_1``       nand2_2   1109.980  584.800   MX           ``spare_04_low``
       ``spare_04_nor2_0``        nor2_2    1103.080  592.960   R0           ``spare_04_low``
       ``spare_04_nor2_1``        nor2_2    1116.880  579.360   MX           ``spare_04_low``
       ``spare_04_o21ai_0``       o21ai_2   1112.280  576.640   R0           ``spare_04_low``
       ``spare_04_reset_flop_0``  sdfrtp_1  1070.420  579.360   MX           ``spare_04_low`` ``spare_04_high``
       ``spare_04_tie``           conb_1    1105.380  601.120   MX           ``spare_04_low`` ``spare_04_high``
       ``spare_04_xnor2_0``       xnor2_2   1094.800  587.520   R0           ``spare_04_low``
05     ``spare_05_a21oi_0``       a21oi_2   1407.600  614.720   R0           ``spare_05_low``
       ``spare_05_flop_0``        sdfxtp_1  1415.420  587.520   R0           ``spare_05_low``
       ``spare_05_inverter_0``    inv_2     1426.460  612.000   MX           ``spare_05_low``
       ``spare_05_inverter_1``    inv_2     1433.360  612.000   MX           ``spare_05_low``
       ``spare_05_mux2_0``        mux2_2    1415.420  601.120   MX           ``spare_05_low``
       ``spare_05_nand2_0``       nand2_2   1429.680  612.000   MX           ``spare_05_low``
       ``spare_05_nand2_1``       nand2_2   1426.460  622.880   MX           ``spare_05_low``
       ``spare_05_nor2_0``        nor2_2    1430.140  601.120   MX           ``spare_05_low``
       ``spare_05_nor2_1``        nor2_2    1409.900  620.160   R0           ``spare_05_low``
       ``spare_05_o21ai_0``       o21ai_2   1421.400  598.400   R0           ``spare_05_low``
       ``spare_05_reset_flop_0``  sdfrtp_1  1426.000  587.520   R0           ``spare_05_low`` ``spare_05_high``
       ``spare_05_tie``           conb_1    1443.940  617.440   MX           ``spare_05_low`` ``spare_05_high``
       ``spare_05_xnor2_0``       xnor2_2   1434.740  606.560   MX           ``spare_05_low``
06     ``spare_06_a21oi_0``       a21oi_2   580.980   652.800   R0           ``spare_06_low``
       ``spare_06_flop_0``        sdfxtp_1  592.020   669.120   R0           ``spare_06_low``
       ``spare_06_inverter_0``    inv_2     582.820   669.120   R0           ``spare_06_low``
       ``spare_06_inverter_1``    inv_2     580.520   677.280   MX           ``spare_06_low``
       ``spare_06_mux2_0``        mux2_2    578.680   658.240   R0           ``spare_06_low``
       ``spare_06_nand2_0``       nand2_2   580.980   671.840   MX           ``spare_06_low``
       ``spare_06_nand2_1``       nand2_2   589.720   658.240   R0           ``spare_06_low``
       ``spare_06_nor2_0``        nor2_2    592.020   671.840   MX           ``spare_06_low``
       ``spare_06_nor2_1``        nor2_2    575.000   652.800   R0           ``spare_06_low``
       ``spare_06_o21ai_0``       o21ai_2   598.460   660.960   MX           ``spare_06_low``
       ``spare_06_reset_flop_0``  sdfrtp_1  563.500   614.720   R0           ``spare_06_low`` ``spare_06_high``
       ``spare_06_tie``           conb_1    587.420   647.360   R0           ``spare_06_low`` ``spare_06_high``
       ``spare_06_xnor2_0``       xnor2_2   586.500   660.960   MX           ``spare_06_low``
07     ``spare_07_a21oi_0``       a21oi_2   1278.340  707.200   R0           ``spare_07_low``
       ``spare_07_flop_0``        sdfxtp_1  1219.920  712.640   R0           ``spare_07_low``
       ``spare_07_inverter_0``    inv_2     1270.060  701.760   R0           ``spare_07_low``
       ``spare_07_inverter_1``    inv_2     1273.740  709.920   MX           ``spare_07_low``
       ``spare_07_mux2_0``        mux2_2    1262.700  693.600   MX           ``spare_07_low``
       ``spare_07_nand2_0``       nand2_2   1271.900  707.200   R0           ``spare_07_low``
       ``spare_07_nand2_1``       nand2_2   1282.020  699.040   MX           ``spare_07_low``
       ``spare_07_nor2_0``        nor2_2    1281.560  712.640   R0           ``spare_07_low``
       ``spare_07_nor2_1``        nor2_2    1254.880  701.760   R0           ``spare_07_low``
       ``spare_07_o21ai_0``       o21ai_2   1265.920  715.360   MX           ``spare_07_low``
       ``spare_07_reset_flop_0``  sdfrtp_1  1312.380  723.520   R0           ``spare_07_low`` ``spare_07_high``
       ``spare_07_tie``           conb_1    1272.360  723.520   R0           ``spare_07_low`` ``spare_07_high``
       ``spare_07_xnor2_0``       xnor2_2   1265.920  709.920   MX           ``spare_07_low``
08     ``spare_08_a21oi_0``       a21oi_2   984.860   704.480   MX           ``spare_08_low``
       ``spare_08_flop_0``        sdfxtp_1  1024.880  688.160   MX           ``spare_08_low``
       ``spare_08_inverter_0``    inv_2     998.660   707.200   R0           ``spare_08_low``
       ``spare_08_inverter_1``    inv_2     995.440   726.240   MX           ``spare_08_low``
       ``spare_08_mux2_0``        mux2_2    994.060   685.440   R0           ``spare_08_low``
       ``spare_08_nand2_0``       nand2_2   992.220   712.640   R0           ``spare_08_low``
       ``spare_08_nand2_1``       nand2_2   996.360   715.360   MX           ``spare_08_low``
       ``spare_08_nor2_0``        nor2_2    992.680   707.200   R0           ``spare_08_low``
       ``spare_08_nor2_1``        nor2_2    975.200   715.360   MX           ``spare_08_low``
       ``spare_08_o21ai_0``       o21ai_2   984.860   726.240   MX           ``spare_08_low``
       ``spare_08_reset_flop_0``  sdfrtp_1  1006.020  690.880   R0           ``spare_08_low`` ``spare_08_high``
       ``spare_08_tie``           conb_1    977.040   718.080   R0           ``spare_08_low`` ``spare_08_high``
       ``spare_08_xnor2_0``       xnor2_2   1005.560  682.720   MX           ``spare_08_low``
09     ``spare_09_a21oi_0``       a21oi_2   732.780   709.920   MX           ``spare_09_low``
       ``spare_09_flop_0``        sdfxtp_1  836.740   718.080   R0           ``spare_09_low``
       ``spare_09_inverter_0``    inv_2     750.720   734.400   R0           ``spare_09_low``
       ``spare_09_inverter_1``    inv_2     748.420   734.400   R0           ``spare_09_low``
       ``spare_09_mux2_0``        mux2_2    745.660   707.200   R0           ``spare_09_low``
       ``spare_09_nand2_0``       nand2_2   766.360   731.680   MX           ``spare_09_low``
       ``spare_09_nand2_1``       nand2_2   761.300   720.800   MX           ``spare_09_low``
       ``spare_09_nor2_0``        nor2_2    736.920   742.560   MX           ``spare_09_low``
       ``spare_09_nor2_1``        nor2_2    726.800   734.400   R0           ``spare_09_low``
       ``spare_09_o21ai_0``       o21ai_2   732.780   704.480   MX           ``spare_09_low``
       ``spare_09_reset_flop_0``  sdfrtp_1  878.140   699.040   MX           ``spare_09_low`` ``spare_09_high``
       ``spare_09_tie``           conb_1    747.960   756.160   R0           ``spare_09_low`` ``spare_09_high``
       ``spare_09_xnor2_0``       xnor2_2   755.320   693.600   MX           ``spare_09_low``
10     ``spare_10_a21oi_0``       a21oi_2   1171.620  856.800   MX           ``spare_10_low``
       ``spare_10_flop_0``        sdfxtp_1  1085.140  824.160   MX           ``spare_10_low``
       ``spare_10_inverter_0``    inv_2     1183.120  848.640   R0           ``spare_10_low``
       ``spare_10_inverter_1``    inv_2     1181.280  856.800   MX           ``spare_10_low``
       ``spare_10_mux2_0``        mux2_2    1158.740  856.800   MX           ``spare_10_low``
       ``spare_10_nand2_0``       nand2_2   1178.060  845.920   MX           ``spare_10_low``
       ``spare_10_nand2_1``       nand2_2   1172.540  840.480   MX           ``spare_10_low``
       ``spare_10_nor2_0``        nor2_2    1179.440  840.480   MX           ``spare_10_low``
       ``spare_10_nor2_1``        nor2_2    1186.800  856.800   MX           ``spare_10_low``
       ``spare_10_o21ai_0``       o21ai_2   1183.580  840.480   MX           ``spare_10_low``
       ``spare_10_reset_flop_0``  sdfrtp_1  1083.300  848.640   R0           ``spare_10_low`` ``spare_10_high``
       ``spare_10_tie``           conb_1    1192.320  848.640   R0           ``spare_10_low`` ``spare_10_high``
       ``spare_10_xnor2_0``       xnor2_2   1161.500  835.040   MX           ``spare_10_low``
11     ``spare_11_a21oi_0``       a21oi_2   877.220   875.840   R0           ``spare_11_low``
       ``spare_11_flop_0``        sdfxtp_1  850.540   870.400   R0           ``spare_11_low``
       ``spare_11_inverter_0``    inv_2     899.760   873.120   MX           ``spare_11_low``
       ``spare_11_inverter_1``    inv_2     900.220   867.680   MX           ``spare_11_low``
       ``spare_11_mux2_0``        mux2_2    922.760   892.160   R0           ``spare_11_low``
       ``spare_11_nand2_0``       nand2_2   872.160   875.840   R0           ``spare_11_low``
       ``spare_11_nand2_1``       nand2_2   873.540   870.400   R0           ``spare_11_low``
       ``spare_11_nor2_0``        nor2_2    885.500   854.080   R0           ``spare_11_low``
       ``spare_11_nor2_1``        nor2_2    909.420   859.520   R0           ``spare_11_low``
       ``spare_11_o21ai_0``       o21ai_2   862.040   873.120   MX           ``spare_11_low``
       ``spare_11_reset_flop_0``  sdfrtp_1  834.900   922.080   MX           ``spare_11_low`` ``spare_11_high``
       ``spare_11_tie``           conb_1    888.720   848.640   R0           ``spare_11_low`` ``spare_11_high``
       ``spare_11_xnor2_0``       xnor2_2   847.320   878.560   MX           ``spare_11_low``
12     ``spare_12_a21oi_0``       a21oi_2   581.440   900.320   MX           ``spare_12_low``
       ``spare_12_flop_0``        sdfxtp_1  615.940   894.880   MX           ``spare_12_low``
       ``spare_12_inverter_0``    inv_2     585.120   886.720   R0           ``spare_12_low``
       ``spare_12_inverter_1``    inv_2     595.700   892.160   R0           ``spare_12_low``
       ``spare_12_mux2_0``        mux2_2    598.460   900.320   MX           ``spare_12_low``
       ``spare_12_nand2_0``       nand2_2   592.480   886.720   R0           ``spare_12_low``
       ``spare_12_nand2_1``       nand2_2   586.040   908.480   R0           ``spare_12_low``
       ``spare_12_nor2_0``        nor2_2    595.240   884.000   MX           ``spare_12_low``
       ``spare_12_nor2_1``        nor2_2    592.480   908.480   R0           ``spare_12_low``
       ``spare_12_o21ai_0``       o21ai_2   577.760   908.480   R0           ``spare_12_low``
       ``spare_12_reset_flop_0``  sdfrtp_1  587.880   870.400   R0           ``spare_12_low`` ``spare_12_high``
       ``spare_12_tie``           conb_1    563.040   894.880   MX           ``spare_12_low`` ``spare_12_high``
       ``spare_12_xnor2_0``       xnor2_2   601.220   913.920   R0           ``spare_12_low``
13     ``spare_13_a21oi_0``       a21oi_2   1333.080  952.000   R0           ``spare_13_low``
       ``spare_13_flop_0``        sdfxtp_1  1333.540  1020.000  MX           ``spare_13_low``
       ``spare_13_inverter_0``    inv_2     1359.760  932.960   MX           ``spare_13_low``
       ``spare_13_inverter_1``    inv_2     1320.660  932.960   MX           ``spare_13_low``
       ``spare_13_mux2_0``        mux2_2    1351.020  979.200   R0           ``spare_13_low``
       ``spare_13_nand2_0``       nand2_2   1360.680  927.520   MX           ``spare_13_low``
       ``spare_13_nand2_1``       nand2_2   1322.500  957.440   R0           ``spare_13_low``
       ``spare_13_nor2_0``        nor2_2    1340.900  976.480   MX           ``spare_13_low``
       ``spare_13_nor2_1``        nor2_2    1348.260  976.480   MX           ``spare_13_low``
       ``spare_13_o21ai_0``       o21ai_2   1339.060  903.040   R0           ``spare_13_low``
       ``spare_13_reset_flop_0``  sdfrtp_1  1339.060  1017.280  R0           ``spare_13_low`` ``spare_13_high``
       ``spare_13_tie``           conb_1    1344.120  889.440   MX           ``spare_13_low`` ``spare_13_high``
       ``spare_13_xnor2_0``       xnor2_2   1345.040  875.840   R0           ``spare_13_low``
14     ``spare_14_a21oi_0``       a21oi_2   773.720   949.280   MX           ``spare_14_low``
       ``spare_14_flop_0``        sdfxtp_1  798.100   916.640   MX           ``spare_14_low``
       ``spare_14_inverter_0``    inv_2     776.020   1017.280  R0           ``spare_14_low``
       ``spare_14_inverter_1``    inv_2     770.960   1000.960  R0           ``spare_14_low``
       ``spare_14_mux2_0``        mux2_2    783.380   922.080   MX           ``spare_14_low``
       ``spare_14_nand2_0``       nand2_2   809.140   1011.840  R0           ``spare_14_low``
       ``spare_14_nand2_1``       nand2_2   812.820   1003.680  MX           ``spare_14_low``
       ``spare_14_nor2_0``        nor2_2    761.300   998.240   MX           ``spare_14_low``
       ``spare_14_nor2_1``        nor2_2    796.720   987.360   MX           ``spare_14_low``
       ``spare_14_o21ai_0``       o21ai_2   776.480   932.960   MX           ``spare_14_low``
       ``spare_14_reset_flop_0``  sdfrtp_1  791.660   922.080   MX           ``spare_14_low`` ``spare_14_high``
       ``spare_14_tie``           conb_1    758.540   1025.440  MX           ``spare_14_low`` ``spare_14_high``
       ``spare_14_xnor2_0``       xnor2_2   783.380   932.960   MX           ``spare_14_low``
15     ``spare_15_a21oi_0``       a21oi_2   1075.480  1028.160  R0           ``spare_15_low``
       ``spare_15_flop_0``        sdfxtp_1  1094.340  1017.280  R0           ``spare_15_low``
       ``spare_15_inverter_0``    inv_2     1077.320  1025.440  MX           ``spare_15_low``
       ``spare_15_inverter_1``    inv_2     1078.240  1017.280  R0           ``spare_15_low``
       ``spare_15_mux2_0``        mux2_2    1072.720  1020.000  MX           ``spare_15_low``
       ``spare_15_nand2_0``       nand2_2   1073.640  1022.720  R0           ``spare_15_low``
       ``spare_15_nand2_1``       nand2_2   1078.700  1028.160  R0           ``spare_15_low``
       ``spare_15_nor2_0``        nor2_2    1081.460  1022.720  R0           ``spare_15_low``
       ``spare_15_nor2_1``        nor2_2    1064.900  1025.440  MX           ``spare_15_low``
       ``spare_15_o21ai_0``       o21ai_2   1067.660  1028.160  R0           ``spare_15_low``
       ``spare_15_reset_flop_0``  sdfrtp_1  1100.780  1071.680  R0           ``spare_15_low`` ``spare_15_high``
       ``spare_15_tie``           conb_1    1075.480  1033.600  R0           ``spare_15_low`` ``spare_15_high``
       ``spare_15_xnor2_0``       xnor2_2   1074.560  1030.880  MX           ``spare_15_low``
16     ``spare_16_a21oi_0``       a21oi_2   61.180    1047.200  MX           ``spare_16_low``
       ``spare_16_flop_0``        sdfxtp_1  51.980    1049.920  R0           ``spare_16_low``
       ``spare_16_inverter_0``    inv_2     56.120    1047.200  MX           ``spare_16_low``
       ``spare_16_inverter_1``    inv_2     51.520    1047.200  MX           ``spare_16_low``
       ``spare_16_mux2_0``        mux2_2    53.820    1044.480  R0           ``spare_16_low``
       ``spare_16_nand2_0``       nand2_2   55.660    1033.600  R0           ``spare_16_low``
       ``spare_16_nand2_1``       nand2_2   38.640    1041.760  MX           ``spare_16_low``
       ``spare_16_nor2_0``        nor2_2    46.460    1052.640  MX           ``spare_16_low``
       ``spare_16_nor2_1``        nor2_2    46.000    1033.600  R0           ``spare_16_low``
       ``spare_16_o21ai_0``       o21ai_2   65.780    1047.200  MX           ``spare_16_low``
       ``spare_16_reset_flop_0``  sdfrtp_1  69.460    1052.640  MX           ``spare_16_low`` ``spare_16_high``
       ``spare_16_tie``           conb_1    44.620    1052.640  MX           ``spare_16_low`` ``spare_16_high``
       ``spare_16_xnor2_0``       xnor2_2   61.640    1055.360  R0           ``spare_16_low``
17     ``spare_17_a21oi_0``       a21oi_2   1690.040  1077.120  R0           ``spare_17_low``
       ``spare_17_flop_0``        sdfxtp_1  1694.180  1096.160  MX           ``spare_17_low``
       ``spare_17_inverter_0``    inv_2     1682.680  1068.960  MX           ``spare_17_low``
       ``spare_17_inverter_1``    inv_2     1685.900  1066.240  R0           ``spare_17_low``
       ``spare_17_mux2_0``        mux2_2    1675.780  1071.680  R0           ``spare_17_low``
       ``spare_17_nand2_0``       nand2_2   1684.520  1077.120  R0           ``spare_17_low``
       ``spare_17_nand2_1``       nand2_2   1680.380  1077.120  R0           ``spare_17_low``
       ``spare_17_nor2_0``        nor2_2    1677.620  1066.240  R0           ``spare_17_low``
       ``spare_17_nor2_1``        nor2_2    1688.660  1063.520  MX           ``spare_17_low``
       ``spare_17_o21ai_0``       o21ai_2   1690.500  1066.240  R0           ``spare_17_low``
       ``spare_17_reset_flop_0``  sdfrtp_1  1699.240  1058.080  MX           ``spare_17_low`` ``spare_17_high``
       ``spare_17_tie``           conb_1    1693.720  1077.120  R0           ``spare_17_low`` ``spare_17_high``
       ``spare_17_xnor2_0``       xnor2_2   1682.680  1071.680  R0           ``spare_17_low``
18     ``spare_18_a21oi_0``       a21oi_2   1432.440  1398.080  R0           ``spare_18_low``
       ``spare_18_flop_0``        sdfxtp_1  1391.040  1330.080  MX           ``spare_18_low``
       ``spare_18_inverter_0``    inv_2     1414.500  1403.520  R0           ``spare_18_low``
       ``spare_18_inverter_1``    inv_2     1422.780  1403.520  R0           ``spare_18_low``
       ``spare_18_mux2_0``        mux2_2    1415.880  1395.360  MX           ``spare_18_low``
       ``spare_18_nand2_0``       nand2_2   1410.820  1398.080  R0           ``spare_18_low``
       ``spare_18_nand2_1``       nand2_2   1426.000  1406.240  MX           ``spare_18_low``
       ``spare_18_nor2_0``        nor2_2    1395.640  1403.520  R0           ``spare_18_low``
       ``spare_18_nor2_1``        nor2_2    1405.760  1392.640  R0           ``spare_18_low``
       ``spare_18_o21ai_0``       o21ai_2   1426.000  1389.920  MX           ``spare_18_low``
       ``spare_18_reset_flop_0``  sdfrtp_1  1414.500  1406.240  MX           ``spare_18_low`` ``spare_18_high``
       ``spare_18_tie``           conb_1    1433.360  1403.520  R0           ``spare_18_low`` ``spare_18_high``
       ``spare_18_xnor2_0``       xnor2_2   1416.800  1403.520  R0           ``spare_18_low``
19     ``spare_19_a21oi_0``       a21oi_2   496.800   1433.440  MX           ``spare_19_low``
       ``spare_19_flop_0``        sdfxtp_1  490.820   1419.840  R0           ``spare_19_low``
       ``spare_19_inverter_0``    inv_2     500.020   1438.880  MX           ``spare_19_low``
       ``spare_19_inverter_1``    inv_2     488.060   1447.040  R0           ``spare_19_low``
       ``spare_19_mux2_0``        mux2_2    497.260   1430.720  R0           ``spare_19_low``
       ``spare_19_nand2_0``       nand2_2   495.880   1436.160  R0           ``spare_19_low``
       ``spare_19_nand2_1``       nand2_2   504.620   1438.880  MX           ``spare_19_low``
       ``spare_19_nor2_0``        nor2_2    490.360   1428.000  MX           ``spare_19_low``
       ``spare_19_nor2_1``        nor2_2    488.060   1428.000  MX           ``spare_19_low``
       ``spare_19_o21ai_0``       o21ai_2   481.620   1436.160  R0           ``spare_19_low``
       ``spare_19_reset_flop_0``  sdfrtp_1  488.980   1425.280  R0           ``spare_19_low`` ``spare_19_high``
       ``spare_19_tie``           conb_1    485.760   1430.720  R0           ``spare_19_low`` ``spare_19_high``
       ``spare_19_xnor2_0``       xnor2_2   481.620   1433.440  MX           ``spare_19_low``
=====  =========================  ========  ========  ========  ===========  ==================================

This page is generated from ``eco/spare_cells.csv`` by ``eco/spare_table.py``.
