--- a/tb/snoop_tb.sv
+++ b/tb/snoop_tb.sv
@@ -347,6 +347,7 @@
   int uqid_accept [4096];
   int uqid_rsp_at [4096];
   int uqid_data_at [4096];
+  logic [BEAT_W-1:0] uqid_line [4096][2];
 
   // Lines
   logic [ADDR_W-1:0] pool_line [SLICES][POOL];
@@ -450,6 +451,8 @@
         uqid_accept[u] = -1;
         uqid_rsp_at[u] = -1;
         uqid_data_at[u] = -1;
+        uqid_line[u][0] = '0;
+        uqid_line[u][1] = '0;
         return ID_W'(u);
       end
     end
@@ -1036,6 +1039,7 @@
       bit was_pull;
       if (d2h_data_chunk == 1'b0 && uqid_data_at[d2h_data_uqid] < 0)
         uqid_data_at[d2h_data_uqid] = cycle;
+      uqid_line[d2h_data_uqid][d2h_data_chunk] = d2h_data_data;
       board.data(cycle, d2h_data_uqid, d2h_data_chunk, d2h_data_bogus, d2h_data_data, line_done, was_pull);
       if (window_open)
         window_beats++;
@@ -1659,7 +1663,7 @@
   endtask
 
   task automatic test_latency();
-    budget_cycles = 7000;
+    budget_cycles = 12000;
     power_on();
     write_register(REG_CTRL, 32'h100);
     for (int s = 0; s < SLICES; s++) begin
@@ -3068,8 +3072,426 @@
     drain();
   endtask
 
+  // Cases of a snoop in its line's last write-back beat's cycle
+  // The beats that a case gives one slot's successive lines, every one different from the rest
+  logic [BEAT_W-1:0] slot_history [$];
+
+  function automatic logic [BEAT_W-1:0] new_beat();
+    logic [BEAT_W-1:0] value;
+    bit seen;
+    do begin
+      value = random_beat();
+      seen = 1'b0;
+      foreach (slot_history[i])
+        if (slot_history[i] == value)
+          seen = 1'b1;
+    end while (seen);
+    slot_history.push_back(value);
+    return value;
+  endfunction
+
+  // A line of its own through the slot, written and then dropped or pulled, so that a stale row
+  // of the slot holds data that no beat of its next line has
+  task automatic previous_line(int s, int entry, int slot, bit pull, string what, bit fresh = 1'b1);
+    if (fresh)
+      slot_history.delete();
+    void'(push_alloc(s, entry, dirty_line(s), REQ_DIRTY_EVICT, slot));
+    wait_fire(what);
+    push_beat(s, slot, 1'b0, new_beat());
+    push_beat(s, slot, 1'b1, new_beat());
+    wait_fire(what);
+    push_entry_go(s, entry, pull ? H2D_GO_WRITE_PULL : H2D_GO_WRITE_PULL_DROP, STATE_I);
+    wait_quiet(200, what);
+  endtask
+
+  function automatic logic [ID_W-1:0] push_pull(int s, int entry);
+    logic [ID_W-1:0] uqid = take_uqid();
+    ent_go_sent[s][entry] = 1'b1;
+    push_go(H2D_GO_WRITE_PULL, STATE_I, ent_cqid[s][entry], uqid);
+    return uqid;
+  endfunction
+
+  function automatic bit pull_bogus_is(logic [ID_W-1:0] uqid, bit bogus);
+    foreach (model.lines[i])
+      if (model.lines[i].pull && model.lines[i].uqid == uqid)
+        return model.lines[i].bogus == bogus;
+    return 1'b0;
+  endfunction
+
+  // The three orders of GO_WritePull and SnpInv of directed_r3, with the line's last beat in the
+  // snoop's cycle. A GO accepted in the snoop's cycle or before it is seen by the snoop, which gets
+  // RspIHitI, and the pull is valid. A GO a cycle after the snoop finds the line forwarded, and
+  // the pull is bogus.
+  task automatic case_order_last_beat();
+    for (int order = 0; order < 3; order++)
+      for (int chunk = 0; chunk < 2; chunk++) begin
+        int s = 2 * order + chunk;
+        logic [ADDR_W-1:0] line = line_of(s, 600 + order, 7);
+        logic [ID_W-1:0] uqid;
+        logic [ID_W-1:0] pull_uqid;
+        string name = $sformatf("order_last_beat order %0d slice %0d", order, s);
+        previous_line(s, 8, 8, 1'(chunk), name);
+        void'(push_alloc(s, 8, line, REQ_DIRTY_EVICT, 8));
+        wait_fire(name);
+        push_beat(s, 8, 1'(chunk), new_beat());
+        wait_quiet(100, name);
+        if (order == 1) begin
+          push_beat(s, 8, !1'(chunk), new_beat());
+          uqid = push_snoop(SNP_INV, line);
+          tick();
+          pull_uqid = push_pull(s, 8);
+        end else if (order == 2) begin
+          pull_uqid = push_pull(s, 8);
+          tick();
+          push_beat(s, 8, !1'(chunk), new_beat());
+          uqid = push_snoop(SNP_INV, line);
+        end else begin
+          pull_uqid = push_pull(s, 8);
+          push_beat(s, 8, !1'(chunk), new_beat());
+          uqid = push_snoop(SNP_INV, line);
+        end
+        wait_fire(name);
+        same_cycle(wb_accept_cycle, snoop_accept_cycle, 0, $sformatf("%s, beat and snoop", name));
+        same_cycle(order == 1 ? snoop_accept_cycle : go_accept_cycle, order == 1 ? go_accept_cycle : snoop_accept_cycle,
+                   order == 0 ? 0 : 1, name);
+        if (!response_is(uqid, order == 1 ? RSP_I_FWD_M : RSP_I_HIT_I))
+          fail($sformatf("%s: the model's answer is not the case's", name));
+        if (!pull_bogus_is(pull_uqid, order == 1))
+          fail($sformatf("%s: the model's pull is not the case's", name));
+        wait_quiet(100, name);
+      end
+  endtask
+
+  // The line's last beat and a SnpInv in one cycle, while a pull and another dirty hit hold
+  // the SRAM port, so the forward waits in the queue. The host drops the line right after the
+  // response, and the controller gives the slot to a new DirtyEvict as soon as its release is
+  // seen. The forward must carry the two beats that the snoop matched, and the new line leaves
+  // with its own forward or pull. With D2H Data stopped behind four earlier forwards, which fill
+  // the slice's and the top's line buffers, the forward still waits when the drop comes.
+  task automatic case_drop_after_forward(int s, bit data_stopped);
+    logic [ADDR_W-1:0] line = line_of(s, 610 + int'(data_stopped), 7);
+    logic [ADDR_W-1:0] pulled_line = line_of(s, 612 + int'(data_stopped), 7);
+    logic [ADDR_W-1:0] hit_line = line_of(s, 614 + int'(data_stopped), 7);
+    logic [ADDR_W-1:0] next_line = line_of(s, 616 + int'(data_stopped), 7);
+    logic chunk = 1'(s % 2);
+    logic [ID_W-1:0] uqid;
+    bit reallocated = 1'b0;
+    int start;
+    string name = $sformatf("drop_after_forward slice %0d%s", s, data_stopped ? ", data stopped" : "");
+
+    // Slot 9 the line, after a line of its own; slot 10 written for the pull, 11 for the other hit
+    previous_line(s, 9, 9, 1'b0, name);
+    void'(push_alloc(s, 9, line, REQ_DIRTY_EVICT, 9));
+    void'(push_alloc(s, 10, pulled_line, REQ_DIRTY_EVICT, 10));
+    void'(push_alloc(s, 11, hit_line, REQ_DIRTY_EVICT, 11));
+    wait_fire(name);
+    push_beat(s, 9, chunk, new_beat());
+    for (int n = 10; n < 12; n++) begin
+      push_beat(s, n, 1'b0, random_beat());
+      push_beat(s, n, 1'b1, random_beat());
+    end
+    wait_quiet(100, name);
+    if (data_stopped) begin
+      for (int n = 0; n < 4; n++) begin
+        void'(push_alloc(s, 20 + n, line_of(s, 630 + n, 7), REQ_DIRTY_EVICT, 12 + n));
+        push_beat(s, 12 + n, 1'b0, random_beat());
+        push_beat(s, 12 + n, 1'b1, random_beat());
+      end
+      wait_quiet(100, name);
+      data_ready_pct = 0;
+      for (int n = 0; n < 4; n++)
+        void'(push_snoop(SNP_DATA, line_of(s, 630 + n, 7)));
+      wait_fire(name);
+      tick(10);
+    end
+
+    // The pull and the hit a cycle ahead of the beat and the snoop
+    push_entry_go(s, 10, H2D_GO_WRITE_PULL, STATE_I);
+    void'(push_snoop(SNP_DATA, hit_line));
+    tick();
+    push_beat(s, 9, !chunk, new_beat());
+    uqid = push_snoop(SNP_INV, line);
+    wait_fire(name);
+    same_cycle(wb_accept_cycle, snoop_accept_cycle, 0, $sformatf("%s, beat and snoop", name));
+    same_cycle(go_accept_cycle, snoop_accept_cycle, 1, $sformatf("%s, pull and snoop", name));
+    if (!response_is(uqid, RSP_I_FWD_M))
+      fail($sformatf("%s: the model's answer is not the case's", name));
+
+    // Drop at the edge after the response
+    start = cycle;
+    while (uqid_rsp_at[uqid] < 0 && cycle - start < 40)
+      tick();
+    push_entry_go(s, 9, H2D_GO_WRITE_PULL_DROP, STATE_I);
+    wait_fire(name);
+    if (uqid_rsp_at[uqid] < 0)
+      fail($sformatf("%s: no response (Snoops)", name));
+    else
+      same_cycle(uqid_rsp_at[uqid], go_accept_cycle, 1, $sformatf("%s, response and drop", name));
+
+    // The slot's next DirtyEvict, as soon as the release is seen
+    start = cycle;
+    while (!reallocated && cycle - start < 200) begin
+      if (cycle - start >= 30)
+        data_ready_pct = 100;
+      if (!slot_busy[s][9]) begin
+        void'(push_alloc(s, 12, next_line, REQ_DIRTY_EVICT, 9));
+        wait_fire(name);
+        push_beat(s, 9, 1'b0, new_beat());
+        push_beat(s, 9, 1'b1, new_beat());
+        wait_fire(name);
+        reallocated = 1'b1;
+      end else begin
+        tick();
+      end
+    end
+    data_ready_pct = 100;
+    if (!reallocated)
+      fail($sformatf("%s: slot 9 not released after the drop (Write-back slots)", name));
+    wait_quiet(200, name);
+    if (uqid_data_at[uqid] < 0) begin
+      fail($sformatf("%s: no line for the forward", name));
+    end else begin
+      $display("BENCH %s: response after %0d cycles, first chunk after %0d", name, uqid_rsp_at[uqid] - uqid_accept[uqid],
+               uqid_data_at[uqid] - uqid_accept[uqid]);
+      if (uqid_data_at[uqid] - uqid_accept[uqid] <= 9)
+        fail($sformatf("%s: the forward did not wait, the case wants the port taken", name));
+    end
+
+    // The new line leaves with a forward of its own, or with its pull
+    if (reallocated && data_stopped) begin
+      push_entry_go(s, 12, H2D_GO_WRITE_PULL, STATE_I);
+    end else if (reallocated) begin
+      void'(push_snoop(SNP_DATA, next_line));
+      wait_quiet(100, name);
+      push_entry_go(s, 12, H2D_GO_WRITE_PULL_DROP, STATE_I);
+    end
+    push_entry_go(s, 11, H2D_GO_WRITE_PULL_DROP, STATE_I);
+    if (data_stopped)
+      for (int n = 0; n < 4; n++)
+        push_entry_go(s, 20 + n, H2D_GO_WRITE_PULL_DROP, STATE_I);
+    wait_quiet(200, name);
+  endtask
+
+  // Reads allocated for the line of a held snoop on the edge of its slot's GO, which the
+  // controller may send once it has seen that GO. The snoop must resolve at once, before the read
+  // can get a GO of its own. Place 6 takes one while the snoop is still in the match register,
+  // then places 0 to 13 each take one while theirs waits in the queue.
+  task automatic case_read_behind_snoop(int s);
+    logic [ADDR_W-1:0] line [15];
+    logic [ID_W-1:0] uqid [15];
+    int place_order [14] = '{6, 0, 13, 3, 9, 1, 11, 5, 7, 2, 12, 4, 8, 10};
+    string name = $sformatf("read_behind_snoop slice %0d", s);
+    for (int k = 0; k < 15; k++) begin
+      line[k] = line_of(s, 620 + k, 7);
+      void'(push_alloc(s, k, line[k], REQ_DIRTY_EVICT, k));
+    end
+    wait_fire(name);
+    for (int k = 0; k < 15; k++)
+      push_beat(s, k, 1'(k % 2), random_beat());
+    wait_quiet(100, name);
+
+    // Places 0 to 5, then line 6 in the match register at the GO
+    for (int k = 0; k < 6; k++)
+      uqid[k] = push_snoop(SNP_DATA, line[k]);
+    wait_fire(name);
+    tick(10);
+    uqid[6] = push_snoop(SNP_INV, line[6]);
+    tick();
+    push_entry_go(s, 6, H2D_GO_WRITE_PULL, STATE_I);
+    void'(push_alloc(s, 16 + 6, line[6], REQ_RD_OWN, 0));
+    wait_fire(name);
+    same_cycle(snoop_accept_cycle, go_accept_cycle, 1, $sformatf("%s line 6, snoop and GO", name));
+    same_cycle(go_accept_cycle, req_accept_cycle, 0, $sformatf("%s line 6, GO and read", name));
+    expect_answered(uqid[6], $sformatf("%s line 6", name));
+    read_behind_end(s, 6, name);
+
+    // Lines 7 to 14 at places 6 to 13
+    for (int k = 7; k < 15; k++)
+      uqid[k] = push_snoop(k % 2 ? SNP_CUR : SNP_INV, line[k]);
+    wait_fire(name);
+    tick(10);
+    for (int k = 0; k < 15; k++)
+      if (k != 6)
+        expect_held(uqid[k], $sformatf("%s line %0d", name, k));
+    foreach (place_order[i]) begin
+      int k = place_order[i] < 6 ? place_order[i] : place_order[i] + 1;
+      push_entry_go(s, k, k % 2 ? H2D_GO_WRITE_PULL_DROP : H2D_GO_WRITE_PULL, STATE_I);
+      void'(push_alloc(s, 16 + k, line[k], REQ_RD_OWN, 0));
+      wait_fire(name);
+      same_cycle(go_accept_cycle, req_accept_cycle, 0, $sformatf("%s place %0d, GO and read", name, place_order[i]));
+      expect_answered(uqid[k], $sformatf("%s place %0d", name, place_order[i]));
+      read_behind_end(s, k, name);
+    end
+    drain();
+  endtask
+
+  // The missing beat, then the read's GO and completion
+  task automatic read_behind_end(int s, int k, string name);
+    push_beat(s, k, 1'(1 - k % 2), random_beat());
+    wait_fire(name);
+    tick(2);
+    push_entry_go(s, 16 + k, H2D_GO, STATE_E);
+    wait_fire(name);
+    push_complete(s, 16 + k);
+    wait_quiet(100, name);
+  endtask
+
+  // Counterexamples of the pipeline model, each message in its trace's cycle
+  // The inputs of one cycle, every one accepted in it
+  task automatic case_cycle(string name, int offset);
+    tick();
+    if (!channels_quiet())
+      fail($sformatf("%s: the inputs of cycle t+%0d not accepted in their cycle", name, offset));
+  endtask
+
+  function automatic string beat_source(logic [BEAT_W-1:0] value, logic [BEAT_W-1:0] beat [2]);
+    if (value === beat[0])
+      return "its chunk 0";
+    if (value === beat[1])
+      return "its chunk 1";
+    foreach (slot_history[i])
+      if (slot_history[i] === value)
+        return "a beat of another line of the case";
+    return "no beat of the case";
+  endfunction
+
+  task automatic expect_line(logic [ID_W-1:0] uqid, logic [BEAT_W-1:0] beat [2], string what);
+    if (uqid_data_at[uqid] < 0)
+      fail($sformatf("%s: no line for UQID %03h", what, uqid));
+    else if (uqid_line[uqid][0] !== beat[0] || uqid_line[uqid][1] !== beat[1])
+      fail($sformatf("%s: UQID %03h's line is not the matched allocation's beats: chunk 0 is %s, chunk 1 is %s", what,
+                     uqid, beat_source(uqid_line[uqid][0], beat), beat_source(uqid_line[uqid][1], beat)));
+  endtask
+
+  // last_beat_chunk0: chunk 1 first, then chunk 0 with the SnpInv, so the read starts with chunk 0
+  // still in the write buffer and row 0 of the slot holding its previous line
+  task automatic case_last_beat_chunk0(int s);
+    logic [ADDR_W-1:0] line = line_of(s, 640, 7);
+    logic [BEAT_W-1:0] beat [2];
+    logic [ID_W-1:0] uqid;
+    string name = $sformatf("last_beat_chunk0 slice %0d", s);
+    previous_line(s, 0, 0, 1'(s % 2), name);
+    beat[0] = new_beat();
+    beat[1] = new_beat();
+
+    void'(push_alloc(s, 1, line, REQ_RD_OWN, 0));
+    case_cycle(name, 0);
+    push_entry_go(s, 1, H2D_GO, STATE_E);
+    case_cycle(name, 1);
+    void'(push_alloc(s, 0, line, REQ_DIRTY_EVICT, 0));
+    case_cycle(name, 2);
+    push_beat(s, 0, 1'b1, beat[1]);
+    case_cycle(name, 3);
+    push_beat(s, 0, 1'b0, beat[0]);
+    uqid = push_snoop(SNP_INV, line);
+    case_cycle(name, 4);
+    if (!response_is(uqid, RSP_I_FWD_M))
+      fail($sformatf("%s: the model's answer is not the case's", name));
+    wait_quiet(100, name);
+    expect_line(uqid, beat, name);
+    $display("BENCH %s: response after %0d cycles, first chunk after %0d", name, uqid_rsp_at[uqid] - uqid_accept[uqid],
+             uqid_data_at[uqid] - uqid_accept[uqid]);
+
+    push_entry_go(s, 0, H2D_GO_WRITE_PULL_DROP, STATE_I);
+    push_complete(s, 1);
+    wait_quiet(100, name);
+  endtask
+
+  // last_beat_two_buffered: line A leaves two forwards and a bogus pull queued, with D2H Data
+  // stopped behind two lines of the next slice, which fill the top's output stage. Two grants let
+  // A's last read take the port just as both beats of line B are buffered, and free a line buffer
+  // for the SnpInv to B, which must then not read at once. The model takes its grants at t+11
+  // and t+13 without the slice's input register, so the slice's grant input must be high at t+10
+  // and t+12. D2H Data runs again from t+11 for that, since the grant reaches the slice one
+  // register after the port's ready, and the messages two.
+  task automatic case_last_beat_two_buffered(int s);
+    int other = (s + 1) % SLICES;
+    logic [ADDR_W-1:0] line_a = line_of(s, 642, 7);
+    logic [ADDR_W-1:0] line_b = line_of(s, 644, 7);
+    logic [BEAT_W-1:0] beat_a [2];
+    logic [BEAT_W-1:0] beat_b [2];
+    logic [ID_W-1:0] cur_uqid;
+    logic [ID_W-1:0] inv_uqid;
+    logic [ID_W-1:0] pull_uqid;
+    logic [ID_W-1:0] uqid;
+    string name = $sformatf("last_beat_two_buffered slice %0d", s);
+
+    // Slots 0 (A) and 1 (B), each after a line of its own
+    previous_line(s, 1, 0, 1'b1, name);
+    previous_line(s, 3, 1, 1'b0, name, 1'b0);
+    beat_a[0] = new_beat();
+    beat_a[1] = new_beat();
+    beat_b[0] = new_beat();
+    beat_b[1] = new_beat();
+
+    // Output stage full
+    written_evict(other, 4, 4, line_of(other, 646, 7));
+    written_evict(other, 5, 5, line_of(other, 647, 7));
+    wait_quiet(100, name);
+    data_ready_pct = 0;
+    void'(push_snoop(SNP_DATA, line_of(other, 646, 7)));
+    void'(push_snoop(SNP_DATA, line_of(other, 647, 7)));
+    wait_fire(name);
+    tick(20);
+
+    // Line A
+    void'(push_alloc(s, 0, line_a, REQ_RD_OWN, 0));
+    case_cycle(name, 0);
+    cur_uqid = push_snoop(SNP_CUR, line_a);
+    push_entry_go(s, 0, H2D_GO, STATE_E);
+    case_cycle(name, 1);
+    inv_uqid = push_snoop(SNP_INV, line_a);
+    void'(push_alloc(s, 1, line_a, REQ_DIRTY_EVICT, 0));
+    case_cycle(name, 2);
+    push_beat(s, 0, 1'b0, beat_a[0]);
+    case_cycle(name, 3);
+    expect_held(cur_uqid, name);
+    expect_held(inv_uqid, name);
+    push_beat(s, 0, 1'b1, beat_a[1]);
+    case_cycle(name, 4);
+    if (!response_is(cur_uqid, RSP_V_FWD_V) || !response_is(inv_uqid, RSP_I_FWD_M))
+      fail($sformatf("%s: the model's answers for line A are not the case's", name));
+    case_cycle(name, 5);
+    pull_uqid = push_pull(s, 1);
+    push_complete(s, 0);
+    case_cycle(name, 6);
+    if (!pull_bogus_is(pull_uqid, 1'b1))
+      fail($sformatf("%s: the model's pull is not the case's", name));
+
+    // Line B, in entries 2 and 3 because the trace reuses A's before their releases can reach the
+    // controller
+    case_cycle(name, 7);
+    void'(push_alloc(s, 2, line_b, REQ_RD_OWN, 0));
+    case_cycle(name, 8);
+    push_entry_go(s, 2, H2D_GO, STATE_E);
+    case_cycle(name, 9);
+    void'(push_alloc(s, 3, line_b, REQ_DIRTY_EVICT, 1));
+    case_cycle(name, 10);
+    push_beat(s, 1, 1'b1, beat_b[1]);
+    data_ready_pct = 100;
+    case_cycle(name, 11);
+    uqid = push_snoop(SNP_INV, line_b);
+    push_beat(s, 1, 1'b0, beat_b[0]);
+    case_cycle(name, 12);
+    if (!response_is(uqid, RSP_I_FWD_M))
+      fail($sformatf("%s: the model's answer for line B is not the case's", name));
+
+    wait_quiet(200, name);
+    expect_line(cur_uqid, beat_a, $sformatf("%s, SnpCur to A", name));
+    expect_line(inv_uqid, beat_a, $sformatf("%s, SnpInv to A", name));
+    expect_line(uqid, beat_b, $sformatf("%s, SnpInv to B", name));
+    $display("BENCH %s: SnpInv to B, response after %0d cycles, first chunk after %0d", name,
+             uqid_rsp_at[uqid] - uqid_accept[uqid], uqid_data_at[uqid] - uqid_accept[uqid]);
+
+    push_entry_go(s, 3, H2D_GO_WRITE_PULL_DROP, STATE_I);
+    push_complete(s, 2);
+    push_entry_go(other, 4, H2D_GO_WRITE_PULL_DROP, STATE_I);
+    push_entry_go(other, 5, H2D_GO_WRITE_PULL_DROP, STATE_I);
+    wait_quiet(200, name);
+  endtask
+
   task automatic test_directed();
-    budget_cycles = 16000;
+    budget_cycles = 22000;
     power_on();
     directed_r2();
     directed_r3();
@@ -3100,6 +3522,16 @@
       case_pull_turns(s);
     end
     case_all_queues();
+    case_order_last_beat();
+    for (int s = 0; s < SLICES; s++) begin
+      case_drop_after_forward(s, 1'b0);
+      case_drop_after_forward(s, 1'b1);
+      case_read_behind_snoop(s);
+    end
+    for (int s = 0; s < SLICES; s++) begin
+      case_last_beat_chunk0(s);
+      case_last_beat_two_buffered(s);
+    end
     check_counters("directed end");
   endtask
 
@@ -3112,8 +3544,8 @@
   localparam int WAKE_BEAT = 2;
 
   // First chunk after a line's last write-back beat, with the snoop in the beat's cycle and one
-  // cycle after it. The first waits for the beat's SRAM write.
-  localparam int BEAT_SAME_CYCLE_DATA = 11;
+  // cycle after it
+  localparam int BEAT_SAME_CYCLE_DATA = 9;
   localparam int BEAT_AHEAD_DATA = 9;
 
   int wake_count = 0;
@@ -3149,7 +3581,7 @@
                      what, data_latency, data_cycles));
     if (rsp_latency > wake_worst_rsp)
       wake_worst_rsp = rsp_latency;
-    if (with_data && data_cycles != BEAT_SAME_CYCLE_DATA && data_latency > wake_worst_data)
+    if (with_data && data_latency > wake_worst_data)
       wake_worst_data = data_latency;
   endtask
 
@@ -3178,11 +3610,13 @@
     logic [ADDR_W-1:0] partial_line = line_of(s, 503, 6);
     logic [ADDR_W-1:0] read_line = line_of(s, 504, 6);
     logic [ADDR_W-1:0] second_line = line_of(s, 506, 6);
+    logic [ADDR_W-1:0] held_line = line_of(s, 509, 6);
     logic [ID_W-1:0] uqid;
     string name;
 
-    // Entry 0 a written DirtyEvict, 2 a cached read, 3 a DirtyEvict missing one chunk, 4 a read
-    // without its GO
+    // Entry 0 a written DirtyEvict, 2 a cached read, 3 a DirtyEvict missing one chunk, on a slot
+    // that held another line, 4 a read without its GO
+    previous_line(s, 3, 3, 1'(offset), "wake setup");
     void'(push_alloc(s, 0, written_line, REQ_DIRTY_EVICT, 0));
     void'(push_alloc(s, 2, cached_line, REQ_RD_OWN, 0));
     void'(push_alloc(s, 3, partial_line, REQ_DIRTY_EVICT, 3));
@@ -3190,7 +3624,7 @@
     wait_fire("wake setup");
     push_beat(s, 0, 1'b0, random_beat());
     push_beat(s, 0, 1'b1, random_beat());
-    push_beat(s, 3, !last_chunk, random_beat());
+    push_beat(s, 3, !last_chunk, new_beat());
     push_entry_go(s, 2, H2D_GO, STATE_E);
 
     // Snoop
@@ -3235,10 +3669,13 @@
     wake_snoop(WAKE_REQ, SNP_INV, cached_line, offset, name, uqid);
     wake_latency(uqid, 1'b0, name);
 
-    // The missing beat: the snoop forwards the whole line. Then the other spacing on a new line.
+    // The missing beat: the snoop forwards the whole line. Then the other spacing on a new line,
+    // and a beat that comes after the snoop.
     wake_beat(s, 3, partial_line, offset, 1'b0, last_chunk);
     partial_evict(s, 6, second_line, last_chunk);
     wake_beat(s, 6, second_line, 1 - offset, 1'b0, !last_chunk);
+    partial_evict(s, 12, held_line, !last_chunk);
+    held_beat(s, 12, held_line, 1 + offset, 1'b0, last_chunk);
 
     // Malformed messages, each counted once
     name = $sformatf("wake slice %0d by a GO for a free entry", s);
@@ -3257,11 +3694,13 @@
     check_counters(name);
   endtask
 
-  // A DirtyEvict with one chunk written
+  // A DirtyEvict with one chunk written, in a slot whose previous line was written and then
+  // dropped or pulled
   task automatic partial_evict(int s, int entry, logic [ADDR_W-1:0] line, logic chunk);
+    previous_line(s, entry, entry, 1'(entry % 2), "partial DirtyEvict");
     void'(push_alloc(s, entry, line, REQ_DIRTY_EVICT, entry));
     wait_fire("partial DirtyEvict");
-    push_beat(s, entry, chunk, random_beat());
+    push_beat(s, entry, chunk, new_beat());
     wait_quiet(200, "partial DirtyEvict");
   endtask
 
@@ -3283,7 +3722,7 @@
     end else begin
       wake_stopped(name);
     end
-    push_beat(s, entry, last_chunk, random_beat());
+    push_beat(s, entry, last_chunk, new_beat());
     wake_snoop(WAKE_BEAT, (s % 2) ? SNP_INV : SNP_DATA, line, offset, name, uqid);
     wake_latency(uqid, 1'b1, name, expected);
     if (uqid_data_at[uqid] >= 0)
@@ -3292,7 +3731,40 @@
     wait_quiet(200, name);
   endtask
 
+  // The last beat `delay` cycles after the snoop. The line did not exist when the snoop came, so
+  // the snoop is held until the beat and then gets the whole line, outside the latency limit.
+  task automatic held_beat(int s, int entry, logic [ADDR_W-1:0] line, int delay, bit running, logic last_chunk);
+    logic [ID_W-1:0] uqid;
+    string name;
+    name = $sformatf("%s %0d%s last beat %0d cycle%s after the snoop", running ? "slice" : "wake slice", s,
+                     running ? ", clock running," : " by a snoop,", delay, delay > 1 ? "s" : "");
+    if (running)
+      wait_quiet(200, name);
+    else
+      wake_stopped(name);
+    uqid = push_snoop((s % 2) ? SNP_DATA : SNP_INV, line);
+    wait_fire(name);
+    expect_held(uqid, name);
+    if (delay > 1)
+      tick(delay - 1);
+    push_beat(s, entry, last_chunk, new_beat());
+    wait_fire(name);
+    same_cycle(snoop_accept_cycle, wb_accept_cycle, delay, name);
+    wait_quiet(200, name);
+    if (uqid_rsp_at[uqid] >= 0 && uqid_rsp_at[uqid] <= wb_accept_cycle)
+      fail($sformatf("%s: response at cycle %0d, before the beat at %0d (Snoops)", name, uqid_rsp_at[uqid],
+                     wb_accept_cycle));
+    if (uqid_data_at[uqid] < 0)
+      fail($sformatf("%s: no line for the held snoop (Snoops)", name));
+    else
+      $display("BENCH %s: response after %0d cycles, first chunk after %0d", name, uqid_rsp_at[uqid] - uqid_accept[uqid],
+               uqid_data_at[uqid] - uqid_accept[uqid]);
+    push_entry_go(s, entry, H2D_GO_WRITE_PULL_DROP, STATE_I);
+    wait_quiet(200, name);
+  endtask
+
   task automatic wake_all();
+    int last_beat_worst = 0;
     for (int s = 0; s < SLICES; s++)
       wake_slice(s);
 
@@ -3304,21 +3776,31 @@
         partial_evict(s, 7 + offset, line, 1'(offset));
         wake_beat(s, 7 + offset, line, offset, 1'b1, 1'(1 - offset));
       end
+    for (int s = 0; s < SLICES; s++) begin
+      logic [ADDR_W-1:0] line = line_of(s, 510, 6);
+      partial_evict(s, 13, line, 1'(s / 2 % 2));
+      held_beat(s, 13, line, 2 - s % 2, 1'b1, 1'(1 - s / 2 % 2));
+    end
     write_register(REG_CTRL, CTRL_RESET_VALUE);
     drain();
 
+    for (int s = 0; s < SLICES; s++)
+      for (int running = 0; running < 2; running++)
+        if (beat_data_latency[s][0][running] > last_beat_worst)
+          last_beat_worst = beat_data_latency[s][0][running];
     $display("FIGURE wake_rsp_latency_cycles %0d", wake_worst_rsp);
     $display("FIGURE wake_data_latency_cycles %0d", wake_worst_data);
+    $display("FIGURE last_beat_data_cycles %0d", last_beat_worst);
     for (int s = 0; s < SLICES; s++)
       $display("BENCH wake: slice %0d first chunk after the last beat, same cycle %0d running and %0d stopped, beat a cycle ahead %0d running and %0d stopped",
                s, beat_data_latency[s][0][1], beat_data_latency[s][0][0], beat_data_latency[s][1][1],
                beat_data_latency[s][1][0]);
-    $display("BENCH wake: %0d wake-ups from a stopped clock in %0d slices, response at most %0d cycles, first chunk at most %0d (%0d with the line's last beat in the snoop's cycle)",
-             wake_count, SLICES, wake_worst_rsp, wake_worst_data, BEAT_SAME_CYCLE_DATA);
+    $display("BENCH wake: %0d wake-ups from a stopped clock in %0d slices, response at most %0d cycles, first chunk at most %0d",
+             wake_count, SLICES, wake_worst_rsp, wake_worst_data);
   endtask
 
   task automatic test_wake();
-    budget_cycles = 4000;
+    budget_cycles = 8000;
     power_on();
     expect_register(REG_CTRL, CTRL_RESET_VALUE, "CTRL reset value (Registers)");
     wake_all();
