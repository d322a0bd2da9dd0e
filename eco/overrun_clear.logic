# Logic of the OVERRUN clear and ID revision 2, written in the nets of release
# 1.1's routed lpc_top. scripts/eco/allocate.py maps each line onto the
# nearest free spare cells and writes eco/overrun_clear.tsv.
#
# NET FUNCTION INPUTS   a new net, driven by FUNCTION of existing or new nets
# pin INSTANCE PIN NET  an existing cell's pin moved onto NET
# 'lo' as an input leaves that spare pin on its tie cell.

# Count bits: the next value is held at 0 while a clear is taken, and bit 0
# takes the cut of the clear's own cycle (_01322_ is the cut).
eco_overrun_next0	mux	_01322_ _01326_ eco_clear_n_low
pin	u_record_out.overrun[0]$_DFFE_PP0P_	D	eco_overrun_next0
eco_overrun_next1	and	_01329_ eco_clear_n_low
pin	u_record_out.overrun[1]$_DFFE_PP0P_	D	eco_overrun_next1
eco_overrun_next2	and	_01330_ eco_clear_n_low
pin	u_record_out.overrun[2]$_DFFE_PP0P_	D	eco_overrun_next2
eco_overrun_next3	and	_01334_ eco_clear_n_low
pin	u_record_out.overrun[3]$_DFFE_PP0P_	D	eco_overrun_next3
eco_overrun_next4	and	_01337_ eco_clear_n_low
pin	u_record_out.overrun[4]$_DFFE_PP0P_	D	eco_overrun_next4
eco_overrun_next5	and	_01339_ eco_clear_n_low
pin	u_record_out.overrun[5]$_DFFE_PP0P_	D	eco_overrun_next5
eco_overrun_next6	and	_01342_ eco_clear_n_low
pin	u_record_out.overrun[6]$_DFFE_PP0P_	D	eco_overrun_next6
eco_overrun_next7	and	_01343_ eco_clear_n_low
pin	u_record_out.overrun[7]$_DFFE_PP0P_	D	eco_overrun_next7
eco_overrun_next8	and	_01346_ eco_clear_n_high
pin	u_record_out.overrun[8]$_DFFE_PP0P_	D	eco_overrun_next8
eco_overrun_next9	and	_01348_ eco_clear_n_high
pin	u_record_out.overrun[9]$_DFFE_PP0P_	D	eco_overrun_next9
eco_overrun_next10	and	_01351_ eco_clear_n_high
pin	u_record_out.overrun[10]$_DFFE_PP0P_	D	eco_overrun_next10
eco_overrun_next11	and	_01353_ eco_clear_n_high
pin	u_record_out.overrun[11]$_DFFE_PP0P_	D	eco_overrun_next11
eco_overrun_next12	and	_01356_ eco_clear_n_high
pin	u_record_out.overrun[12]$_DFFE_PP0P_	D	eco_overrun_next12
eco_overrun_next13	and	_01358_ eco_clear_n_high
pin	u_record_out.overrun[13]$_DFFE_PP0P_	D	eco_overrun_next13
eco_overrun_next14	and	_01359_ eco_clear_n_high
pin	u_record_out.overrun[14]$_DFFE_PP0P_	D	eco_overrun_next14
eco_overrun_next15	and	_01360_ eco_clear_n_high
pin	u_record_out.overrun[15]$_DFFE_PP0P_	D	eco_overrun_next15

# Clear, low active: a register write (_02925_: access, no table, write) to
# OVERRUN (_08110_: word address 6), buffered for the eight loads of each half
eco_clear_n_low	buf	eco_clear_n
eco_clear_n_high	buf	eco_clear_n
eco_clear_n	nand	_02925_ _08110_

# APB write to OVERRUN no longer refused: the refusal logic sees a read
# there. The address is 0x018 when paddr[11:5] is 0 and paddr[4] is set
# (_02292_, _02293_), paddr[2] (net1318) is low, paddr[1:0] is 0 (_02607_)
# and paddr[3] (net1319) is set. net1345 is pwrite.
eco_overrun_upper_n	nand	_02292_ _02293_
eco_overrun_upper	nor	eco_overrun_upper_n net1318
eco_overrun_lower	and	_02607_ net1319
eco_overrun_address_n	nand	eco_overrun_upper eco_overrun_lower
eco_refusal_write_n	nand	eco_overrun_address_n net1345
eco_refusal_write	inv	eco_refusal_write_n
pin	_12667_	B	eco_refusal_write
pin	_12677_	A1	eco_refusal_write_n

# ID revision 2: bit 0 drops and bit 1 joins the ID word's load term (_08030_)
eco_prdata_next0	andnot	_08038_ _08030_
pin	u_apb_regs.apb_prdata[0]$_DFFE_PP0P_	D	eco_prdata_next0
eco_prdata_next1	or	_08042_ _08030_
pin	u_apb_regs.apb_prdata[1]$_DFFE_PP0P_	D	eco_prdata_next1
