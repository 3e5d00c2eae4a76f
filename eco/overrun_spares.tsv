# cell	pin	net
spare_27_nor2_2_0	A	_16295_
spare_27_nor2_2_0	B	_16298_
spare_27_nor2_2_0	Y	overrun_low_a
spare_27_nor2_2_1	A	_16301_
spare_27_nor2_2_1	B	_16304_
spare_27_nor2_2_1	Y	overrun_low_b
spare_27_nand3_1_0	A	_16290_
spare_27_nand3_1_0	B	overrun_low_a
spare_27_nand3_1_0	C	overrun_low_b
spare_27_nand3_1_0	Y	overrun_count_n
spare_27_nand2_2_0	A	_16315_
spare_27_nand2_2_0	B	_16311_
spare_27_nand2_2_0	Y	overrun_top_n
spare_27_a21oi_2_0	A1	overrun_top_n
spare_27_a21oi_2_0	A2	spare_27_tiehi_0_net
spare_27_a21oi_2_0	B1	_08886_
spare_27_a21oi_2_0	Y	overrun_top
spare_27_nand2_2_1	A	overrun_top
spare_27_nand2_2_1	B	overrun_count_n
spare_27_nand2_2_1	Y	overrun_set_n
spare_27_inv_4_0	A	overrun_q
spare_27_inv_4_0	Y	overrun_q_n
spare_27_o21ai_1_0	A1	overrun_q_n
spare_27_o21ai_1_0	A2	net3137
spare_27_o21ai_1_0	B1	overrun_set_n
spare_27_o21ai_1_0	Y	overrun_next
spare_27_sdfrbpq_1_0	D	overrun_next
spare_27_sdfrbpq_1_0	RESET_B	net9063
spare_27_sdfrbpq_1_0	Q	overrun_q
spare_20_nand2_2_0	A	_05741_
spare_20_nand2_2_0	B	overrun_q
spare_20_nand2_2_0	Y	overrun_read_n
spare_20_nand2_2_1	A	_15477_
spare_20_nand2_2_1	B	overrun_read_n
spare_20_nand2_2_1	Y	overrun_status_n
spare_20_inv_4_0	A	overrun_status_n
spare_20_inv_4_0	Y	overrun_status
_34643_	A2	overrun_status
