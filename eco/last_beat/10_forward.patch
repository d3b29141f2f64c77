--- a/rtl/slice_data.sv
+++ b/rtl/slice_data.sv
@@ -2,7 +2,8 @@
 // The single SRAM port reads a line as two words on consecutive edges and otherwise writes the
 // oldest buffered beat, but the write buffer takes the port before a new line once it holds two
 // beats. Lines wait in a two-line buffer for the top's grant and leave through the egress
-// register as chunk 0 then chunk 1.
+// register as chunk 0 then chunk 1. A row whose beat is still at the head of the write buffer is
+// taken from there instead of from the SRAM.
 module slice_data
   import snoop_pkg::*;
 (
@@ -128,6 +129,7 @@
   logic              ram_we;
   logic [5:0]        ram_addr;
   logic [BEAT_W-1:0] ram_rd;
+  logic [BEAT_W-1:0] ram_write_word;
   logic [4:0]        start_slot;
 
   assign start_slot = choose_pull ? pull_slot : read_slot;
@@ -151,6 +153,7 @@
     .addr(ram_addr),
     .wd(buffer_data[head_place]),
     .rd(ram_rd),
+    .write_word(ram_write_word),
     .mbist_mode(mbist_mode),
     .mbist_addr(mbist_addr),
     .mbist_write(mbist_write),
@@ -187,6 +190,19 @@
     end
   end
 
+  // Beat forwarding
+  // A line read starts only while the write buffer holds at most one beat, and no write takes the
+  // port until its second row is out, so a missing row of the line can only be the head beat, and
+  // that beat stays at the head until both rows are captured. The two captures never fall in one
+  // cycle, so one selection serves both. The beat is taken from the SRAM's write data, which is
+  // the head beat outside the memory test; the memory test holds this logic in reset.
+  logic              forward_beat;
+  logic [BEAT_W-1:0] line_word;
+
+  assign forward_beat = buffer_count != '0 && buffer_slot[head_place] == line_slot
+                     && buffer_chunk[head_place] == capture_second;
+  assign line_word = forward_beat ? ram_write_word : ram_rd;
+
   always_ff @(posedge clk) begin
     if (start) begin
       line_slot <= start_slot;
@@ -194,10 +210,10 @@
       line_bogus[fill_line] <= choose_pull && pull_bogus;
     end
     if (second_read) begin
-      line_first[!fill_line] <= ram_rd;
+      line_first[!fill_line] <= line_word;
     end
     if (capture_second) begin
-      line_second[!fill_line] <= ram_rd;
+      line_second[!fill_line] <= line_word;
     end
   end
 
--- a/rtl/slice_queue.sv
+++ b/rtl/slice_queue.sv
@@ -154,7 +154,6 @@
   logic                  match_hold;
   logic                  match_forward;
   logic [4:0]            match_forward_index;
-  logic                  match_written;
   logic                  match_late;
   logic                  match_behind;
   logic                  match_answer;
@@ -180,7 +179,6 @@
   assign match_late = |(match_ahead & queue_mark);
   assign match_forward = |match_forward_slots && !match_late;
   assign match_forward_index = encode_slot(match_forward_slots);
-  assign match_written = |(match_forward_slots & slot_written);
   assign match_behind = |match_ahead;
   assign match_answer = match_valid && !match_hold;
   assign match_code = match_forward ? (match_marks ? ANSWER_FWD_M : ANSWER_FWD_V) : ANSWER_HIT_I;
@@ -277,8 +275,10 @@
     end
   end
 
-  // The snoop in the match register reads at once only when no queued read is ready
-  assign read_valid = read_pick_valid || (match_answer && !match_behind && match_forward && match_written);
+  // The snoop in the match register reads at once only when no queued read is ready. Its line may
+  // still have a beat in the write buffer: a read starts only while the buffer holds one beat or
+  // none, and the line buffer then takes that beat in place of its row.
+  assign read_valid = read_pick_valid || (match_answer && !match_behind && match_forward);
   assign read_queued = read_pick_valid;
   assign read_slot = read_pick_valid ? queue_slot[read_pick] : match_forward_index;
   assign read_uqid = read_pick_valid ? queue_uqid[read_pick] : match_uqid;
--- a/rtl/sram_wb.sv
+++ b/rtl/sram_wb.sv
@@ -8,6 +8,7 @@
   input  logic [5:0]        addr,
   input  logic [BEAT_W-1:0] wd,
   output logic [BEAT_W-1:0] rd,
+  output logic [BEAT_W-1:0] write_word,
 
   input  logic              mbist_mode,
   input  logic [5:0]        mbist_addr,
@@ -27,6 +28,7 @@
   assign ram_we = mbist_mode ? mbist_write : we;
   assign ram_addr = mbist_mode ? mbist_addr : addr;
   assign ram_wd = mbist_mode ? {BEAT_W{mbist_pattern}} : wd;
+  assign write_word = ram_wd;
 
   fakeram7_64x256 u_ram (
     .clk(clk),
