diff --git a/model/README.rst b/model/README.rst
index 02e6e97..d2df377 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -7,7 +7,9 @@ rather than cycles. Given the received samples, the settings in force for
 each integration and how far each record walk got before the host let it
 be cut, it gives the correlation sums, the peak and phase of every
 repeater, the unwrapped table after each integration and every beat on the
-record stream. It needs Python 3.11 and NumPy.
+record stream. Each integration's clip flag, which its header carries, is
+taken from the samples as given, before the block's clip of -2048 to -2047.
+It needs Python 3.11 and NumPy.
 
 Both tops are modelled. A ``Level`` holds what sets one apart: the number of
 repeaters, the history depth in words, the delay cap and the ``ID`` value.
@@ -101,6 +103,10 @@ and corners, the probe against a plain shift register, the correlation
 against the document's loop, the accumulator bound at 64 blocks of full
 scale, the unwrap rules, the record formats and the packet checker, which
 must report the altered beat in ``tests/cases/model_corrupt_packet.txt``.
+The clip flag is checked for full scale on I and on Q at both ends of the
+range, for -2047, for the first and last sample of an integration's blocks
+and the samples just outside them, for a restart after a flagged
+integration, for a cut walk and for a disabled integration.
 They also check which transfers fail with ``apb_pslverr`` and the order of
 a clear of ``OVERRUN`` against a cut, a header and the saturation. For each
 level the cap test derives the history bound (the largest delay whose
diff --git a/model/lpc_model.py b/model/lpc_model.py
index 7893b4f..a579cfd 100644
--- a/model/lpc_model.py
+++ b/model/lpc_model.py
@@ -19,6 +19,7 @@ HISTORY_WORDS = 2048
 DELAY_MIN = 512
 DELAY_MAX = 261_500
 SAMPLE_MIN = -2047
+FULL_SCALE = (-2048, 2047)
 ACC_BITS = 26
 CORDIC_STEPS = 16
 CORDIC_BITS = 28
@@ -28,7 +29,7 @@ UNWRAP_BITS = 24
 SEQ_BITS = 14
 OVERRUN_MAX = 0xFFFF
 BOUNDARY_SAMPLES = 216
-ID_VALUE = 0x4C504302
+ID_VALUE = 0x4C504303
 ID_REVISION = ID_VALUE & 0xF
 
 ATAN_TABLE = tuple(
@@ -66,7 +67,7 @@ class Level:
 
 
 LPC_TOP = Level("lpc_top")
-LPC_TOP_R32 = Level("lpc_top_r32", repeaters=32, history_words=1024, delay_max=130_400, id_value=0x4C504312)
+LPC_TOP_R32 = Level("lpc_top_r32", repeaters=32, history_words=1024, delay_max=130_400, id_value=0x4C504313)
 LEVELS = {level.name: level for level in (LPC_TOP, LPC_TOP_R32)}
 
 
@@ -118,6 +119,12 @@ def to_signed(value, bits):
     return value - (1 << bits) if value >> (bits - 1) else value
 
 
+def clip_flag(rx_i, rx_q, first_block, blocks):
+    """Clip flag of an integration: an input of its blocks at -2048 or +2047, on I or Q, before clip_samples."""
+    span = slice(first_block * BLOCK_SAMPLES, (first_block + blocks) * BLOCK_SAMPLES)
+    return bool(np.isin(rx_i[span], FULL_SCALE).any() or np.isin(rx_q[span], FULL_SCALE).any())
+
+
 def clip_samples(values):
     values = np.asarray(values, dtype=np.int64)
     if values.size and (values.min() < -2048 or values.max() > 2047):
@@ -230,8 +237,9 @@ def unwrap(entry, phase, in_use, result_invalid):
 
 # Records
 
-def header_beat(seq, overrun, nrep):
-    return (0b10 << 30) | ((seq & 0x3FFF) << 16) | ((min(overrun, OVERRUN_MAX) & 0xFF) << 8) | (nrep & 0x7F)
+def header_beat(seq, overrun, nrep, clip=False):
+    overrun_bits = (min(overrun, OVERRUN_MAX) & 0xFF) << 8
+    return (0b10 << 30) | ((seq & 0x3FFF) << 16) | overrun_bits | (int(clip) << 7) | (nrep & 0x7F)
 
 
 def span_beat(far, flagged, difference):
@@ -242,9 +250,9 @@ def abort_beat(seq):
     return (0b11 << 30) | ((seq & 0x3FFF) << 16)
 
 
-def packet_beats(seq, overrun, nrep, table):
+def packet_beats(seq, overrun, nrep, table, clip=False):
     """Beats of a whole packet as (tdata, tlast) pairs."""
-    beats = [(header_beat(seq, overrun, nrep), nrep == 1)]
+    beats = [(header_beat(seq, overrun, nrep, clip), nrep == 1)]
     for far in range(1, nrep):
         flagged = not (table[far].valid and table[far - 1].valid)
         difference = (table[far].phase - table[far - 1].phase) & 0xFFFFFF
@@ -257,7 +265,7 @@ def describe_beat(tdata):
     if kind == 0b10:
         text = f"header seq {(tdata >> 16) & 0x3FFF} overrun {(tdata >> 8) & 0xFF} N {tdata & 0x7F}"
         if tdata & 0x80:
-            text += " (bit 7 set)"
+            text += " clipped"
         return text
     if kind == 0b11:
         text = f"abort seq {(tdata >> 16) & 0x3FFF}"
@@ -390,6 +398,7 @@ class Integration:
     number: int
     settings: Settings
     first_block: int
+    clip: bool = False
     results: list = field(default_factory=list)
     table: list = field(default_factory=list)
     beats: list = field(default_factory=list)
@@ -423,8 +432,10 @@ def run_model(rx_i, rx_q, settings, host=None, lags=LAGS, clears=None):
             raise ValueError(f"integration {number} has no walk for a clear to meet")
         if place == "cut" and host.get(number) is None:
             raise ValueError(f"integration {number}: a walk that is not cut has no cut for a clear to meet")
-    rx_i = clip_samples(rx_i)
-    rx_q = clip_samples(rx_q)
+    raw_i = np.asarray(rx_i, dtype=np.int64)
+    raw_q = np.asarray(rx_q, dtype=np.int64)
+    rx_i = clip_samples(raw_i)
+    rx_q = clip_samples(raw_q)
     chips = probe_chips(len(rx_i) // 2 + 1)
     starts = start_blocks(settings)
     level = settings[0].level if settings else LPC_TOP
@@ -433,7 +444,8 @@ def run_model(rx_i, rx_q, settings, host=None, lags=LAGS, clears=None):
     integrations = []
 
     for number, in_force in enumerate(settings):
-        record = Integration(number, in_force, starts[number])
+        clip = clip_flag(raw_i, raw_q, starts[number], in_force.intblk)
+        record = Integration(number, in_force, starts[number], clip)
 
         for repeater in range(level.repeaters):
             acc_i, acc_q, invalid = correlate(
@@ -450,7 +462,7 @@ def run_model(rx_i, rx_q, settings, host=None, lags=LAGS, clears=None):
         if place == "before":
             overrun.step(clear=True)
         if in_force.enable:
-            whole = packet_beats(number, overrun.value, in_force.nrep, table)
+            whole = packet_beats(number, overrun.value, in_force.nrep, table, clip)
             if place == "walk":
                 overrun.step(clear=True)
             offered = host.get(number)
@@ -696,7 +708,7 @@ def write_expected(out, run):
         out.write(
             f"# integration {integration.number}: enable {int(integration.settings.enable)} "
             f"N {integration.settings.nrep} INT_BLOCKS {integration.settings.intblk} "
-            f"first block {integration.first_block}, walk {integration.walk}\n"
+            f"first block {integration.first_block}, clip {int(integration.clip)}, walk {integration.walk}\n"
         )
         for beat in integration.beats:
             out.write(f"{beat.line()}  # {describe_beat(beat.tdata)}\n")
diff --git a/rtl/top/apb_regs.sv b/rtl/top/apb_regs.sv
index 795b70a..abdb012 100644
--- a/rtl/top/apb_regs.sv
+++ b/rtl/top/apb_regs.sv
@@ -7,7 +7,7 @@
 // cut a transfer but never change one.
 
 module apb_regs #(
-    parameter logic [31:0] ID_VALUE = 32'h4C50_4302,
+    parameter logic [31:0] ID_VALUE = 32'h4C50_4303,
     parameter int REPEATERS = 64,
     parameter int DELAY_MAX = 261500
 ) (
diff --git a/rtl/top/lpc_top.sv b/rtl/top/lpc_top.sv
index 5daf73a..062df3e 100644
--- a/rtl/top/lpc_top.sv
+++ b/rtl/top/lpc_top.sv
@@ -80,6 +80,7 @@ module lpc_top (
 
     // Samples
     logic        smp_strobe;
+    logic        smp_clip;
     logic        block_begin;
     logic        sample_even;
     logic        west_valid;
@@ -98,6 +99,7 @@ module lpc_top (
         .rx_q        (rx_q),
         .block_begin (block_begin),
         .smp_strobe  (smp_strobe),
+        .smp_clip    (smp_clip),
         .west_valid  (west_valid),
         .west_data   (west_data),
         .west_first  (west_first),
@@ -126,6 +128,7 @@ module lpc_top (
     logic        ctx_enable;
     logic [6:0]  ctx_nrep;
     logic [13:0] ctx_seq;
+    logic [1:0]  int_clip;
     logic        force_enable;
     logic [6:0]  force_nrep;
     logic [6:0]  force_intblk;
@@ -138,6 +141,7 @@ module lpc_top (
         .rst_n          (main_rst_n),
         .test_en        (gate_force),
         .smp_strobe     (smp_strobe),
+        .smp_clip       (smp_clip),
         .block_begin    (block_begin),
         .sample_even    (sample_even),
         .cfg_enable     (cfg_enable),
@@ -159,6 +163,7 @@ module lpc_top (
         .ctx_enable     (ctx_enable),
         .ctx_nrep       (ctx_nrep),
         .ctx_seq        (ctx_seq),
+        .int_clip       (int_clip),
         .force_enable   (force_enable),
         .force_nrep     (force_nrep),
         .force_intblk   (force_intblk),
@@ -512,6 +517,7 @@ module lpc_top (
         .walk_enable   (walk_enable),
         .walk_nrep     (walk_nrep),
         .walk_seq      (walk_seq),
+        .int_clip      (int_clip),
         .cut_request   (cut_request),
         .cut_done      (cut_done),
         .rec_req       (rec_req),
diff --git a/rtl/top/lpc_top_r32.sv b/rtl/top/lpc_top_r32.sv
index 5776468..3483ff7 100644
--- a/rtl/top/lpc_top_r32.sv
+++ b/rtl/top/lpc_top_r32.sv
@@ -47,7 +47,7 @@ module lpc_top_r32 (
     localparam int REPEATERS = 16 * PARTS;
     localparam int REP_BITS = $clog2(REPEATERS);
     localparam int HIST_ADDR_BITS = 8;
-    localparam logic [31:0] ID_VALUE = 32'h4C50_4312;
+    localparam logic [31:0] ID_VALUE = 32'h4C50_4313;
     localparam int DELAY_MAX = 130400;
 
     // Chains are stitched after placement
@@ -90,6 +90,7 @@ module lpc_top_r32 (
 
     // Samples
     logic        smp_strobe;
+    logic        smp_clip;
     logic        block_begin;
     logic        sample_even;
     logic        west_valid;
@@ -108,6 +109,7 @@ module lpc_top_r32 (
         .rx_q        (rx_q),
         .block_begin (block_begin),
         .smp_strobe  (smp_strobe),
+        .smp_clip    (smp_clip),
         .west_valid  (west_valid),
         .west_data   (west_data),
         .west_first  (west_first),
@@ -136,6 +138,7 @@ module lpc_top_r32 (
     logic        ctx_enable;
     logic [6:0]  ctx_nrep;
     logic [13:0] ctx_seq;
+    logic [1:0]  int_clip;
     logic        force_enable;
     logic [6:0]  force_nrep;
     logic [6:0]  force_intblk;
@@ -149,6 +152,7 @@ module lpc_top_r32 (
         .rst_n          (main_rst_n),
         .test_en        (gate_force),
         .smp_strobe     (smp_strobe),
+        .smp_clip       (smp_clip),
         .block_begin    (block_begin),
         .sample_even    (sample_even),
         .cfg_enable     (cfg_enable),
@@ -170,6 +174,7 @@ module lpc_top_r32 (
         .ctx_enable     (ctx_enable),
         .ctx_nrep       (ctx_nrep),
         .ctx_seq        (ctx_seq),
+        .int_clip       (int_clip),
         .force_enable   (force_enable),
         .force_nrep     (force_nrep),
         .force_intblk   (force_intblk),
@@ -490,6 +495,7 @@ module lpc_top_r32 (
         .walk_enable   (walk_enable),
         .walk_nrep     (walk_nrep),
         .walk_seq      (walk_seq),
+        .int_clip      (int_clip),
         .cut_request   (cut_request),
         .cut_done      (cut_done),
         .rec_req       (rec_req),
diff --git a/rtl/top/record_out.sv b/rtl/top/record_out.sv
index 175a966..e42ddd7 100644
--- a/rtl/top/record_out.sv
+++ b/rtl/top/record_out.sv
@@ -14,6 +14,7 @@ module record_out (
     input  logic        walk_enable,
     input  logic [6:0]  walk_nrep,
     input  logic [13:0] walk_seq,
+    input  logic [1:0]  int_clip,
     input  logic        cut_request,
     output logic        cut_done,
 
@@ -213,7 +214,7 @@ module record_out (
             m_axis_tlast <= 1'b0;
         end else if (start) begin
             m_axis_tvalid <= 1'b1;
-            m_axis_tdata <= {2'b10, pending_seq, overrun[7:0], 1'b0, pending_nrep};
+            m_axis_tdata <= {2'b10, pending_seq, overrun[7:0], int_clip[pending_seq[0]], pending_nrep};
             m_axis_tlast <= (pending_nrep <= 7'd1);
         end else if (send_span) begin
             m_axis_tvalid <= 1'b1;
diff --git a/rtl/top/rx_in.sv b/rtl/top/rx_in.sv
index 6d8be3a..bf19540 100644
--- a/rtl/top/rx_in.sv
+++ b/rtl/top/rx_in.sv
@@ -11,6 +11,7 @@ module rx_in (
 
     input  logic        block_begin,
     output logic        smp_strobe,
+    output logic        smp_clip,
 
     output logic        west_valid,
     output logic [23:0] west_data,
@@ -39,6 +40,9 @@ module rx_in (
 
     assign smp_strobe = in_valid;
 
+    // Full scale on I or Q, before the clip below
+    assign smp_clip = in_valid && (in_i == 12'h7FF || in_i == 12'h800 || in_q == 12'h7FF || in_q == 12'h800);
+
     // Clip -2048 so that every sample can be negated
     logic [11:0] clipped_i;
     logic [11:0] clipped_q;
diff --git a/rtl/top/sequencer.sv b/rtl/top/sequencer.sv
index ad4d993..a82ed50 100644
--- a/rtl/top/sequencer.sv
+++ b/rtl/top/sequencer.sv
@@ -3,7 +3,8 @@
 // the pin register, and send ctl_start with sample 255 of every block through
 // one spine register per side, as deep as the sample path. A slot timer started
 // by each block asks the segment reader for every slot's segment, and at the
-// integration boundary the staged settings move into force.
+// integration boundary the staged settings move into force. We also keep
+// each integration's clip flag for its record header.
 
 module sequencer #(
     parameter int LAGS = 32,
@@ -14,6 +15,7 @@ module sequencer #(
     input  logic        test_en,
 
     input  logic        smp_strobe,
+    input  logic        smp_clip,
     output logic        block_begin,
     output logic        sample_even,
 
@@ -39,6 +41,7 @@ module sequencer #(
     output logic        ctx_enable,
     output logic [6:0]  ctx_nrep,
     output logic [13:0] ctx_seq,
+    output logic [1:0]  int_clip,
 
     output logic        force_enable,
     output logic [6:0]  force_nrep,
@@ -173,6 +176,33 @@ module sequencer #(
         end
     end
 
+    // Clip flag of the integration under way
+    // ctx_valid follows the integration's last sample by one cycle, so a
+    // sample in that cycle already belongs to the next integration.
+    logic clip_any;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clip_any <= 1'b0;
+        end else begin
+            clip_any <= smp_clip || (clip_any && !ctx_valid);
+        end
+    end
+
+    // Clip flags of the last two integrations, by sequence parity
+    // Two are enough, because a walk that has not started by the next
+    // integration's first result is cut, and that result comes about 4,770
+    // cycles before the integration after that can end at INT_BLOCKS = 1.
+    // So every header is formed, or its packet dropped, before its slot is
+    // written again.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            int_clip <= '0;
+        end else if (ctx_valid) begin
+            int_clip[ctx_seq[0]] <= clip_any;
+        end
+    end
+
     // Block under processing
     logic [9:0] proc_block;
     logic       proc_old;
diff --git a/tb/lpc_ref_pkg.sv b/tb/lpc_ref_pkg.sv
index 2263211..42139ad 100644
--- a/tb/lpc_ref_pkg.sv
+++ b/tb/lpc_ref_pkg.sv
@@ -12,13 +12,13 @@ package lpc_ref_pkg;
   localparam int REPEATERS = 32;
   localparam int SCAN_CHAINS = 12;
   localparam int MAX_DELAY = 130400;
-  localparam logic [31:0] ID_VALUE = 32'h4C50_4312;
+  localparam logic [31:0] ID_VALUE = 32'h4C50_4313;
   localparam logic [31:0] STATUS_RESET = 32'h0040_2000;
 `else
   localparam int REPEATERS = 64;
   localparam int SCAN_CHAINS = 20;
   localparam int MAX_DELAY = 261500;
-  localparam logic [31:0] ID_VALUE = 32'h4C50_4302;
+  localparam logic [31:0] ID_VALUE = 32'h4C50_4303;
   localparam logic [31:0] STATUS_RESET = 32'h0040_4000;
 `endif
 
@@ -59,6 +59,11 @@ package lpc_ref_pkg;
     return value;
   endfunction
 
+  // Either end of the 12-bit range sets the integration's clip flag
+  function automatic bit full_scale(int value);
+    return value == 2047 || value == -2048;
+  endfunction
+
   // The block's own clip, so every sample can be negated
   function automatic int clip_input(int value);
     return (value == -2048) ? -2047 : value;
@@ -143,8 +148,8 @@ package lpc_ref_pkg;
 
   // Record beats
 
-  function automatic logic [31:0] header_beat(int number, int overrun, int count);
-    return {2'b10, 14'(number), 8'(overrun), 1'b0, 7'(count)};
+  function automatic logic [31:0] header_beat(int number, int overrun, logic clip, int count);
+    return {2'b10, 14'(number), 8'(overrun), clip, 7'(count)};
   endfunction
 
   function automatic logic [31:0] span_beat(int far, logic flagged, logic [23:0] difference);
diff --git a/tb/lpc_tb.sv b/tb/lpc_tb.sv
index edd3f53..27e034d 100644
--- a/tb/lpc_tb.sv
+++ b/tb/lpc_tb.sv
@@ -193,6 +193,7 @@ module lpc_tb;
   int int_first [MAX_INT];
   int int_delay [MAX_INT][REPEATERS];
   bit int_done [MAX_INT];
+  bit int_clip [MAX_INT];
   longint boundary_cyc = -1000000;
 
   // Staged registers as written
@@ -238,6 +239,19 @@ module lpc_tb;
   longint plain_i [REPEATERS][LAGS];
   longint plain_q [REPEATERS][LAGS];
 
+  // Full-scale samples that a run places itself, by sample number. The
+  // periodic rails of make_sample stay out of the quiet window.
+  int forced_i [int];
+  int forced_q [int];
+  int quiet_from = 0;
+  int quiet_to = 0;
+
+  // Clip flag cases: integration, flag its header must carry, and what it shows
+  int clip_case_int [$];
+  bit clip_case_flag [$];
+  string clip_case_name [$];
+  bit header_matched [MAX_INT];
+
   // Record plan per integration
   int plan_kind [MAX_INT];
   int plan_accept [MAX_INT];
@@ -254,6 +268,7 @@ module lpc_tb;
   class expected_packet;
     int index;
     int count;
+    bit clip;
     logic [31:0] spans [$];
   endclass
 
@@ -384,6 +399,13 @@ module lpc_tb;
     host_hold = 1'b0;
     host_every = 1;
     anchors.delete();
+    forced_i.delete();
+    forced_q.delete();
+    quiet_from = 0;
+    quiet_to = 0;
+    clip_case_int.delete();
+    clip_case_flag.delete();
+    clip_case_name.delete();
     checker_reset();
   endfunction
 
@@ -524,10 +546,12 @@ module lpc_tb;
       valid_after[index][r] = table_valid[r];
     end
     int_done[index] = 1'b1;
+    int_clip[index] = integration_clip(index);
     if (int_en[index]) begin
       packet = new();
       packet.index = index;
       packet.count = int_n[index];
+      packet.clip = int_clip[index];
       for (int r = 1; r < int_n[index]; r++) begin
         logic flagged;
         flagged = !(table_valid[r] && table_valid[r - 1]);
@@ -537,6 +561,14 @@ module lpc_tb;
     end
   endfunction
 
+  // Any input sample of the integration's blocks at either end of the range
+  function automatic bit integration_clip(int index);
+    for (int t = BLOCK * int_first[index]; t < BLOCK * (last_block(index) + 1); t++)
+      if (full_scale(sample_i[t]) || full_scale(sample_q[t]))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   // A window that changes no phase would test nothing
   function automatic void hold_check(int r, logic [15:0] phase);
     longint lag_i [LAGS];
@@ -581,14 +613,20 @@ module lpc_tb;
     value_q = clip12($rtoi(sum_q + ((sum_q >= 0.0) ? 0.5 : -0.5)) + noise_q);
 
     // A few samples at the rails, so the input clip is exercised
-    if (t % 1021 == 13)
-      value_i = -2048;
-    if (t % 1031 == 41)
-      value_q = -2048;
-    if (t % 1009 == 70) begin
-      value_i = 2047;
-      value_q = -2047;
+    if (t < quiet_from || t >= quiet_to) begin
+      if (t % 1021 == 13)
+        value_i = -2048;
+      if (t % 1031 == 41)
+        value_q = -2048;
+      if (t % 1009 == 70) begin
+        value_i = 2047;
+        value_q = -2047;
+      end
     end
+    if (forced_i.exists(t))
+      value_i = forced_i[t];
+    if (forced_q.exists(t))
+      value_q = forced_q[t];
   endfunction
 
   // Samples
@@ -709,6 +747,7 @@ module lpc_tb;
     for (int i = 0; i < MAX_INT; i++) begin
       received[i] = 1'b0;
       received_spans[i] = 0;
+      header_matched[i] = 1'b0;
     end
   endfunction
 
@@ -742,8 +781,8 @@ module lpc_tb;
 
   function automatic string beat_text(logic [31:0] beat, logic last);
     if (beat[31:30] == 2'b10)
-      return $sformatf("%h (header seq %0d overrun %0d N %0d) last %b", beat, beat[29:16], beat[15:8],
-                       beat[6:0], last);
+      return $sformatf("%h (header seq %0d overrun %0d clip %b N %0d) last %b", beat, beat[29:16], beat[15:8],
+                       beat[7], beat[6:0], last);
     if (beat[31:30] == 2'b11)
       return $sformatf("%h (abort seq %0d) last %b", beat, beat[29:16], last);
     return $sformatf("%h (span %0d flag %b diff %h) last %b", beat, beat[29:24], beat[30], beat[23:0],
@@ -777,7 +816,8 @@ module lpc_tb;
       expected_last = 1'b1;
     end else if (kind == PLAN_OPEN) begin
       if (beat_index == 0)
-        expected = header_beat(current.index, header_overrun(current.index, beat_first_cyc), current.count);
+        expected = header_beat(current.index, header_overrun(current.index, beat_first_cyc), current.clip,
+                               current.count);
       else if (beat_index <= current.spans.size())
         expected = current.spans[beat_index - 1];
       else
@@ -787,7 +827,8 @@ module lpc_tb;
         plan_kind[current.index] = PLAN_COMPLETE;
     end else begin
       if (beat_index == 0)
-        expected = header_beat(current.index, header_overrun(current.index, beat_first_cyc), current.count);
+        expected = header_beat(current.index, header_overrun(current.index, beat_first_cyc), current.clip,
+                               current.count);
       else if (beat_index <= current.spans.size())
         expected = current.spans[beat_index - 1];
       else
@@ -799,6 +840,8 @@ module lpc_tb;
                      beat_text(beat, last), beat_text(expected, expected_last)));
       packet_bad = 1'b1;
     end
+    if (beat_index == 0 && beat === expected && last === expected_last)
+      header_matched[current.index] = 1'b1;
     beat_index++;
     if (beat[31:30] == 2'b00 || beat[31:30] == 2'b01)
       received_spans[current.index]++;
@@ -1322,6 +1365,39 @@ module lpc_tb;
 
   // Stimulus presets
 
+  function automatic void set_sample_i(int t, int value);
+    forced_i[t] = value;
+  endfunction
+
+  function automatic void set_sample_q(int t, int value);
+    forced_q[t] = value;
+  endfunction
+
+  // Clip flag cases
+
+  function automatic void clip_case(int index, bit flag, string name);
+    clip_case_int.push_back(index);
+    clip_case_flag.push_back(flag);
+    clip_case_name.push_back(name);
+  endfunction
+
+  // The samples must give each case its flag, and its header must have been
+  // accepted as expected
+  function automatic void check_clip_cases();
+    foreach (clip_case_int[k]) begin
+      int index;
+      index = clip_case_int[k];
+      if (!int_done[index] || int_clip[index] != clip_case_flag[k])
+        bench_error($sformatf("clip case '%s': integration %0d does not have flag %b", clip_case_name[k], index,
+                              clip_case_flag[k]));
+      else if (!header_matched[index])
+        fail($sformatf("clip case '%s': no header of integration %0d with flag %b", clip_case_name[k], index,
+                       clip_case_flag[k]));
+      else
+        $display("clip case '%s': integration %0d, flag %b", clip_case_name[k], index, clip_case_flag[k]);
+    end
+  endfunction
+
   function automatic void set_signal(int r, int delay, int offset, int amp, real start, real step);
     true_delay[r] = delay + offset;
     amplitude[r] = amp;
@@ -1450,6 +1526,24 @@ module lpc_tb;
     reset_both_at_start();
     setup_epoch(1'b1, REPEATERS, 2, delays);
 
+    // Clip flags at the ends of integrations of several blocks: 1 holds blocks
+    // 64 and 65, 2 blocks 66 to 68, 3 block 69, 4 blocks 70 and 71, 5
+    // (disabled) block 72 and 6 blocks 73 and 74
+    quiet_from = BLOCK * 64;
+    quiet_to = BLOCK * 75;
+    set_sample_i(BLOCK * 64, -2048);
+    clip_case(1, 1'b1, "first sample of two blocks");
+    set_sample_q(BLOCK * 69 - 1, 2047);
+    clip_case(2, 1'b1, "last sample of three blocks");
+    set_sample_i(BLOCK * 69 + 30, -2047);
+    set_sample_q(BLOCK * 69 + 31, -2047);
+    clip_case(3, 1'b0, "one block, full scale in the samples before and after it");
+    set_sample_q(BLOCK * 70, -2048);
+    clip_case(4, 1'b1, "first sample of two blocks, after an unflagged integration");
+    set_sample_i(BLOCK * 72 + 128, 2047);
+    set_sample_q(BLOCK * 72 + 129, 2047);
+    clip_case(6, 1'b0, "none, after a disabled integration with full scale");
+
     // Mid-integration 1 (blocks 64, 65): half the repeaters and 3 blocks from
     // integration 2, which still gives N - 1 span records for integration 1
     wait_sample(BLOCK * 65 + 100);
@@ -1492,6 +1586,7 @@ module lpc_tb;
     for (int i = 1; i <= 6; i++)
       $display("integration %0d: enable %0d, N %0d, %0d blocks, %0d span records", i, int_en[i], int_n[i],
                int_ib[i], received_spans[i]);
+    check_clip_cases();
   endtask
 
   // Integration k >= 1 holds blocks 62 + 2k and 63 + 2k. Its walk may run
@@ -2254,6 +2349,37 @@ module lpc_tb;
     reset_both_at_start();
     setup_epoch(1'b1, REPEATERS, 1, delays);
 
+    // Clip flags of integrations 1 to 9 (block 63 + k each), with no other
+    // full-scale sample from block 64 to block 74. Header 3 waits on tready
+    // while integration 5, of the same parity, ends without a flag.
+    quiet_from = BLOCK * 64;
+    quiet_to = BLOCK * 75;
+    set_sample_i(BLOCK * 64 + 100, 2047);
+    clip_case(1, 1'b1, "I at +2047 alone");
+    set_sample_q(BLOCK * 65 + 37, 2047);
+    clip_case(2, 1'b1, "Q at +2047 alone");
+    set_sample_i(BLOCK * 66 + 200, -2048);
+    clip_case(3, 1'b1, "I at -2048 alone, header held and walk cut");
+    set_sample_i(BLOCK * 67 + 10, 2047);
+    set_sample_q(BLOCK * 67 + 11, -2048);
+
+    // Integrations 4 and 5 are skipped
+    set_sample_q(BLOCK * 69 + 128, -2048);
+    clip_case(6, 1'b1, "Q at -2048 alone");
+    set_sample_i(BLOCK * 70 + 5, 2047);
+    set_sample_q(BLOCK * 70 + 90, 2047);
+    set_sample_i(BLOCK * 70 + 180, -2048);
+    set_sample_q(BLOCK * 70 + 180, -2048);
+    set_sample_q(BLOCK * 71 - 1, -2048);
+    clip_case(7, 1'b1, "several, the last in the last sample");
+    set_sample_i(BLOCK * 71 + 50, -2047);
+    set_sample_q(BLOCK * 71 + 60, -2047);
+    set_sample_i(BLOCK * 71 + 70, -2047);
+    set_sample_q(BLOCK * 71 + 70, -2047);
+    clip_case(8, 1'b0, "-2047 alone after several, full scale in the samples before and after");
+    set_sample_i(BLOCK * 72, 2047);
+    clip_case(9, 1'b1, "first sample");
+
     // Walks 1 and 2 complete; walk 3 is cut behind its held header and
     // walks 4 and 5 are skipped
     wait_packets(2);
@@ -2264,6 +2390,9 @@ module lpc_tb;
     plan_kind[5] = PLAN_SKIP;
     stall_from = BLOCK * 68 - 100;
     stall_to = BLOCK * 71 - 100;
+    wait_sample(BLOCK * 69 + 20);
+    if (m_axis_tvalid !== 1'b1 || m_axis_tdata[31:30] != 2'b10 || m_axis_tdata[29:16] != 14'd3)
+      bench_error("header 3 not on offer once integration 5 has ended");
     wait_sample(BLOCK * 71 - 80);
     reg_check(A_OVERRUN);
 
@@ -2313,6 +2442,9 @@ module lpc_tb;
     for (int k = 0; k < FINE_TRIALS; k++)
       sweep_trial(1'b1, 0.0);
     check_sweep();
+    if (int_clip[5] == int_clip[3])
+      bench_error("integration 5 needs the other flag than integration 3, or header 3 waits for nothing");
+    check_clip_cases();
 
     // rst_n and the table clear hold the main domain off: writes of OVERRUN
     // fail at once
@@ -2398,7 +2530,8 @@ module lpc_tb;
     if (unwrap_step(24'h00_7F00, 16'h8100) != 24'h00_8100 || unwrap_step(24'hFF_8100, 16'h7F00) != 24'hFF_7F00
         || unwrap_step(24'h01_0000, 16'hFFF0) != 24'h00_FFF0)
       bench_error("unwrap reference");
-    if (header_beat(5, 3, 64) != 32'h8005_0340 || span_beat(63, 1'b1, 24'h123456) != 32'h7F00_0000
+    if (header_beat(5, 3, 1'b0, 64) != 32'h8005_0340 || header_beat(6, 0, 1'b1, 1) != 32'h8006_0081
+        || span_beat(63, 1'b1, 24'h123456) != 32'h7F00_0000
         || span_beat(1, 1'b0, 24'hFEDCBA) != 32'h01FE_DCBA || abort_beat(16383) != 32'hFFFF_0000)
       bench_error("record format reference");
     prbs_state = '0;
diff --git a/tests/cases/model_corrupt_packet.txt b/tests/cases/model_corrupt_packet.txt
index 98b8d8a..d6c5560 100644
--- a/tests/cases/model_corrupt_packet.txt
+++ b/tests/cases/model_corrupt_packet.txt
@@ -1,32 +1,32 @@
 # Generated by model/lpc_model.py expect tests/cases/model_small.json, then the span of integration 4 beat 3 was raised by one LSB
-# integration 0: enable 1 N 5 INT_BLOCKS 2 first block 0, walk complete
+# integration 0: enable 1 N 5 INT_BLOCKS 2 first block 0, clip 0, walk complete
 0 0 80000005 0  # header seq 0 overrun 0 N 5
 0 1 41000000 0  # span r 1 flagged
 0 2 42000000 0  # span r 2 flagged
 0 3 43000000 0  # span r 3 flagged
 0 4 44000000 1  # span r 4 flagged
-# integration 1: enable 1 N 5 INT_BLOCKS 2 first block 2, walk complete
+# integration 1: enable 1 N 5 INT_BLOCKS 2 first block 2, clip 0, walk complete
 1 0 80010005 0  # header seq 1 overrun 0 N 5
 1 1 41000000 0  # span r 1 flagged
 1 2 42000000 0  # span r 2 flagged
 1 3 43000000 0  # span r 3 flagged
 1 4 44000000 1  # span r 4 flagged
-# integration 2: enable 1 N 5 INT_BLOCKS 2 first block 4, walk cut after 3
-2 0 80020005 0  # header seq 2 overrun 0 N 5
+# integration 2: enable 1 N 5 INT_BLOCKS 2 first block 4, clip 1, walk cut after 3
+2 0 80020085 0  # header seq 2 overrun 0 N 5 clipped
 2 1 01003dc6 0  # span r 1 diff 15814
 2 2 42000000 0  # span r 2 flagged
 2 3 c0020000 1  # abort seq 2
-# integration 3: enable 1 N 1 INT_BLOCKS 2 first block 6, walk complete
+# integration 3: enable 1 N 1 INT_BLOCKS 2 first block 6, clip 0, walk complete
 3 0 80030101 1  # header seq 3 overrun 1 N 1
-# integration 4: enable 1 N 6 INT_BLOCKS 2 first block 8, walk complete
+# integration 4: enable 1 N 6 INT_BLOCKS 2 first block 8, clip 0, walk complete
 4 0 80040106 0  # header seq 4 overrun 1 N 6
 4 1 01ffd2c6 0  # span r 1 diff -11578
 4 2 02002bff 0  # span r 2 diff 11263
 4 3 03ffaae9 0  # span r 3 diff -21783
 4 4 04007fd1 0  # span r 4 diff 32721
 4 5 05ff3944 1  # span r 5 diff -50876
-# integration 5: enable 1 N 6 INT_BLOCKS 2 first block 10, walk skipped
-# integration 6: enable 1 N 6 INT_BLOCKS 2 first block 12, walk complete
+# integration 5: enable 1 N 6 INT_BLOCKS 2 first block 10, clip 0, walk skipped
+# integration 6: enable 1 N 6 INT_BLOCKS 2 first block 12, clip 0, walk complete
 6 0 80060206 0  # header seq 6 overrun 2 N 6
 6 1 01006edd 0  # span r 1 diff 28381
 6 2 02ffe7c3 0  # span r 2 diff -6205
diff --git a/tests/cases/model_xcheck_bad_expected.txt b/tests/cases/model_xcheck_bad_expected.txt
index 94ca141..15837d8 100644
--- a/tests/cases/model_xcheck_bad_expected.txt
+++ b/tests/cases/model_xcheck_bad_expected.txt
@@ -1,5 +1,5 @@
 # Generated by model/lpc_model.py stimulus from tests/model_xcheck/scenario.json, then the tlast of integration 2 beat 63 was cleared and the span of integration 4 beat 20 raised by one LSB
-1 0 80010040 0  # header seq 1 overrun 0 N 64
+1 0 800100c0 0  # header seq 1 overrun 0 N 64 clipped
 1 1 01ff90af 0  # span r 1 diff -28497
 1 2 02001389 0  # span r 2 diff 5001
 1 3 03ffb0f1 0  # span r 3 diff -20239
diff --git a/tests/extra/lpc_top_scan_tb.sv b/tests/extra/lpc_top_scan_tb.sv
index 7516431..da152e3 100644
--- a/tests/extra/lpc_top_scan_tb.sv
+++ b/tests/extra/lpc_top_scan_tb.sv
@@ -217,7 +217,7 @@ module lpc_top_scan_tb;
       expect_phase[index] = p;
       $display("integration %0d: peak lag %0d, I %0d, Q %0d, P %h", index, lag, acc_i[lag], acc_q[lag], p);
 
-      expect_beat.push_back(header_beat(index, 0, COUNT));
+      expect_beat.push_back(header_beat(index, 0, 1'b0, COUNT));
       expect_last.push_back(1'b0);
       for (int r = 1; r < COUNT; r++) begin
         expect_beat.push_back(span_beat(r, 1'b0, 24'd0));
diff --git a/tests/model/test_clip.py b/tests/model/test_clip.py
new file mode 100644
index 0000000..a5c0f8b
--- /dev/null
+++ b/tests/model/test_clip.py
@@ -0,0 +1,99 @@
+import numpy as np
+import pytest
+
+import lpc_model as model
+
+BLOCK = model.BLOCK_SAMPLES
+
+
+def quiet(blocks):
+    return np.zeros(blocks * BLOCK, dtype=np.int64), np.zeros(blocks * BLOCK, dtype=np.int64)
+
+
+@pytest.mark.parametrize(
+    "value_i, value_q, flag",
+    [(2047, 0, True), (-2048, 0, True), (0, 2047, True), (0, -2048, True), (-2047, -2047, False), (2046, 2046, False)],
+)
+def test_full_scale_on_either_input(value_i, value_q, flag):
+    rx_i, rx_q = quiet(1)
+    rx_i[100] = value_i
+    rx_q[100] = value_q
+    assert model.clip_flag(rx_i, rx_q, 0, 1) is flag
+
+
+def test_first_and_last_sample_of_the_blocks():
+    rx_i, rx_q = quiet(6)
+    rx_i[2 * BLOCK] = -2048
+    assert model.clip_flag(rx_i, rx_q, 2, 2)
+    rx_i[2 * BLOCK] = 0
+    rx_q[4 * BLOCK - 1] = 2047
+    assert model.clip_flag(rx_i, rx_q, 2, 2)
+
+
+def test_samples_just_outside_the_blocks():
+    rx_i, rx_q = quiet(6)
+    rx_i[2 * BLOCK - 1] = 2047
+    rx_q[4 * BLOCK] = -2048
+    assert not model.clip_flag(rx_i, rx_q, 2, 2)
+    assert model.clip_flag(rx_i, rx_q, 1, 1)
+    assert model.clip_flag(rx_i, rx_q, 4, 1)
+
+
+def test_header_bit_7():
+    assert model.header_beat(5, 3, 64, clip=True) == 0x800503C0
+    assert model.header_beat(5, 3, 64) == 0x80050340
+    assert model.header_beat(0x3FFF, 0xFF, 64, True) == 0xBFFFFFC0
+    assert "clipped" in model.describe_beat(model.header_beat(1, 0, 2, True))
+
+
+# Two repeaters with no signal but the raw samples; integration k is block k
+# unless the blocks are changed
+def clip_spec(raw, host=None, config=None):
+    return {
+        "seed": 4,
+        "integrations": 6,
+        "repeaters": {"amplitude_min": 0, "amplitude_max": 0},
+        "config": config or [{"integration": 0, "enable": 1, "nrep": 2, "intblk": 1, "delays": "programmed"}],
+        "raw_samples": raw,
+        "host": host or {},
+    }
+
+
+def header_flags(run):
+    return {item.number: bool(item.beats[0].tdata & 0x80) for item in run.integrations if item.beats}
+
+
+def test_each_integration_restarts_its_flag():
+    raw = [[2 * BLOCK + 5, 2047, 0], [2 * BLOCK + 9, 0, -2048], [2 * BLOCK + 200, -2048, -2048],
+           [3 * BLOCK + 7, -2047, -2047], [4 * BLOCK + 255, 1, 2047]]
+    _, run = model.run_scenario(clip_spec(raw))
+    assert [item.first_block for item in run.integrations] == [0, 1, 2, 3, 4, 5]
+    assert [item.clip for item in run.integrations] == [False, False, True, False, True, False]
+    assert header_flags(run) == {0: False, 1: False, 2: True, 3: False, 4: True, 5: False}
+
+
+def test_flag_covers_every_block_of_the_integration():
+    config = [{"integration": 0, "enable": 1, "nrep": 2, "intblk": 1, "delays": "programmed"},
+              {"integration": 1, "intblk": 3}]
+    raw = [[BLOCK, -2048, 0], [7 * BLOCK - 1, 0, 2047], [10 * BLOCK - 1, 0, 0]]
+    spec = clip_spec(raw, config=config)
+    spec["integrations"] = 4
+    _, run = model.run_scenario(spec)
+    assert [item.first_block for item in run.integrations] == [0, 1, 4, 7]
+    assert [item.clip for item in run.integrations] == [False, True, True, False]
+
+
+def test_cut_walk_keeps_its_flagged_header():
+    _, run = model.run_scenario(clip_spec([[2 * BLOCK + 30, 2047, 0]], host={"2": 1}))
+    cut = run.integrations[2].beats
+    assert cut[0].tdata & 0x80
+    assert cut[-1].tdata == model.abort_beat(2)
+    assert header_flags(run)[4] is False
+
+
+def test_disabled_integration_sends_no_flag():
+    config = [{"integration": 0, "enable": 1, "nrep": 2, "intblk": 1, "delays": "programmed"},
+              {"integration": 3, "enable": 0}, {"integration": 4, "enable": 1}]
+    _, run = model.run_scenario(clip_spec([[3 * BLOCK + 1, 2047, 2047]], config=config))
+    assert run.integrations[3].clip and run.integrations[3].beats == []
+    assert header_flags(run) == {0: False, 1: False, 2: False, 4: False, 5: False}
diff --git a/tests/model/test_registers.py b/tests/model/test_registers.py
index 9566963..db0a1cb 100644
--- a/tests/model/test_registers.py
+++ b/tests/model/test_registers.py
@@ -9,9 +9,9 @@ CASES = Path(__file__).resolve().parents[1] / "cases"
 
 
 def test_id_fields():
-    assert model.ID_VALUE == 0x4C504302
+    assert model.ID_VALUE == 0x4C504303
     assert model.ID_VALUE >> 8 == int.from_bytes(b"LPC", "big")
-    assert model.ID_REVISION == 2
+    assert model.ID_REVISION == 3
 
 
 @pytest.mark.parametrize("data", [0, 1, 0xFFFF, 0xFFFF_FFFF])
@@ -119,7 +119,7 @@ R32 = model.LPC_TOP_R32
 
 
 def test_derivative_id_fields():
-    assert R32.id_value == 0x4C504312
+    assert R32.id_value == 0x4C504313
     assert R32.id_value >> 8 == model.ID_VALUE >> 8
     assert (R32.id_product, model.LPC_TOP.id_product) == (1, 0)
     assert R32.id_value & 0xF == model.ID_REVISION
diff --git a/tests/result_unit/cases/record_out-clip.patch b/tests/result_unit/cases/record_out-clip.patch
new file mode 100644
index 0000000..96b6991
--- /dev/null
+++ b/tests/result_unit/cases/record_out-clip.patch
@@ -0,0 +1,11 @@
+--- a/record_out.sv
++++ b/record_out.sv
+@@ -214,7 +214,7 @@
+             m_axis_tlast <= 1'b0;
+         end else if (start) begin
+             m_axis_tvalid <= 1'b1;
+-            m_axis_tdata <= {2'b10, pending_seq, overrun[7:0], int_clip[pending_seq[0]], pending_nrep};
++            m_axis_tdata <= {2'b10, pending_seq, overrun[7:0], int_clip[!pending_seq[0]], pending_nrep};
+             m_axis_tlast <= (pending_nrep <= 7'd1);
+         end else if (send_span) begin
+             m_axis_tvalid <= 1'b1;
diff --git a/tests/result_unit/tb_record_out.sv b/tests/result_unit/tb_record_out.sv
index 9971688..a0f9e62 100644
--- a/tests/result_unit/tb_record_out.sv
+++ b/tests/result_unit/tb_record_out.sv
@@ -10,6 +10,7 @@ module tb_record_out;
     logic        walk_enable = 1'b0;
     logic [6:0]  walk_nrep = '0;
     logic [13:0] walk_seq = '0;
+    logic [1:0]  int_clip = '0;
     logic        cut_request = 1'b0;
     logic        cut_done;
     logic        rec_req;
@@ -166,13 +167,21 @@ module tb_record_out;
     int          aborted = 0;
     int          skipped = 0;
     logic [15:0] overrun_formed;
+    logic [1:0]  clip_formed;
     int          clear_in_forming = 0;
 
     initial held = 1'b0;
 
-    // The header carries the count of the cycle before its first offer
+    // The header carries the count of the cycle before its first offer, and
+    // the clip flag of its parity from that cycle. The flags follow a shift
+    // register of their own, which leaves the test's random draws as they were.
+    logic [15:0] clip_pattern = 16'hACE1;
+
     always @(posedge clk) begin
         overrun_formed <= overrun;
+        clip_formed <= int_clip;
+        clip_pattern <= {clip_pattern[14:0], clip_pattern[15] ^ clip_pattern[13] ^ clip_pattern[12] ^ clip_pattern[10]};
+        int_clip <= clip_pattern[1:0];
     end
 
     always @(posedge clk) begin
@@ -220,8 +229,9 @@ module tb_record_out;
                 $display("ERROR: header of walk %0d offered after its cut", current.seq);
                 errors++;
             end
-            if (beat[15:8] != overrun_formed[7:0] || beat[7] != 1'b0 || int'(beat[6:0]) != current.nrep) begin
-                $display("ERROR: header %h, overrun %h, N %0d", beat, overrun_formed, current.nrep);
+            if (beat[15:8] != overrun_formed[7:0] || beat[7] != clip_formed[beat[16]] || int'(beat[6:0]) != current.nrep) begin
+                $display("ERROR: header %h, overrun %h, clip flags %b, N %0d", beat, overrun_formed, clip_formed,
+                         current.nrep);
                 errors++;
             end
             if (overrun_formed != 16'd0 && overrun == 16'd0 && beat[15:8] != 8'd0) begin
diff --git a/tests/result_unit/tb_result_path.sv b/tests/result_unit/tb_result_path.sv
index 611ec5a..eae8682 100644
--- a/tests/result_unit/tb_result_path.sv
+++ b/tests/result_unit/tb_result_path.sv
@@ -49,6 +49,7 @@ module tb_result_path;
     logic         walk_enable;
     logic [6:0]   walk_nrep;
     logic [13:0]  walk_seq;
+    logic [1:0]   int_clip = '0;
     logic         cut_request;
     logic         cut_done;
     logic         m_axis_tvalid;
diff --git a/tests/sim/fourstate_tb.sv b/tests/sim/fourstate_tb.sv
index 1e9f615..14c44c8 100644
--- a/tests/sim/fourstate_tb.sv
+++ b/tests/sim/fourstate_tb.sv
@@ -7,12 +7,12 @@ module fourstate_tb;
 `ifdef LPC_R32
     localparam int CHAINS = 12;
     localparam int REPEATERS = 32;
-    localparam logic [31:0] ID = 32'h4C50_4312;
+    localparam logic [31:0] ID = 32'h4C50_4313;
     localparam logic [31:0] STATUS = 32'h0040_2000;
 `else
     localparam int CHAINS = 20;
     localparam int REPEATERS = 64;
-    localparam logic [31:0] ID = 32'h4C50_4302;
+    localparam logic [31:0] ID = 32'h4C50_4303;
     localparam logic [31:0] STATUS = 32'h0040_4000;
 `endif
 
diff --git a/tests/top_unit/apb_tb.sv b/tests/top_unit/apb_tb.sv
index b95d80e..89144d7 100644
--- a/tests/top_unit/apb_tb.sv
+++ b/tests/top_unit/apb_tb.sv
@@ -394,7 +394,7 @@ module apb_tb;
 
     // Register map after reset
     task automatic check_reset_values();
-        read_ok(12'h000, 32'h4C50_4302);
+        read_ok(12'h000, 32'h4C50_4303);
         expect_equal("ID wait states", 32'(last_wait), 32'd0);
         read_ok(12'h004, 32'd0);
         read_ok(12'h008, 32'd64);
@@ -539,7 +539,7 @@ module apb_tb;
                 seg_lock = 1'b0;
             end
         join
-        read_ok(12'h000, 32'h4C50_4302);
+        read_ok(12'h000, 32'h4C50_4303);
         fails_at_once(1'b0, 12'h478, 32'd0);
         fails_at_once(1'b1, 12'h018, 32'd0);
         wait_ready();
@@ -588,7 +588,7 @@ module apb_tb;
         read_ok(12'h4A0, 32'h8000_0000);
         promote(40);
         read_ok(12'h4A0, 32'd5555);
-        read_ok(12'h000, 32'h4C50_4302);
+        read_ok(12'h000, 32'h4C50_4303);
         read_ok(12'h004, 32'd1);
 
         // Both resets together in mid-transfer
diff --git a/tests/top_unit/seg_tb.sv b/tests/top_unit/seg_tb.sv
index 1ef174b..15541b9 100644
--- a/tests/top_unit/seg_tb.sv
+++ b/tests/top_unit/seg_tb.sv
@@ -60,6 +60,7 @@ module seg_tb;
 
     // Units under test
     logic         smp_strobe;
+    logic         smp_clip;
     logic         block_begin;
     logic         sample_even;
     logic         west_valid;
@@ -84,6 +85,7 @@ module seg_tb;
     logic         ctx_enable;
     logic [6:0]   ctx_nrep;
     logic [13:0]  ctx_seq;
+    logic [1:0]   int_clip;
     logic         force_enable;
     logic [6:0]   force_nrep;
     logic [6:0]   force_intblk;
@@ -122,6 +124,7 @@ module seg_tb;
         .rx_q        (rx_q),
         .block_begin (block_begin),
         .smp_strobe  (smp_strobe),
+        .smp_clip    (smp_clip),
         .west_valid  (west_valid),
         .west_data   (west_data),
         .west_first  (west_first),
@@ -138,6 +141,7 @@ module seg_tb;
         .rst_n          (rst_n),
         .test_en        (1'b0),
         .smp_strobe     (smp_strobe),
+        .smp_clip       (smp_clip),
         .block_begin    (block_begin),
         .sample_even    (sample_even),
         .cfg_enable     (cfg_enable),
@@ -159,6 +163,7 @@ module seg_tb;
         .ctx_enable     (ctx_enable),
         .ctx_nrep       (ctx_nrep),
         .ctx_seq        (ctx_seq),
+        .int_clip       (int_clip),
         .force_enable   (force_enable),
         .force_nrep     (force_nrep),
         .force_intblk   (force_intblk),
diff --git a/tests/top_unit/top_r32_smoke_tb.sv b/tests/top_unit/top_r32_smoke_tb.sv
index 7ee05c0..219324e 100644
--- a/tests/top_unit/top_r32_smoke_tb.sv
+++ b/tests/top_unit/top_r32_smoke_tb.sv
@@ -241,7 +241,7 @@ module top_r32_smoke_tb;
 
         // Values of the derivative after reset
         apb_access(1'b0, 12'h000, 32'd0, 1'b0);
-        if (read_data != 32'h4C50_4312) begin
+        if (read_data != 32'h4C50_4313) begin
             fail($sformatf("ID %h", read_data));
         end
         apb_access(1'b0, 12'h008, 32'd0, 1'b0);
