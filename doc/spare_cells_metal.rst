PRATTLE-SIC spare cells in release 1.2
======================================

Release 1.2 uses 6 of the spare cells that release 1.1 placed, all of them in group 00.
No cell was added, removed or moved: the used spares were rewired in metal, and every
other spare still has its inputs on its group's tie nets and its output open.

=============================  ====  ====
master                         used  free
=============================  ====  ====
``sky130_fd_sc_hd__a21oi_2``   0     20
``sky130_fd_sc_hd__inv_2``     1     39
``sky130_fd_sc_hd__mux2_2``    1     19
``sky130_fd_sc_hd__nand2_2``   1     39
``sky130_fd_sc_hd__nor2_2``    2     38
``sky130_fd_sc_hd__o21ai_2``   1     19
``sky130_fd_sc_hd__sdfrtp_1``  0     20
``sky130_fd_sc_hd__sdfxtp_1``  0     20
``sky130_fd_sc_hd__xnor2_2``   0     20
=============================  ====  ====

Used cells
----------

Places are the lower-left corners of the cells in um, as in the DEF.

=======================  =======  ========  =======  ====================================================================================
cell                     master   x (um)    y (um)   pins
=======================  =======  ========  =======  ====================================================================================
``spare_00_inverter_0``  inv_2    1418.180  144.160  ``A=_30108_`` ``Y=patch_net_0``
``spare_00_mux2_0``      mux2_2   1412.200  146.880  ``A0=patch_net_2`` ``A1=spare_00_high`` ``S=net15107`` ``X=patched_u_apb_prdata_1_``
``spare_00_nand2_1``     nand2_2  1404.380  144.160  ``A=_30127_`` ``B=spare_00_high`` ``Y=patch_net_1``
``spare_00_nor2_0``      nor2_2   1416.800  130.560  ``A=_03574_`` ``B=_03557_`` ``Y=patch_net_2``
``spare_00_nor2_1``      nor2_2   1406.680  149.600  ``A=patch_net_2`` ``B=patch_net_0`` ``Y=patched_u_apb_prdata_0_``
``spare_00_o21ai_0``     o21ai_2  1409.900  136.000  ``A1=_03557_`` ``A2=_03574_`` ``B1=patch_net_1`` ``Y=patched_u_apb_prdata_4_``
=======================  =======  ========  =======  ====================================================================================

Free cells
----------

=====  ====  ===============================================================================================
group  free  cells
=====  ====  ===============================================================================================
00     6     1 a21oi_2, 1 inv_2, 1 nand2_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
01     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
02     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
03     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
04     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
05     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
06     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
07     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
08     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
09     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
10     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
11     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
12     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
13     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
14     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
15     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
16     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
17     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
18     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
19     12    1 a21oi_2, 2 inv_2, 1 mux2_2, 2 nand2_2, 2 nor2_2, 1 o21ai_2, 1 sdfrtp_1, 1 sdfxtp_1, 1 xnor2_2
=====  ====  ===============================================================================================

This page is generated from ``eco/metal/spare_cells.csv`` by ``eco/metal/spare_use.py``.
