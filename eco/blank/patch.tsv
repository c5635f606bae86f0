# Gate-level patch of revision 1.5 on release 1.4's final netlist.
# A cell line gives a patch cell, its master and its pins on nets; a net
# named blank_* is new, any other is 1.4's. A rewire line moves a pin of a
# 1.4 cell onto another net. @ names a hook-up that the stage finds: the
# flop's clock leaf, core reset and scan enable from the spare map, and its
# place in the nearest scan chain.
#
# kind   name               master            pins
cell     ctrl_flop          sg13g2_sdfrbpq_1  D=blank_next Q=blank_q CLK=@clock_leaf RESET_B=@core_reset SCE=@scan_enable SCD=@scan_chain
cell     ctrl_mux           sg13g2_mux2_1     A0=_0019_ A1=blank_q S=blank_hold X=blank_next
cell     write_gate         sg13g2_nand2_1    A=blank_select B=_0738_ Y=blank_hold
cell     select_inv         sg13g2_inv_1      A=blank_select_n Y=blank_select
cell     select_gate        sg13g2_nand2_1    A=blank_upper_zero B=net13638 Y=blank_select_n
cell     upper_gate         sg13g2_nor2_1     A=_0811_ B=u_calibration._00901_ Y=blank_upper_zero
cell     read_mux           sg13g2_mux2_1     A0=blank_q A1=u_apb._0327_ S=blank_select_n X=blank_read_data
cell     alpha_gate         sg13g2_nor2_1     A=net36113 B=blank_q Y=blank_alpha
rewire   u_apb.read_data_q\[0\]$_DFF_P_      D   blank_read_data
rewire   u_egress.m_ov_tdata\[0\]$_DFF_PN0_  D   blank_alpha
rewire   u_egress.m_ov_tdata\[1\]$_DFF_PN0_  D   blank_alpha
rewire   u_egress.m_ov_tdata\[2\]$_DFF_PN0_  D   blank_alpha
rewire   u_egress.m_ov_tdata\[3\]$_DFF_PN0_  D   blank_alpha
rewire   u_egress.m_ov_tdata\[4\]$_DFF_PN0_  D   blank_alpha
rewire   u_egress.m_ov_tdata\[5\]$_DFF_PN0_  D   blank_alpha
rewire   u_egress.m_ov_tdata\[6\]$_DFF_PN0_  D   blank_alpha
rewire   u_egress.m_ov_tdata\[7\]$_DFF_PN0_  D   blank_alpha
rewire   u_apb._0391_                        A1  u_apb._0041_
