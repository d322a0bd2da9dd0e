# Clip flag in the packet header and ID revision 3, written in the nets of
# release 2.1's routed lpc_top. scripts/eco/allocate.py maps each line onto
# the nearest free spare cells and writes eco/clip_flag.tsv.
#
# NET FUNCTION INPUTS   a new net, driven by FUNCTION of existing or new nets
# NET ff DATA RESET     a new register on a spare flip-flop (clock and scan stay)
# pin INSTANCE PIN NET  an existing cell's pin moved onto NET

# I at +2047: bits 10 to 0 set, bit 11 clear
eco_imax_n01	nand	u_rx_in.in_i[0] u_rx_in.in_i[1]
eco_imax_n23	nand	u_rx_in.in_i[2] u_rx_in.in_i[3]
eco_imax_n45	nand	u_rx_in.in_i[4] u_rx_in.in_i[5]
eco_imax_n67	nand	u_rx_in.in_i[6] u_rx_in.in_i[7]
eco_imax_n89	nand	u_rx_in.in_i[8] u_rx_in.in_i[9]
eco_imax_low	nor	eco_imax_n01 eco_imax_n23
eco_imax_mid	nor	eco_imax_n45 eco_imax_n67
eco_imax_high	nor	eco_imax_n89 u_rx_in.in_i[11]
eco_imax_low_n	nand	eco_imax_low eco_imax_mid
eco_imax_high_n	nand	eco_imax_high u_rx_in.in_i[10]
eco_imax	nor	eco_imax_low_n eco_imax_high_n

# Q at +2047
eco_qmax_n01	nand	u_rx_in.in_q[0] u_rx_in.in_q[1]
eco_qmax_n23	nand	u_rx_in.in_q[2] u_rx_in.in_q[3]
eco_qmax_n45	nand	u_rx_in.in_q[4] u_rx_in.in_q[5]
eco_qmax_n67	nand	u_rx_in.in_q[6] u_rx_in.in_q[7]
eco_qmax_n89	nand	u_rx_in.in_q[8] u_rx_in.in_q[9]
eco_qmax_low	nor	eco_qmax_n01 eco_qmax_n23
eco_qmax_mid	nor	eco_qmax_n45 eco_qmax_n67
eco_qmax_high	nor	eco_qmax_n89 u_rx_in.in_q[11]
eco_qmax_low_n	nand	eco_qmax_low eco_qmax_mid
eco_qmax_high_n	nand	eco_qmax_high u_rx_in.in_q[10]
eco_qmax	nor	eco_qmax_low_n eco_qmax_high_n

# -2048 comes from the clip's own compare: _07409_ is low when bit 11 is set
# and bits 10 to 1 are clear (I), and _07392_ is Q at -2048 with the strobe
eco_imin	nor	_07409_ u_rx_in.in_i[0]

# Full scale in a sample (smp_clip). net1640 is the strobe inverted, taken
# because the strobe's own register drives the eight loads that its Liberty
# allows.
eco_full_i	or	eco_imax eco_imin
eco_full_iq	or	eco_full_i eco_qmax
eco_full_valid	andnot	eco_full_iq net1640
eco_smp_clip	or	eco_full_valid _07392_

# Integration's flag (clip_any), restarted by ctx_valid, which follows the
# integration's last sample. Each register takes a reset buffer of the
# main reset tree beside it with loads to spare (at most 8 a net).
eco_any_keep	andnot	eco_clip_any u_sequencer.ctx_valid
eco_any_next	or	eco_smp_clip eco_any_keep
eco_clip_any	ff	eco_any_next net3339

# Flags of the last two integrations by sequence parity (int_clip)
eco_write_even	andnot	u_sequencer.ctx_valid u_sequencer.ctx_seq[0]
eco_write_odd	and	u_sequencer.ctx_valid u_sequencer.ctx_seq[0]
eco_even_next	mux	eco_clip_even eco_clip_any eco_write_even
eco_odd_next	mux	eco_clip_odd eco_clip_any eco_write_odd
eco_clip_even	ff	eco_even_next net3303
eco_clip_odd	ff	eco_odd_next net3205

# Header bit 7: the flag of the header's integration, loaded with the header
# (_01539_ is record_out's start; the bit's own logic gives 0 then)
eco_header_clip	mux	eco_clip_even eco_clip_odd u_record_out.pending_seq[0]
eco_header_set	and	_01539_ eco_header_clip
eco_tdata7_next	or	_01676_ eco_header_set
pin	u_record_out.m_axis_tdata[7]$_DFFE_PP0P_	D	eco_tdata7_next

# ID revision 3: bit 0 joins the ID word's load term (_08719_)
eco_prdata_next0	or	_08717_ _08719_
pin	u_apb_regs.apb_prdata[0]$_DFFE_PP0P_	D	eco_prdata_next0
