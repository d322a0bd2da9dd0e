# Correlator top, shared by both speed grades: files, memories, ports, crossings, faults
design = "design.json"
patience = 4

[files]
synth = "build/lpc_top/synth.v"
def = "build/lpc_top/final.def"
gds = "build/lpc_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Drivers and loads of every port. The budget binds the ports that the
# specification leaves to the project, and every port in mode shift, at the
# tightest of the specification's budgets.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Register handshake between pclk and clk: request, acknowledge, busy and the
# table's ready state each pass two flops in the receiving domain
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.main_ack", "u_apb_bridge.main_busy", "u_apb_regs.hs_req", "u_rep_table.clear_count[6]"]
reason = "four-phase request and acknowledge levels, the main side's busy level and the end of the table clear"

# Address, data and direction of a request, held without reset while the
# request level is high, and copied in clk once the synchronized request is seen
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hs_write", "u_apb_regs.hs_wdata", "u_apb_regs.hs_addr"]
to = ["u_apb_bridge.write", "u_apb_bridge.wdata", "u_apb_bridge.addr"]
reason = "held request fields, taken in clk only after the synchronized request rises"

# Read data, held without reset while the acknowledge level is high, and taken
# in pclk once the synchronized acknowledge is seen
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.main_rdata"]
to = ["u_apb_regs.apb_prdata"]
reason = "held read data, taken in pclk only after the synchronized acknowledge rises"

# Reset pins into their synchronizers, and the APB domain's reset state into
# the main domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.held", "u_main_reset.meta"]
modes = ["func"]
reason = "asynchronous main reset, released through two flops on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.held", "u_apb_reset.meta"]
modes = ["func"]
reason = "asynchronous APB reset, released through two flops on pclk"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.held"]
modes = ["func"]
reason = "the APB domain's reset state, which the main domain reads through two flops"

# APB3 slave ports that carry nothing that the register map uses
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has bits above 17, so writes to them are ignored; the slave takes a transfer from psel in its setup cycle and follows its own state, so penable adds nothing"

# Faults that the bench must catch
[[fault]]
patch = "tests/cases/fault_cordic_angle.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_lag_negate.patch"
fails = "bench"

# Clock gates left closed in reset show only from a random start, and an SRAM
# that ignores scan_mode only in the bench's scan run
[[fault]]
patch = "tests/cases/bench_gate_force_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_lag_bank_scan.patch"
fails = "bench"

# The proof that unwrap's SUM case match mutant is equivalent at the ports
# must fail once the valid bit in SUM reads an input that can change
[[fault]]
patch = "tests/cases/bench_proof_unwrap_input.patch"
command = "tests/proofs/run.sh unwrap_sum_match"
says = "FAIL  unwrap_sum_match"

# Faults of the OVERRUN clear, which the default mutant draw does not reach
[[fault]]
patch = "tests/cases/fault_overrun_cut_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_overrun_no_clear.patch"
fails = "bench"

# Faults of the clip flag: its restart at the end of an integration lost,
# the header taking the other parity's flag, and -2047 taken as full scale
[[fault]]
patch = "tests/cases/fault_clip_restart.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_clip_parity.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_clip_near.patch"
fails = "bench"

# Samples that arrive while scan_mode is 1 never reach the partitions' buffers
[[extra_bench]]
top = "lpc_top_scan_tb"
files = ["tb/lpc_ref_pkg.sv", "tests/extra/lpc_top_scan_tb.sv"]
plusargs = ["+test=scan"]

# Clock gates held open. The bench sees only the ports, so the gating check
# must name each one; the result gates are held open in partition 0's path alone.
[[fault]]
patch = "tests/cases/fault_gate_in.patch"
command = "make check-gating"
says = "FAIL gen_result[0].u_in_gate"

[[fault]]
patch = "tests/cases/fault_gate_data.patch"
command = "make check-gating"
says = "FAIL gen_result[0].u_peak_search.u_data_gate"

[[fault]]
patch = "tests/cases/fault_gate_rotate.patch"
command = "make check-gating"
says = "FAIL u_cordic.u_rotate_gate"

[[fault]]
patch = "tests/cases/fault_gate_work.patch"
command = "make check-gating"
says = "FAIL u_unwrap.u_work_gate"

[[fault]]
patch = "tests/cases/fault_gate_fifo.patch"
command = "make check-gating"
says = "FAIL u_record_out.u_fifo_gate"

[[fault]]
patch = "tests/cases/fault_gate_good.patch"
command = "make check-gating"
says = "FAIL u_seg_reader.u_good_gate"

[[fault]]
patch = "tests/cases/fault_gate_read.patch"
command = "make check-gating"
says = "FAIL u_seg_reader.u_read_gate"

[[fault]]
patch = "tests/cases/fault_gate_west.patch"
command = "make check-gating"
says = "FAIL u_rx_in.u_west_gate"

[[fault]]
patch = "tests/cases/fault_gate_east.patch"
command = "make check-gating"
says = "FAIL u_rx_in.u_east_gate"

[[fault]]
patch = "tests/cases/fault_gate_sample.patch"
command = "make check-gating"
says = "FAIL u_sequencer.u_sample_gate"

[[fault]]
patch = "tests/cases/fault_gate_fetch.patch"
command = "make check-gating"
says = "FAIL u_sequencer.u_fetch_gate"

[[fault]]
patch = "tests/cases/fault_gate_chip.patch"
command = "make check-gating"
says = "FAIL u_probe_gen.u_chip_gate"

[[fault]]
patch = "tests/cases/fault_gate_pack.patch"
command = "make check-gating"
says = "FAIL u_probe_hist.u_chip_gate"

[[fault]]
patch = "tests/cases/fault_gate_stage.patch"
command = "make check-gating"
says = "FAIL u_seg_reader.u_stage_gate"

[[fault]]
patch = "tests/cases/fault_gate_table.patch"
command = "make check-gating"
says = "FAIL u_rep_table.u_read_gate"
