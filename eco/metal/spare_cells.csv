name,master,group,x_um,y_um,state,pins
spare_00_a21oi_0,sky130_fd_sc_hd__a21oi_2,00,1413.120,136.000,free,A1=spare_00_low A2=spare_00_low B1=spare_00_low
spare_00_flop_0,sky130_fd_sc_hd__sdfxtp_1,00,1420.020,171.360,free,CLK=spare_00_low D=spare_00_low SCD=spare_00_low SCE=spare_00_low
spare_00_inverter_0,sky130_fd_sc_hd__inv_2,00,1418.180,144.160,used,A=_30108_ Y=patch_net_0
spare_00_inverter_1,sky130_fd_sc_hd__inv_2,00,1416.800,146.880,free,A=spare_00_low
spare_00_mux2_0,sky130_fd_sc_hd__mux2_2,00,1412.200,146.880,used,A0=patch_net_2 A1=spare_00_high S=net15107 X=patched_u_apb_prdata_1_
spare_00_nand2_0,sky130_fd_sc_hd__nand2_2,00,1414.040,152.320,free,A=spare_00_low B=spare_00_low
spare_00_nand2_1,sky130_fd_sc_hd__nand2_2,00,1404.380,144.160,used,A=_30127_ B=spare_00_high Y=patch_net_1
spare_00_nor2_0,sky130_fd_sc_hd__nor2_2,00,1416.800,130.560,used,A=_03574_ B=_03557_ Y=patch_net_2
spare_00_nor2_1,sky130_fd_sc_hd__nor2_2,00,1406.680,149.600,used,A=patch_net_2 B=patch_net_0 Y=patched_u_apb_prdata_0_
spare_00_o21ai_0,sky130_fd_sc_hd__o21ai_2,00,1409.900,136.000,used,A1=_03557_ A2=_03574_ B1=patch_net_1 Y=patched_u_apb_prdata_4_
spare_00_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,00,1416.800,152.320,free,CLK=spare_00_low D=spare_00_low RESET_B=spare_00_high SCD=spare_00_low SCE=spare_00_low
spare_00_tie,sky130_fd_sc_hd__conb_1,00,1404.840,149.600,tie,HI=spare_00_high LO=spare_00_low
spare_00_xnor2_0,sky130_fd_sc_hd__xnor2_2,00,1410.360,141.440,free,A=spare_00_low B=spare_00_low
spare_01_a21oi_0,sky130_fd_sc_hd__a21oi_2,01,498.180,152.320,free,A1=spare_01_low A2=spare_01_low B1=spare_01_low
spare_01_flop_0,sky130_fd_sc_hd__sdfxtp_1,01,464.140,152.320,free,CLK=spare_01_low D=spare_01_low SCD=spare_01_low SCE=spare_01_low
spare_01_inverter_0,sky130_fd_sc_hd__inv_2,01,491.740,149.600,free,A=spare_01_low
spare_01_inverter_1,sky130_fd_sc_hd__inv_2,01,486.220,155.040,free,A=spare_01_low
spare_01_mux2_0,sky130_fd_sc_hd__mux2_2,01,486.220,152.320,free,A0=spare_01_low A1=spare_01_low S=spare_01_low
spare_01_nand2_0,sky130_fd_sc_hd__nand2_2,01,497.720,157.760,free,A=spare_01_low B=spare_01_low
spare_01_nand2_1,sky130_fd_sc_hd__nand2_2,01,501.860,152.320,free,A=spare_01_low B=spare_01_low
spare_01_nor2_0,sky130_fd_sc_hd__nor2_2,01,493.120,163.200,free,A=spare_01_low B=spare_01_low
spare_01_nor2_1,sky130_fd_sc_hd__nor2_2,01,497.720,146.880,free,A=spare_01_low B=spare_01_low
spare_01_o21ai_0,sky130_fd_sc_hd__o21ai_2,01,497.720,155.040,free,A1=spare_01_low A2=spare_01_low B1=spare_01_low
spare_01_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,01,479.780,157.760,free,CLK=spare_01_low D=spare_01_low RESET_B=spare_01_high SCD=spare_01_low SCE=spare_01_low
spare_01_tie,sky130_fd_sc_hd__conb_1,01,485.760,149.600,tie,HI=spare_01_high LO=spare_01_low
spare_01_xnor2_0,sky130_fd_sc_hd__xnor2_2,01,488.520,160.480,free,A=spare_01_low B=spare_01_low
spare_02_a21oi_0,sky130_fd_sc_hd__a21oi_2,02,79.580,538.560,free,A1=spare_02_low A2=spare_02_low B1=spare_02_low
spare_02_flop_0,sky130_fd_sc_hd__sdfxtp_1,02,120.980,541.280,free,CLK=spare_02_low D=spare_02_low SCD=spare_02_low SCE=spare_02_low
spare_02_inverter_0,sky130_fd_sc_hd__inv_2,02,65.780,541.280,free,A=spare_02_low
spare_02_inverter_1,sky130_fd_sc_hd__inv_2,02,63.940,535.840,free,A=spare_02_low
spare_02_mux2_0,sky130_fd_sc_hd__mux2_2,02,54.740,519.520,free,A0=spare_02_low A1=spare_02_low S=spare_02_low
spare_02_nand2_0,sky130_fd_sc_hd__nand2_2,02,55.200,522.240,free,A=spare_02_low B=spare_02_low
spare_02_nand2_1,sky130_fd_sc_hd__nand2_2,02,65.780,519.520,free,A=spare_02_low B=spare_02_low
spare_02_nor2_0,sky130_fd_sc_hd__nor2_2,02,76.820,530.400,free,A=spare_02_low B=spare_02_low
spare_02_nor2_1,sky130_fd_sc_hd__nor2_2,02,63.940,516.800,free,A=spare_02_low B=spare_02_low
spare_02_o21ai_0,sky130_fd_sc_hd__o21ai_2,02,103.500,549.440,free,A1=spare_02_low A2=spare_02_low B1=spare_02_low
spare_02_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,02,118.680,527.680,free,CLK=spare_02_low D=spare_02_low RESET_B=spare_02_high SCD=spare_02_low SCE=spare_02_low
spare_02_tie,sky130_fd_sc_hd__conb_1,02,49.680,511.360,tie,HI=spare_02_high LO=spare_02_low
spare_02_xnor2_0,sky130_fd_sc_hd__xnor2_2,02,47.840,492.320,free,A=spare_02_low B=spare_02_low
spare_03_a21oi_0,sky130_fd_sc_hd__a21oi_2,03,841.340,571.200,free,A1=spare_03_low A2=spare_03_low B1=spare_03_low
spare_03_flop_0,sky130_fd_sc_hd__sdfxtp_1,03,849.160,560.320,free,CLK=spare_03_low D=spare_03_low SCD=spare_03_low SCE=spare_03_low
spare_03_inverter_0,sky130_fd_sc_hd__inv_2,03,846.860,573.920,free,A=spare_03_low
spare_03_inverter_1,sky130_fd_sc_hd__inv_2,03,846.860,568.480,free,A=spare_03_low
spare_03_mux2_0,sky130_fd_sc_hd__mux2_2,03,842.260,573.920,free,A0=spare_03_low A1=spare_03_low S=spare_03_low
spare_03_nand2_0,sky130_fd_sc_hd__nand2_2,03,838.580,579.360,free,A=spare_03_low B=spare_03_low
spare_03_nand2_1,sky130_fd_sc_hd__nand2_2,03,839.960,582.080,free,A=spare_03_low B=spare_03_low
spare_03_nor2_0,sky130_fd_sc_hd__nor2_2,03,846.860,584.800,free,A=spare_03_low B=spare_03_low
spare_03_nor2_1,sky130_fd_sc_hd__nor2_2,03,833.980,582.080,free,A=spare_03_low B=spare_03_low
spare_03_o21ai_0,sky130_fd_sc_hd__o21ai_2,03,836.740,571.200,free,A1=spare_03_low A2=spare_03_low B1=spare_03_low
spare_03_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,03,874.460,524.960,free,CLK=spare_03_low D=spare_03_low RESET_B=spare_03_high SCD=spare_03_low SCE=spare_03_low
spare_03_tie,sky130_fd_sc_hd__conb_1,03,856.520,576.640,tie,HI=spare_03_high LO=spare_03_low
spare_03_xnor2_0,sky130_fd_sc_hd__xnor2_2,03,841.340,554.880,free,A=spare_03_low B=spare_03_low
spare_04_a21oi_0,sky130_fd_sc_hd__a21oi_2,04,1109.060,576.640,free,A1=spare_04_low A2=spare_04_low B1=spare_04_low
spare_04_flop_0,sky130_fd_sc_hd__sdfxtp_1,04,1059.840,582.080,free,CLK=spare_04_low D=spare_04_low SCD=spare_04_low SCE=spare_04_low
spare_04_inverter_0,sky130_fd_sc_hd__inv_2,04,1104.460,582.080,free,A=spare_04_low
spare_04_inverter_1,sky130_fd_sc_hd__inv_2,04,1100.320,584.800,free,A=spare_04_low
spare_04_mux2_0,sky130_fd_sc_hd__mux2_2,04,1103.540,584.800,free,A0=spare_04_low A1=spare_04_low S=spare_04_low
spare_04_nand2_0,sky130_fd_sc_hd__nand2_2,04,1103.080,587.520,free,A=spare_04_low B=spare_04_low
spare_04_nand2_1,sky130_fd_sc_hd__nand2_2,04,1109.980,584.800,free,A=spare_04_low B=spare_04_low
spare_04_nor2_0,sky130_fd_sc_hd__nor2_2,04,1103.080,592.960,free,A=spare_04_low B=spare_04_low
spare_04_nor2_1,sky130_fd_sc_hd__nor2_2,04,1116.880,579.360,free,A=spare_04_low B=spare_04_low
spare_04_o21ai_0,sky130_fd_sc_hd__o21ai_2,04,1112.280,576.640,free,A1=spare_04_low A2=spare_04_low B1=spare_04_low
spare_04_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,04,1070.420,579.360,free,CLK=spare_04_low D=spare_04_low RESET_B=spare_04_high SCD=spare_04_low SCE=spare_04_low
spare_04_tie,sky130_fd_sc_hd__conb_1,04,1105.380,601.120,tie,HI=spare_04_high LO=spare_04_low
spare_04_xnor2_0,sky130_fd_sc_hd__xnor2_2,04,1094.800,587.520,free,A=spare_04_low B=spare_04_low
spare_05_a21oi_0,sky130_fd_sc_hd__a21oi_2,05,1407.600,614.720,free,A1=spare_05_low A2=spare_05_low B1=spare_05_low
spare_05_flop_0,sky130_fd_sc_hd__sdfxtp_1,05,1415.420,587.520,free,CLK=spare_05_low D=spare_05_low SCD=spare_05_low SCE=spare_05_low
spare_05_inverter_0,sky130_fd_sc_hd__inv_2,05,1426.460,612.000,free,A=spare_05_low
spare_05_inverter_1,sky130_fd_sc_hd__inv_2,05,1433.360,612.000,free,A=spare_05_low
spare_05_mux2_0,sky130_fd_sc_hd__mux2_2,05,1415.420,601.120,free,A0=spare_05_low A1=spare_05_low S=spare_05_low
spare_05_nand2_0,sky130_fd_sc_hd__nand2_2,05,1429.680,612.000,free,A=spare_05_low B=spare_05_low
spare_05_nand2_1,sky130_fd_sc_hd__nand2_2,05,1426.460,622.880,free,A=spare_05_low B=spare_05_low
spare_05_nor2_0,sky130_fd_sc_hd__nor2_2,05,1430.140,601.120,free,A=spare_05_low B=spare_05_low
spare_05_nor2_1,sky130_fd_sc_hd__nor2_2,05,1409.900,620.160,free,A=spare_05_low B=spare_05_low
spare_05_o21ai_0,sky130_fd_sc_hd__o21ai_2,05,1421.400,598.400,free,A1=spare_05_low A2=spare_05_low B1=spare_05_low
spare_05_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,05,1426.000,587.520,free,CLK=spare_05_low D=spare_05_low RESET_B=spare_05_high SCD=spare_05_low SCE=spare_05_low
spare_05_tie,sky130_fd_sc_hd__conb_1,05,1443.940,617.440,tie,HI=spare_05_high LO=spare_05_low
spare_05_xnor2_0,sky130_fd_sc_hd__xnor2_2,05,1434.740,606.560,free,A=spare_05_low B=spare_05_low
spare_06_a21oi_0,sky130_fd_sc_hd__a21oi_2,06,580.980,652.800,free,A1=spare_06_low A2=spare_06_low B1=spare_06_low
spare_06_flop_0,sky130_fd_sc_hd__sdfxtp_1,06,592.020,669.120,free,CLK=spare_06_low D=spare_06_low SCD=spare_06_low SCE=spare_06_low
spare_06_inverter_0,sky130_fd_sc_hd__inv_2,06,582.820,669.120,free,A=spare_06_low
spare_06_inverter_1,sky130_fd_sc_hd__inv_2,06,580.520,677.280,free,A=spare_06_low
spare_06_mux2_0,sky130_fd_sc_hd__mux2_2,06,578.680,658.240,free,A0=spare_06_low A1=spare_06_low S=spare_06_low
spare_06_nand2_0,sky130_fd_sc_hd__nand2_2,06,580.980,671.840,free,A=spare_06_low B=spare_06_low
spare_06_nand2_1,sky130_fd_sc_hd__nand2_2,06,589.720,658.240,free,A=spare_06_low B=spare_06_low
spare_06_nor2_0,sky130_fd_sc_hd__nor2_2,06,592.020,671.840,free,A=spare_06_low B=spare_06_low
spare_06_nor2_1,sky130_fd_sc_hd__nor2_2,06,575.000,652.800,free,A=spare_06_low B=spare_06_low
spare_06_o21ai_0,sky130_fd_sc_hd__o21ai_2,06,598.460,660.960,free,A1=spare_06_low A2=spare_06_low B1=spare_06_low
spare_06_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,06,563.500,614.720,free,CLK=spare_06_low D=spare_06_low RESET_B=spare_06_high SCD=spare_06_low SCE=spare_06_low
spare_06_tie,sky130_fd_sc_hd__conb_1,06,587.420,647.360,tie,HI=spare_06_high LO=spare_06_low
spare_06_xnor2_0,sky130_fd_sc_hd__xnor2_2,06,586.500,660.960,free,A=spare_06_low B=spare_06_low
spare_07_a21oi_0,sky130_fd_sc_hd__a21oi_2,07,1278.340,707.200,free,A1=spare_07_low A2=spare_07_low B1=spare_07_low
spare_07_flop_0,sky130_fd_sc_hd__sdfxtp_1,07,1219.920,712.640,free,CLK=spare_07_low D=spare_07_low SCD=spare_07_low SCE=spare_07_low
spare_07_inverter_0,sky130_fd_sc_hd__inv_2,07,1270.060,701.760,free,A=spare_07_low
spare_07_inverter_1,sky130_fd_sc_hd__inv_2,07,1273.740,709.920,free,A=spare_07_low
spare_07_mux2_0,sky130_fd_sc_hd__mux2_2,07,1262.700,693.600,free,A0=spare_07_low A1=spare_07_low S=spare_07_low
spare_07_nand2_0,sky130_fd_sc_hd__nand2_2,07,1271.900,707.200,free,A=spare_07_low B=spare_07_low
spare_07_nand2_1,sky130_fd_sc_hd__nand2_2,07,1282.020,699.040,free,A=spare_07_low B=spare_07_low
spare_07_nor2_0,sky130_fd_sc_hd__nor2_2,07,1281.560,712.640,free,A=spare_07_low B=spare_07_low
spare_07_nor2_1,sky130_fd_sc_hd__nor2_2,07,1254.880,701.760,free,A=spare_07_low B=spare_07_low
spare_07_o21ai_0,sky130_fd_sc_hd__o21ai_2,07,1265.920,715.360,free,A1=spare_07_low A2=spare_07_low B1=spare_07_low
spare_07_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,07,1312.380,723.520,free,CLK=spare_07_low D=spare_07_low RESET_B=spare_07_high SCD=spare_07_low SCE=spare_07_low
spare_07_tie,sky130_fd_sc_hd__conb_1,07,1272.360,723.520,tie,HI=spare_07_high LO=spare_07_low
spare_07_xnor2_0,sky130_fd_sc_hd__xnor2_2,07,1265.920,709.920,free,A=spare_07_low B=spare_07_low
spare_08_a21oi_0,sky130_fd_sc_hd__a21oi_2,08,984.860,704.480,free,A1=spare_08_low A2=spare_08_low B1=spare_08_low
spare_08_flop_0,sky130_fd_sc_hd__sdfxtp_1,08,1024.880,688.160,free,CLK=spare_08_low D=spare_08_low SCD=spare_08_low SCE=spare_08_low
spare_08_inverter_0,sky130_fd_sc_hd__inv_2,08,998.660,707.200,free,A=spare_08_low
spare_08_inverter_1,sky130_fd_sc_hd__inv_2,08,995.440,726.240,free,A=spare_08_low
spare_08_mux2_0,sky130_fd_sc_hd__mux2_2,08,994.060,685.440,free,A0=spare_08_low A1=spare_08_low S=spare_08_low
spare_08_nand2_0,sky130_fd_sc_hd__nand2_2,08,992.220,712.640,free,A=spare_08_low B=spare_08_low
spare_08_nand2_1,sky130_fd_sc_hd__nand2_2,08,996.360,715.360,free,A=spare_08_low B=spare_08_low
spare_08_nor2_0,sky130_fd_sc_hd__nor2_2,08,992.680,707.200,free,A=spare_08_low B=spare_08_low
spare_08_nor2_1,sky130_fd_sc_hd__nor2_2,08,975.200,715.360,free,A=spare_08_low B=spare_08_low
spare_08_o21ai_0,sky130_fd_sc_hd__o21ai_2,08,984.860,726.240,free,A1=spare_08_low A2=spare_08_low B1=spare_08_low
spare_08_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,08,1006.020,690.880,free,CLK=spare_08_low D=spare_08_low RESET_B=spare_08_high SCD=spare_08_low SCE=spare_08_low
spare_08_tie,sky130_fd_sc_hd__conb_1,08,977.040,718.080,tie,HI=spare_08_high LO=spare_08_low
spare_08_xnor2_0,sky130_fd_sc_hd__xnor2_2,08,1005.560,682.720,free,A=spare_08_low B=spare_08_low
spare_09_a21oi_0,sky130_fd_sc_hd__a21oi_2,09,732.780,709.920,free,A1=spare_09_low A2=spare_09_low B1=spare_09_low
spare_09_flop_0,sky130_fd_sc_hd__sdfxtp_1,09,836.740,718.080,free,CLK=spare_09_low D=spare_09_low SCD=spare_09_low SCE=spare_09_low
spare_09_inverter_0,sky130_fd_sc_hd__inv_2,09,750.720,734.400,free,A=spare_09_low
spare_09_inverter_1,sky130_fd_sc_hd__inv_2,09,748.420,734.400,free,A=spare_09_low
spare_09_mux2_0,sky130_fd_sc_hd__mux2_2,09,745.660,707.200,free,A0=spare_09_low A1=spare_09_low S=spare_09_low
spare_09_nand2_0,sky130_fd_sc_hd__nand2_2,09,766.360,731.680,free,A=spare_09_low B=spare_09_low
spare_09_nand2_1,sky130_fd_sc_hd__nand2_2,09,761.300,720.800,free,A=spare_09_low B=spare_09_low
spare_09_nor2_0,sky130_fd_sc_hd__nor2_2,09,736.920,742.560,free,A=spare_09_low B=spare_09_low
spare_09_nor2_1,sky130_fd_sc_hd__nor2_2,09,726.800,734.400,free,A=spare_09_low B=spare_09_low
spare_09_o21ai_0,sky130_fd_sc_hd__o21ai_2,09,732.780,704.480,free,A1=spare_09_low A2=spare_09_low B1=spare_09_low
spare_09_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,09,878.140,699.040,free,CLK=spare_09_low D=spare_09_low RESET_B=spare_09_high SCD=spare_09_low SCE=spare_09_low
spare_09_tie,sky130_fd_sc_hd__conb_1,09,747.960,756.160,tie,HI=spare_09_high LO=spare_09_low
spare_09_xnor2_0,sky130_fd_sc_hd__xnor2_2,09,755.320,693.600,free,A=spare_09_low B=spare_09_low
spare_10_a21oi_0,sky130_fd_sc_hd__a21oi_2,10,1171.620,856.800,free,A1=spare_10_low A2=spare_10_low B1=spare_10_low
spare_10_flop_0,sky130_fd_sc_hd__sdfxtp_1,10,1085.140,824.160,free,CLK=spare_10_low D=spare_10_low SCD=spare_10_low SCE=spare_10_low
spare_10_inverter_0,sky130_fd_sc_hd__inv_2,10,1183.120,848.640,free,A=spare_10_low
spare_10_inverter_1,sky130_fd_sc_hd__inv_2,10,1181.280,856.800,free,A=spare_10_low
spare_10_mux2_0,sky130_fd_sc_hd__mux2_2,10,1158.740,856.800,free,A0=spare_10_low A1=spare_10_low S=spare_10_low
spare_10_nand2_0,sky130_fd_sc_hd__nand2_2,10,1178.060,845.920,free,A=spare_10_low B=spare_10_low
spare_10_nand2_1,sky130_fd_sc_hd__nand2_2,10,1172.540,840.480,free,A=spare_10_low B=spare_10_low
spare_10_nor2_0,sky130_fd_sc_hd__nor2_2,10,1179.440,840.480,free,A=spare_10_low B=spare_10_low
spare_10_nor2_1,sky130_fd_sc_hd__nor2_2,10,1186.800,856.800,free,A=spare_10_low B=spare_10_low
spare_10_o21ai_0,sky130_fd_sc_hd__o21ai_2,10,1183.580,840.480,free,A1=spare_10_low A2=spare_10_low B1=spare_10_low
spare_10_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,10,1083.300,848.640,free,CLK=spare_10_low D=spare_10_low RESET_B=spare_10_high SCD=spare_10_low SCE=spare_10_low
spare_10_tie,sky130_fd_sc_hd__conb_1,10,1192.320,848.640,tie,HI=spare_10_high LO=spare_10_low
spare_10_xnor2_0,sky130_fd_sc_hd__xnor2_2,10,1161.500,835.040,free,A=spare_10_low B=spare_10_low
spare_11_a21oi_0,sky130_fd_sc_hd__a21oi_2,11,877.220,875.840,free,A1=spare_11_low A2=spare_11_low B1=spare_11_low
spare_11_flop_0,sky130_fd_sc_hd__sdfxtp_1,11,850.540,870.400,free,CLK=spare_11_low D=spare_11_low SCD=spare_11_low SCE=spare_11_low
spare_11_inverter_0,sky130_fd_sc_hd__inv_2,11,899.760,873.120,free,A=spare_11_low
spare_11_inverter_1,sky130_fd_sc_hd__inv_2,11,900.220,867.680,free,A=spare_11_low
spare_11_mux2_0,sky130_fd_sc_hd__mux2_2,11,922.760,892.160,free,A0=spare_11_low A1=spare_11_low S=spare_11_low
spare_11_nand2_0,sky130_fd_sc_hd__nand2_2,11,872.160,875.840,free,A=spare_11_low B=spare_11_low
spare_11_nand2_1,sky130_fd_sc_hd__nand2_2,11,873.540,870.400,free,A=spare_11_low B=spare_11_low
spare_11_nor2_0,sky130_fd_sc_hd__nor2_2,11,885.500,854.080,free,A=spare_11_low B=spare_11_low
spare_11_nor2_1,sky130_fd_sc_hd__nor2_2,11,909.420,859.520,free,A=spare_11_low B=spare_11_low
spare_11_o21ai_0,sky130_fd_sc_hd__o21ai_2,11,862.040,873.120,free,A1=spare_11_low A2=spare_11_low B1=spare_11_low
spare_11_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,11,834.900,922.080,free,CLK=spare_11_low D=spare_11_low RESET_B=spare_11_high SCD=spare_11_low SCE=spare_11_low
spare_11_tie,sky130_fd_sc_hd__conb_1,11,888.720,848.640,tie,HI=spare_11_high LO=spare_11_low
spare_11_xnor2_0,sky130_fd_sc_hd__xnor2_2,11,847.320,878.560,free,A=spare_11_low B=spare_11_low
spare_12_a21oi_0,sky130_fd_sc_hd__a21oi_2,12,581.440,900.320,free,A1=spare_12_low A2=spare_12_low B1=spare_12_low
spare_12_flop_0,sky130_fd_sc_hd__sdfxtp_1,12,615.940,894.880,free,CLK=spare_12_low D=spare_12_low SCD=spare_12_low SCE=spare_12_low
spare_12_inverter_0,sky130_fd_sc_hd__inv_2,12,585.120,886.720,free,A=spare_12_low
spare_12_inverter_1,sky130_fd_sc_hd__inv_2,12,595.700,892.160,free,A=spare_12_low
spare_12_mux2_0,sky130_fd_sc_hd__mux2_2,12,598.460,900.320,free,A0=spare_12_low A1=spare_12_low S=spare_12_low
spare_12_nand2_0,sky130_fd_sc_hd__nand2_2,12,592.480,886.720,free,A=spare_12_low B=spare_12_low
spare_12_nand2_1,sky130_fd_sc_hd__nand2_2,12,586.040,908.480,free,A=spare_12_low B=spare_12_low
spare_12_nor2_0,sky130_fd_sc_hd__nor2_2,12,595.240,884.000,free,A=spare_12_low B=spare_12_low
spare_12_nor2_1,sky130_fd_sc_hd__nor2_2,12,592.480,908.480,free,A=spare_12_low B=spare_12_low
spare_12_o21ai_0,sky130_fd_sc_hd__o21ai_2,12,577.760,908.480,free,A1=spare_12_low A2=spare_12_low B1=spare_12_low
spare_12_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,12,587.880,870.400,free,CLK=spare_12_low D=spare_12_low RESET_B=spare_12_high SCD=spare_12_low SCE=spare_12_low
spare_12_tie,sky130_fd_sc_hd__conb_1,12,563.040,894.880,tie,HI=spare_12_high LO=spare_12_low
spare_12_xnor2_0,sky130_fd_sc_hd__xnor2_2,12,601.220,913.920,free,A=spare_12_low B=spare_12_low
spare_13_a21oi_0,sky130_fd_sc_hd__a21oi_2,13,1333.080,952.000,free,A1=spare_13_low A2=spare_13_low B1=spare_13_low
spare_13_flop_0,sky130_fd_sc_hd__sdfxtp_1,13,1333.540,1020.000,free,CLK=spare_13_low D=spare_13_low SCD=spare_13_low SCE=spare_13_low
spare_13_inverter_0,sky130_fd_sc_hd__inv_2,13,1359.760,932.960,free,A=spare_13_low
spare_13_inverter_1,sky130_fd_sc_hd__inv_2,13,1320.660,932.960,free,A=spare_13_low
spare_13_mux2_0,sky130_fd_sc_hd__mux2_2,13,1351.020,979.200,free,A0=spare_13_low A1=spare_13_low S=spare_13_low
spare_13_nand2_0,sky130_fd_sc_hd__nand2_2,13,1360.680,927.520,free,A=spare_13_low B=spare_13_low
spare_13_nand2_1,sky130_fd_sc_hd__nand2_2,13,1322.500,957.440,free,A=spare_13_low B=spare_13_low
spare_13_nor2_0,sky130_fd_sc_hd__nor2_2,13,1340.900,976.480,free,A=spare_13_low B=spare_13_low
spare_13_nor2_1,sky130_fd_sc_hd__nor2_2,13,1348.260,976.480,free,A=spare_13_low B=spare_13_low
spare_13_o21ai_0,sky130_fd_sc_hd__o21ai_2,13,1339.060,903.040,free,A1=spare_13_low A2=spare_13_low B1=spare_13_low
spare_13_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,13,1339.060,1017.280,free,CLK=spare_13_low D=spare_13_low RESET_B=spare_13_high SCD=spare_13_low SCE=spare_13_low
spare_13_tie,sky130_fd_sc_hd__conb_1,13,1344.120,889.440,tie,HI=spare_13_high LO=spare_13_low
spare_13_xnor2_0,sky130_fd_sc_hd__xnor2_2,13,1345.040,875.840,free,A=spare_13_low B=spare_13_low
spare_14_a21oi_0,sky130_fd_sc_hd__a21oi_2,14,773.720,949.280,free,A1=spare_14_low A2=spare_14_low B1=spare_14_low
spare_14_flop_0,sky130_fd_sc_hd__sdfxtp_1,14,798.100,916.640,free,CLK=spare_14_low D=spare_14_low SCD=spare_14_low SCE=spare_14_low
spare_14_inverter_0,sky130_fd_sc_hd__inv_2,14,776.020,1017.280,free,A=spare_14_low
spare_14_inverter_1,sky130_fd_sc_hd__inv_2,14,770.960,1000.960,free,A=spare_14_low
spare_14_mux2_0,sky130_fd_sc_hd__mux2_2,14,783.380,922.080,free,A0=spare_14_low A1=spare_14_low S=spare_14_low
spare_14_nand2_0,sky130_fd_sc_hd__nand2_2,14,809.140,1011.840,free,A=spare_14_low B=spare_14_low
spare_14_nand2_1,sky130_fd_sc_hd__nand2_2,14,812.820,1003.680,free,A=spare_14_low B=spare_14_low
spare_14_nor2_0,sky130_fd_sc_hd__nor2_2,14,761.300,998.240,free,A=spare_14_low B=spare_14_low
spare_14_nor2_1,sky130_fd_sc_hd__nor2_2,14,796.720,987.360,free,A=spare_14_low B=spare_14_low
spare_14_o21ai_0,sky130_fd_sc_hd__o21ai_2,14,776.480,932.960,free,A1=spare_14_low A2=spare_14_low B1=spare_14_low
spare_14_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,14,791.660,922.080,free,CLK=spare_14_low D=spare_14_low RESET_B=spare_14_high SCD=spare_14_low SCE=spare_14_low
spare_14_tie,sky130_fd_sc_hd__conb_1,14,758.540,1025.440,tie,HI=spare_14_high LO=spare_14_low
spare_14_xnor2_0,sky130_fd_sc_hd__xnor2_2,14,783.380,932.960,free,A=spare_14_low B=spare_14_low
spare_15_a21oi_0,sky130_fd_sc_hd__a21oi_2,15,1075.480,1028.160,free,A1=spare_15_low A2=spare_15_low B1=spare_15_low
spare_15_flop_0,sky130_fd_sc_hd__sdfxtp_1,15,1094.340,1017.280,free,CLK=spare_15_low D=spare_15_low SCD=spare_15_low SCE=spare_15_low
spare_15_inverter_0,sky130_fd_sc_hd__inv_2,15,1077.320,1025.440,free,A=spare_15_low
spare_15_inverter_1,sky130_fd_sc_hd__inv_2,15,1078.240,1017.280,free,A=spare_15_low
spare_15_mux2_0,sky130_fd_sc_hd__mux2_2,15,1072.720,1020.000,free,A0=spare_15_low A1=spare_15_low S=spare_15_low
spare_15_nand2_0,sky130_fd_sc_hd__nand2_2,15,1073.640,1022.720,free,A=spare_15_low B=spare_15_low
spare_15_nand2_1,sky130_fd_sc_hd__nand2_2,15,1078.700,1028.160,free,A=spare_15_low B=spare_15_low
spare_15_nor2_0,sky130_fd_sc_hd__nor2_2,15,1081.460,1022.720,free,A=spare_15_low B=spare_15_low
spare_15_nor2_1,sky130_fd_sc_hd__nor2_2,15,1064.900,1025.440,free,A=spare_15_low B=spare_15_low
spare_15_o21ai_0,sky130_fd_sc_hd__o21ai_2,15,1067.660,1028.160,free,A1=spare_15_low A2=spare_15_low B1=spare_15_low
spare_15_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,15,1100.780,1071.680,free,CLK=spare_15_low D=spare_15_low RESET_B=spare_15_high SCD=spare_15_low SCE=spare_15_low
spare_15_tie,sky130_fd_sc_hd__conb_1,15,1075.480,1033.600,tie,HI=spare_15_high LO=spare_15_low
spare_15_xnor2_0,sky130_fd_sc_hd__xnor2_2,15,1074.560,1030.880,free,A=spare_15_low B=spare_15_low
spare_16_a21oi_0,sky130_fd_sc_hd__a21oi_2,16,61.180,1047.200,free,A1=spare_16_low A2=spare_16_low B1=spare_16_low
spare_16_flop_0,sky130_fd_sc_hd__sdfxtp_1,16,51.980,1049.920,free,CLK=spare_16_low D=spare_16_low SCD=spare_16_low SCE=spare_16_low
spare_16_inverter_0,sky130_fd_sc_hd__inv_2,16,56.120,1047.200,free,A=spare_16_low
spare_16_inverter_1,sky130_fd_sc_hd__inv_2,16,51.520,1047.200,free,A=spare_16_low
spare_16_mux2_0,sky130_fd_sc_hd__mux2_2,16,53.820,1044.480,free,A0=spare_16_low A1=spare_16_low S=spare_16_low
spare_16_nand2_0,sky130_fd_sc_hd__nand2_2,16,55.660,1033.600,free,A=spare_16_low B=spare_16_low
spare_16_nand2_1,sky130_fd_sc_hd__nand2_2,16,38.640,1041.760,free,A=spare_16_low B=spare_16_low
spare_16_nor2_0,sky130_fd_sc_hd__nor2_2,16,46.460,1052.640,free,A=spare_16_low B=spare_16_low
spare_16_nor2_1,sky130_fd_sc_hd__nor2_2,16,46.000,1033.600,free,A=spare_16_low B=spare_16_low
spare_16_o21ai_0,sky130_fd_sc_hd__o21ai_2,16,65.780,1047.200,free,A1=spare_16_low A2=spare_16_low B1=spare_16_low
spare_16_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,16,69.460,1052.640,free,CLK=spare_16_low D=spare_16_low RESET_B=spare_16_high SCD=spare_16_low SCE=spare_16_low
spare_16_tie,sky130_fd_sc_hd__conb_1,16,44.620,1052.640,tie,HI=spare_16_high LO=spare_16_low
spare_16_xnor2_0,sky130_fd_sc_hd__xnor2_2,16,61.640,1055.360,free,A=spare_16_low B=spare_16_low
spare_17_a21oi_0,sky130_fd_sc_hd__a21oi_2,17,1690.040,1077.120,free,A1=spare_17_low A2=spare_17_low B1=spare_17_low
spare_17_flop_0,sky130_fd_sc_hd__sdfxtp_1,17,1694.180,1096.160,free,CLK=spare_17_low D=spare_17_low SCD=spare_17_low SCE=spare_17_low
spare_17_inverter_0,sky130_fd_sc_hd__inv_2,17,1682.680,1068.960,free,A=spare_17_low
spare_17_inverter_1,sky130_fd_sc_hd__inv_2,17,1685.900,1066.240,free,A=spare_17_low
spare_17_mux2_0,sky130_fd_sc_hd__mux2_2,17,1675.780,1071.680,free,A0=spare_17_low A1=spare_17_low S=spare_17_low
spare_17_nand2_0,sky130_fd_sc_hd__nand2_2,17,1684.520,1077.120,free,A=spare_17_low B=spare_17_low
spare_17_nand2_1,sky130_fd_sc_hd__nand2_2,17,1680.380,1077.120,free,A=spare_17_low B=spare_17_low
spare_17_nor2_0,sky130_fd_sc_hd__nor2_2,17,1677.620,1066.240,free,A=spare_17_low B=spare_17_low
spare_17_nor2_1,sky130_fd_sc_hd__nor2_2,17,1688.660,1063.520,free,A=spare_17_low B=spare_17_low
spare_17_o21ai_0,sky130_fd_sc_hd__o21ai_2,17,1690.500,1066.240,free,A1=spare_17_low A2=spare_17_low B1=spare_17_low
spare_17_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,17,1699.240,1058.080,free,CLK=spare_17_low D=spare_17_low RESET_B=spare_17_high SCD=spare_17_low SCE=spare_17_low
spare_17_tie,sky130_fd_sc_hd__conb_1,17,1693.720,1077.120,tie,HI=spare_17_high LO=spare_17_low
spare_17_xnor2_0,sky130_fd_sc_hd__xnor2_2,17,1682.680,1071.680,free,A=spare_17_low B=spare_17_low
spare_18_a21oi_0,sky130_fd_sc_hd__a21oi_2,18,1432.440,1398.080,free,A1=spare_18_low A2=spare_18_low B1=spare_18_low
spare_18_flop_0,sky130_fd_sc_hd__sdfxtp_1,18,1391.040,1330.080,free,CLK=spare_18_low D=spare_18_low SCD=spare_18_low SCE=spare_18_low
spare_18_inverter_0,sky130_fd_sc_hd__inv_2,18,1414.500,1403.520,free,A=spare_18_low
spare_18_inverter_1,sky130_fd_sc_hd__inv_2,18,1422.780,1403.520,free,A=spare_18_low
spare_18_mux2_0,sky130_fd_sc_hd__mux2_2,18,1415.880,1395.360,free,A0=spare_18_low A1=spare_18_low S=spare_18_low
spare_18_nand2_0,sky130_fd_sc_hd__nand2_2,18,1410.820,1398.080,free,A=spare_18_low B=spare_18_low
spare_18_nand2_1,sky130_fd_sc_hd__nand2_2,18,1426.000,1406.240,free,A=spare_18_low B=spare_18_low
spare_18_nor2_0,sky130_fd_sc_hd__nor2_2,18,1395.640,1403.520,free,A=spare_18_low B=spare_18_low
spare_18_nor2_1,sky130_fd_sc_hd__nor2_2,18,1405.760,1392.640,free,A=spare_18_low B=spare_18_low
spare_18_o21ai_0,sky130_fd_sc_hd__o21ai_2,18,1426.000,1389.920,free,A1=spare_18_low A2=spare_18_low B1=spare_18_low
spare_18_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,18,1414.500,1406.240,free,CLK=spare_18_low D=spare_18_low RESET_B=spare_18_high SCD=spare_18_low SCE=spare_18_low
spare_18_tie,sky130_fd_sc_hd__conb_1,18,1433.360,1403.520,tie,HI=spare_18_high LO=spare_18_low
spare_18_xnor2_0,sky130_fd_sc_hd__xnor2_2,18,1416.800,1403.520,free,A=spare_18_low B=spare_18_low
spare_19_a21oi_0,sky130_fd_sc_hd__a21oi_2,19,496.800,1433.440,free,A1=spare_19_low A2=spare_19_low B1=spare_19_low
spare_19_flop_0,sky130_fd_sc_hd__sdfxtp_1,19,490.820,1419.840,free,CLK=spare_19_low D=spare_19_low SCD=spare_19_low SCE=spare_19_low
spare_19_inverter_0,sky130_fd_sc_hd__inv_2,19,500.020,1438.880,free,A=spare_19_low
spare_19_inverter_1,sky130_fd_sc_hd__inv_2,19,488.060,1447.040,free,A=spare_19_low
spare_19_mux2_0,sky130_fd_sc_hd__mux2_2,19,497.260,1430.720,free,A0=spare_19_low A1=spare_19_low S=spare_19_low
spare_19_nand2_0,sky130_fd_sc_hd__nand2_2,19,495.880,1436.160,free,A=spare_19_low B=spare_19_low
spare_19_nand2_1,sky130_fd_sc_hd__nand2_2,19,504.620,1438.880,free,A=spare_19_low B=spare_19_low
spare_19_nor2_0,sky130_fd_sc_hd__nor2_2,19,490.360,1428.000,free,A=spare_19_low B=spare_19_low
spare_19_nor2_1,sky130_fd_sc_hd__nor2_2,19,488.060,1428.000,free,A=spare_19_low B=spare_19_low
spare_19_o21ai_0,sky130_fd_sc_hd__o21ai_2,19,481.620,1436.160,free,A1=spare_19_low A2=spare_19_low B1=spare_19_low
spare_19_reset_flop_0,sky130_fd_sc_hd__sdfrtp_1,19,488.980,1425.280,free,CLK=spare_19_low D=spare_19_low RESET_B=spare_19_high SCD=spare_19_low SCE=spare_19_low
spare_19_tie,sky130_fd_sc_hd__conb_1,19,485.760,1430.720,tie,HI=spare_19_high LO=spare_19_low
spare_19_xnor2_0,sky130_fd_sc_hd__xnor2_2,19,481.620,1433.440,free,A=spare_19_low B=spare_19_low
