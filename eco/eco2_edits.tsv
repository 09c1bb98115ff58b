# Release 1.4 metal-only fix on release 1.3: FILL_WAIT on spare clusters 05 and 02
# net NAME | connect SPARE PIN NET | move CELL PIN NET | register RTL_NAME SPARE
# NET may be INSTANCE/PIN, the net on that pin. The nets named _NNNNNN_ and
# netNNNN are release 1.3's, as synthesis and repair named them; each one's
# function is given in the specification of the fix (doc/eco.rst).

# New nets
net	fill_wait_fill_term_n
net	fill_wait_borrow_n
net	fill_wait_temporal_n
net	fill_wait_lag_high
net	fill_wait_snapshot_n
net	fill_wait_set
net	fill_wait_hold
net	fill_wait_next_n
net	fill_wait_next
net	fill_wait_select_n
net	fill_wait_request_n
net	fill_wait_clear
net	fill_wait_read
net	read_data_6_n
net	read_data_6

# Temporal wait: c_valid AND NOT (fill_ok OR list BV OR list empty)
# _035717_ is c_valid and _062896_ the inverse of the issue's fill term. The
# taps of the issue's near-critical nets go through spare buffers, whose input
# loads them less than a gate's.
connect	spare_c05_nand2x1_0	A	_035717_
connect	spare_c05_bufx4_0	A	_062896_
connect	spare_c05_bufx4_0	Y	fill_wait_fill_term_n
connect	spare_c05_nand2x1_0	B	fill_wait_fill_term_n
connect	spare_c05_nand2x1_0	Y	fill_wait_temporal_n

# Snapshot hold: bit 3 of the fill lag, with the snapshot's seed terms
# _036262_ and _052947_ are the lag's bit 3 sum and the borrow into it, and
# _049988_ is new_block AND head_present AND NOT pop_pending.
connect	spare_c05_xor2x2_0	A	_036262_
connect	spare_c05_bufx4_1	A	_052947_
connect	spare_c05_bufx4_1	Y	fill_wait_borrow_n
connect	spare_c05_xor2x2_0	B	fill_wait_borrow_n
connect	spare_c05_xor2x2_0	Y	fill_wait_lag_high
connect	spare_c05_nand2x1_1	A	_049988_
connect	spare_c05_nand2x1_1	B	fill_wait_lag_high
connect	spare_c05_nand2x1_1	Y	fill_wait_snapshot_n
connect	spare_c05_nand2x1_2	A	fill_wait_temporal_n
connect	spare_c05_nand2x1_2	B	fill_wait_snapshot_n
connect	spare_c05_nand2x1_2	Y	fill_wait_set

# Flop data: set, or held unless cleared, and 0 in reset
# net2838 is the candidate generator's reset.
connect	spare_c05_nor2x1_0	A	spare_c05_sdfhx1_1/QN
connect	spare_c05_nor2x1_0	B	fill_wait_clear
connect	spare_c05_nor2x1_0	Y	fill_wait_hold
connect	spare_c05_nor2x1_1	A	fill_wait_set
connect	spare_c05_nor2x1_1	B	fill_wait_hold
connect	spare_c05_nor2x1_1	Y	fill_wait_next_n
connect	spare_c05_nor2x1_2	A	fill_wait_next_n
connect	spare_c05_nor2x1_2	B	net2838
connect	spare_c05_nor2x1_2	Y	fill_wait_next
connect	spare_c05_sdfhx1_1	D	fill_wait_next

# Clear: the counter clear's first clk cycle with byte strobe 0 and data bit 3
# _037090_ is w_strb_q[0], _038130_ w_data_q[3], _037387_ the request and
# _020005_ the inverse of its acknowledgement flop.
connect	spare_c02_nand2x1_0	A	_037090_
connect	spare_c02_nand2x1_0	B	_038130_
connect	spare_c02_nand2x1_0	Y	fill_wait_select_n
connect	spare_c02_nand2x1_1	A	_037387_
connect	spare_c02_nand2x1_1	B	_020005_
connect	spare_c02_nand2x1_1	Y	fill_wait_request_n
connect	spare_c02_nor2x1_0	A	fill_wait_select_n
connect	spare_c02_nor2x1_0	B	fill_wait_request_n
connect	spare_c02_nor2x1_0	Y	fill_wait_clear

# Read data bit 6: FILL_WAIT on a read of STATUS
# _037781_ is the inverse of ar_addr_q == STATUS and _037712_ is ar_full_q,
# the read data's enable. The AOI21 takes the old data net before the flop's
# D pin moves off it.
connect	spare_c02_nor2x1_1	A	spare_c05_sdfhx1_1/QN
connect	spare_c02_nor2x1_1	B	_037781_
connect	spare_c02_nor2x1_1	Y	fill_wait_read
connect	spare_c02_aoi21x1_0	A1	fill_wait_read
connect	spare_c02_aoi21x1_0	A2	_037712_
connect	spare_c02_aoi21x1_0	B	u_regs.rdata_q[6]$_DFFE_PP_/D
connect	spare_c02_aoi21x1_0	Y	read_data_6_n
connect	spare_c02_invx2_0	A	read_data_6_n
connect	spare_c02_invx2_0	Y	read_data_6
move	u_regs.rdata_q[6]$_DFFE_PP_	D	read_data_6

# RTL register held by the spare flop, for the proof's hints
register	u_candgen.fill_wait_q	spare_c05_sdfhx1_1
