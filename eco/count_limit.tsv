# set register near the reducer
6	spare_06_nor2_1	A	_010162_
6	spare_06_nor2_1	B	_007581_
6	spare_06_nor2_1	Y	eco_count_beat
6	spare_06_nor2_2	A	_027624_
6	spare_06_nor2_2	B	net5252
6	spare_06_nor2_2	Y	eco_count_open
6	spare_06_nand2_1	A	_040888_
6	spare_06_nand2_1	B	_040886_
6	spare_06_nand2_1	Y	eco_count_full_n
6	spare_06_ao22_1	A1	eco_count_open
6	spare_06_ao22_1	A2	eco_row_open
6	spare_06_ao22_1	B1	spare_06_low
6	spare_06_ao22_1	B2	spare_06_low
6	spare_06_ao22_1	Y	eco_count_carried
6	spare_06_nand2_2	A	eco_count_beat
6	spare_06_nand2_2	B	eco_count_carried
6	spare_06_nand2_2	Y	eco_count_live_n
6	spare_06_oai22_1	A1	eco_count_full_n
6	spare_06_oai22_1	A2	eco_count_live_n
6	spare_06_oai22_1	B1	spare_06_high
6	spare_06_oai22_1	B2	spare_06_high
6	spare_06_oai22_1	Y	eco_count_set
6	spare_06_flop_1	CLK	clknet_leaf_317__011558_
6	spare_06_flop_1	D	eco_count_set
6	spare_06_flop_1	SE	net5830
6	spare_06_flop_1	SI	_007470_
6	spare_06_flop_1	QN	spare_06_flop_1_scan
# open state of the beat's row, one stage on
14	spare_14_inv_1	A	_007634_
14	spare_14_inv_1	Y	eco_row_open_next
14	spare_14_flop_1	CLK	clknet_leaf_337__011558_
14	spare_14_flop_1	D	eco_row_open_next
14	spare_14_flop_1	SE	net979
14	spare_14_flop_1	SI	_007450_
14	spare_14_flop_1	QN	spare_14_flop_1_scan
14	spare_14_inv_2	A	spare_14_flop_1_scan
14	spare_14_inv_2	Y	eco_row_open
# sticky ERRORS[5]
5	spare_05_nor2_1	A	_031992_
5	spare_05_nor2_1	B	_032002_
5	spare_05_nor2_1	Y	eco_clear_errors
5	spare_05_ao22_1	A1	eco_clear_errors
5	spare_05_ao22_1	A2	_016855_
5	spare_05_ao22_1	B1	spare_05_flop_1_scan
5	spare_05_ao22_1	B2	spare_05_high
5	spare_05_ao22_1	Y	eco_limit_hold_n
5	spare_05_aoi22_1	A1	spare_06_flop_1_scan
5	spare_05_aoi22_1	A2	eco_limit_hold_n
5	spare_05_aoi22_1	B1	net3014
5	spare_05_aoi22_1	B2	spare_05_high
5	spare_05_aoi22_1	Y	eco_limit_next
5	spare_05_flop_1	CLK	clknet_leaf_176__011558_
5	spare_05_flop_1	D	eco_limit_next
5	spare_05_flop_1	SE	net5816
5	spare_05_flop_1	SI	_008123_
5	spare_05_flop_1	QN	spare_05_flop_1_scan
5	spare_05_inv_1	A	spare_05_flop_1_scan
5	spare_05_inv_1	Y	eco_limit
# read data bits 0, 1 and 5
13	spare_13_nand2_1	A	net1937
13	spare_13_nand2_1	B	_024674_
13	spare_13_nand2_1	Y	eco_read_global_n
13	spare_13_nor2_1	A	eco_read_global_n
13	spare_13_nor2_1	B	_031738_
13	spare_13_nor2_1	Y	eco_read_id
13	spare_13_nor2_2	A	eco_read_global_n
13	spare_13_nor2_2	B	_031992_
13	spare_13_nor2_2	Y	eco_read_errors
13	spare_13_ao22_1	A1	_039934_
13	spare_13_ao22_1	A2	eco_read_global_n
13	spare_13_ao22_1	B1	_039934_
13	spare_13_ao22_1	B2	_031738_
13	spare_13_ao22_1	Y	eco_rdata_0
13	spare_13_ao22_2	A1	eco_read_id
13	spare_13_ao22_2	A2	spare_13_high
13	spare_13_ao22_2	B1	_039926_
13	spare_13_ao22_2	B2	spare_13_high
13	spare_13_ao22_2	Y	eco_rdata_1
13	spare_13_aoi22_1	A1	eco_read_errors
13	spare_13_aoi22_1	A2	eco_limit
13	spare_13_aoi22_1	B1	_039888_
13	spare_13_aoi22_1	B2	spare_13_high
13	spare_13_aoi22_1	Y	eco_rdata_5_n
13	spare_13_inv_1	A	eco_rdata_5_n
13	spare_13_inv_1	Y	eco_rdata_5
-	u_control.u_config_regs.response_rdata[0]$_DFFE_PP_	D	eco_rdata_0
-	u_control.u_config_regs.response_rdata[1]$_DFFE_PP_	D	eco_rdata_1
-	u_control.u_config_regs.response_rdata[5]$_DFFE_PP_	D	eco_rdata_5
