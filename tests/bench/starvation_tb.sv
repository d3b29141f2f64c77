`timescale 1ns/1ps

// Starvation of a line, pull or release behind its own slice's churn
module starvation_tb;

  import snoop_pkg::*;
  import snoop_ref_model_pkg::*;
  import snoop_scoreboard_pkg::*;

  // Bounds from the cycle the item is due
  // 16 snoops ahead at 2 cycles a line and the 10-cycle latency limit come to 42 cycles
  localparam int PORT_BOUND = 200;
  // 4 other pulls and 3 buffered lines at 16 cycles a line (link ready 1 in 8) come to 112 cycles
  localparam int PULL_BOUND = 400;
  // 4 other entries, the slot turn and 3 queued releases at 4 cycles each come to 32 cycles
  localparam int RELEASE_BOUND = 200;

  // The churn goes on this long past the last bound
  localparam int CHURN_TAIL = 400;
  localparam int STUCK_CYCLES = 1500;
  localparam int TEST_CYCLES = 4000;
  localparam int FAILURE_LIMIT = 20;

  localparam int SLICE = 5;

  // Case cycles of the port case
  localparam int EVICT_AT = 300;
  localparam int CHUNK0_AT = 302;
  localparam int CHUNK1_AT = 303;
  localparam int SNOOP_AT = 310;

  // Entries and slots
  localparam int A_ENTRY = 2;
  localparam int A_SLOT = 1;
  localparam int L_ENTRY = 9;
  localparam int L_SLOT = 6;
  localparam int CHURN_ENTRIES = 4;
  localparam int TARGET_ENTRY = 20;
  localparam int TARGET_SLOT = 15;
  localparam logic [ID_W-1:0] TARGET_UQID = 12'h7F0;
  localparam int EVICT_ENTRY = 21;

  // Port case variants
  localparam int SNOOP_AFTER = 0;
  localparam int SNOOP_BETWEEN = 1;
  localparam int PULL_INSTEAD = 2;

  // Churn kinds
  localparam int NONE = 0;
  localparam int SNOOPS = 1;
  localparam int PULLS = 2;
  localparam int READS = 3;

  // Awaited kinds
  localparam int RESPONSE = 0;
  localparam int LINE = 1;
  localparam int RELEASE = 2;

  typedef struct packed {
    int due;
    logic [2:0] opcode;
    logic [ADDR_W-1:0] addr;
    logic [ID_W-1:0] uqid;
  } snoop_item_t;

  typedef struct packed {
    int due;
    logic [3:0] opcode;
    logic [ID_W-1:0] cqid;
    logic [ID_W-1:0] uqid;
  } go_item_t;

  typedef struct packed {
    int due;
    logic complete;
    logic [ID_W-1:0] cqid;
    logic [ADDR_W-1:0] addr;
    logic [4:0] opcode;
    logic [TAG_W-1:0] tag;
    logic [4:0] slot;
  } req_item_t;

  typedef struct packed {
    int due;
    logic [7:0] slot;
    logic chunk;
    logic [BEAT_W-1:0] data;
  } wb_item_t;

  typedef struct {
    string name;
    int kind;
    logic [ID_W-1:0] uqid;
    bit slot;
    logic [7:0] index;
    int bound;
    bit late;
    int due;
    int done;
    int churn_due;
    int churn_done;
  } awaited_t;

  // Top ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_phase = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;
  logic h2d_req_valid = 1'b0;
  logic h2d_req_ready;
  logic [2:0] h2d_req_opcode = '0;
  logic [ADDR_W-1:0] h2d_req_addr = '0;
  logic [ID_W-1:0] h2d_req_uqid = '0;
  logic h2d_rsp_valid = 1'b0;
  logic h2d_rsp_ready;
  logic [3:0] h2d_rsp_opcode = '0;
  logic [3:0] h2d_rsp_state = '0;
  logic [ID_W-1:0] h2d_rsp_cqid = '0;
  logic [ID_W-1:0] h2d_rsp_uqid = '0;
  logic d2h_rsp_valid;
  logic d2h_rsp_ready = 1'b1;
  logic [4:0] d2h_rsp_opcode;
  logic [ID_W-1:0] d2h_rsp_uqid;
  logic d2h_data_valid;
  logic d2h_data_ready = 1'b1;
  logic [ID_W-1:0] d2h_data_uqid;
  logic d2h_data_chunk;
  logic d2h_data_bogus;
  logic [BEAT_W-1:0] d2h_data_data;
  logic cc_req_valid = 1'b0;
  logic cc_req_ready;
  logic cc_req_complete = 1'b0;
  logic [ID_W-1:0] cc_req_cqid = '0;
  logic [ADDR_W-1:0] cc_req_addr = '0;
  logic [4:0] cc_req_opcode = '0;
  logic [TAG_W-1:0] cc_req_tag = '0;
  logic [4:0] cc_req_slot = '0;
  logic cc_wb_valid = 1'b0;
  logic cc_wb_ready;
  logic [7:0] cc_wb_slot = '0;
  logic cc_wb_chunk = 1'b0;
  logic [BEAT_W-1:0] cc_wb_data = '0;
  logic cc_rel_valid;
  logic cc_rel_ready = 1'b1;
  logic cc_rel_slot;
  logic [ID_W-1:0] cc_rel_cqid;
  logic [TAG_W-1:0] cc_rel_tag;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  snoop_responder dut (.*);

  snoop_ref_model model;
  snoop_scoreboard board;

  int cycle = 0;
  int failures = 0;
  bit trace = 1'b0;
  string test_choice = "all";
  longint unsigned random_state;
  event stepped;

  // Test under way
  string test_name = "setup";
  string case_name = "";
  int test_start = 0;
  bit test_failed = 1'b0;
  bit reset_hold = 1'b1;
  bit resetting = 1'b1;
  int churn_kind = NONE;
  bit churn_on = 1'b0;
  int churn_count = 0;
  int churn_after_bound = 0;
  string churn_unit = "";
  logic [ADDR_W-1:0] stream_line = '0;
  awaited_t awaited [$];

  // Channels, each item held on the pins until its transfer
  snoop_item_t snoops [$];
  go_item_t gos [$];
  req_item_t reqs [$];
  wb_item_t beats [$];
  bit snoop_busy = 1'b0;
  bit go_busy = 1'b0;
  bit req_busy = 1'b0;
  bit wb_busy = 1'b0;

  // Controller's view of the slice's entries and slots
  bit entry_busy [ENTRIES];
  int entry_accepted [ENTRIES];
  logic [4:0] entry_opcode [ENTRIES];
  int entry_slot [ENTRIES];
  logic [3:0] entry_go [ENTRIES];
  bit entry_chained [ENTRIES];
  bit entry_churn [ENTRIES];
  int entry_beats [ENTRIES];
  logic [ID_W-1:0] entry_uqid [ENTRIES];
  bit slot_busy [WB_ENTRIES];
  int slot_entry [WB_ENTRIES];

  // Host's view of its UQIDs
  bit uqid_busy [4096];
  bit uqid_churn [4096];
  int uqid_accepted [4096];
  int uqid_next = 0;
  longint line_count = 0;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic logic [BEAT_W-1:0] random_beat();
    logic [BEAT_W-1:0] value;
    for (int i = 0; i < BEAT_W / 32; i++)
      value[i*32 +: 32] = random32();
    return value;
  endfunction

  function automatic logic [ADDR_W-1:0] new_line(int space);
    line_count++;
    return {3'(space), 40'(line_count), 3'(SLICE)};
  endfunction

  function automatic logic [ID_W-1:0] cqid_of(int entry);
    return {4'(random32()), 3'(SLICE), 5'(entry)};
  endfunction

  // Failures
  function automatic void fail(string text);
    failures++;
    if (failures <= FAILURE_LIMIT)
      $display("BENCH ERROR %s: %s", test_name, text);
  endfunction

  function automatic void collect_failures();
    foreach (board.failures[i])
      fail(board.failures[i]);
    board.failures.delete();
    foreach (model.rule_breaks[i])
      fail({"bench broke a rule of the cache controller or host: ", model.rule_breaks[i]});
    model.rule_breaks.delete();
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", failures);
    $finish;
  endfunction

  // UQIDs, never the target pull's own
  function automatic logic [ID_W-1:0] take_uqid(bit churn);
    for (int i = 0; i < 4096; i++) begin
      int u = (uqid_next + i) % 4096;
      if (!uqid_busy[u] && ID_W'(u) != TARGET_UQID) begin
        uqid_busy[u] = 1'b1;
        uqid_churn[u] = churn;
        uqid_accepted[u] = -1;
        uqid_next = (u + 1) % 4096;
        return ID_W'(u);
      end
    end
    fail($sformatf("cycle %0d: no free UQID", cycle));
    return '0;
  endfunction

  function automatic void free_uqid_if_done(logic [ID_W-1:0] uqid);
    foreach (model.snoops[i])
      if (model.snoops[i].uqid == uqid)
        return;
    foreach (model.lines[i])
      if (model.lines[i].uqid == uqid)
        return;
    if (board.in_line && board.line_uqid == uqid)
      return;
    uqid_busy[uqid] = 1'b0;
  endfunction

  // Messages, each presented no earlier than its due cycle
  function automatic logic [ID_W-1:0] send_snoop(logic [2:0] opcode, logic [ADDR_W-1:0] addr, int due);
    snoop_item_t item;
    item.due = due;
    item.opcode = opcode;
    item.addr = addr;
    item.uqid = take_uqid(1'b0);
    snoops.push_back(item);
    return item.uqid;
  endfunction

  function automatic void send_go(logic [3:0] opcode, int entry, logic [ID_W-1:0] uqid, int due);
    go_item_t item;
    item.due = due;
    item.opcode = opcode;
    item.cqid = cqid_of(entry);
    item.uqid = uqid;
    gos.push_back(item);
  endfunction

  // A chained entry sends its beats or completion once its allocation is accepted, and its GO
  // (if any) once both beats are
  function automatic logic [ADDR_W-1:0] send_allocation(int entry, logic [4:0] opcode, int slot, logic [3:0] go,
                                                         bit chained, bit churn, logic [ID_W-1:0] uqid, int due);
    req_item_t item;
    item.due = due;
    item.complete = 1'b0;
    item.cqid = cqid_of(entry);
    item.addr = new_line(opcode == REQ_DIRTY_EVICT ? 2 : 3);
    item.opcode = opcode;
    item.tag = 24'(random32());
    item.slot = 5'(slot);
    entry_busy[entry] = 1'b1;
    entry_accepted[entry] = -1;
    entry_opcode[entry] = opcode;
    entry_slot[entry] = slot;
    entry_go[entry] = go;
    entry_chained[entry] = chained;
    entry_churn[entry] = churn;
    entry_beats[entry] = 0;
    entry_uqid[entry] = uqid;
    if (opcode == REQ_DIRTY_EVICT) begin
      slot_busy[slot] = 1'b1;
      slot_entry[slot] = entry;
    end
    reqs.push_back(item);
    return item.addr;
  endfunction

  function automatic void send_completion(int entry, int due);
    req_item_t item;
    item = '0;
    item.due = due;
    item.complete = 1'b1;
    item.cqid = cqid_of(entry);
    reqs.push_back(item);
  endfunction

  function automatic void send_beat(int slot, bit chunk, int due);
    wb_item_t item;
    item.due = due;
    item.slot = {3'(SLICE), 5'(slot)};
    item.chunk = chunk;
    item.data = random_beat();
    beats.push_back(item);
  endfunction

  // A churn entry is allocated again in the cycle after its own and its slot's releases
  function automatic void churn_again(int entry);
    if (!churn_on || !entry_churn[entry] || entry_busy[entry])
      return;
    if (entry_opcode[entry] == REQ_DIRTY_EVICT && slot_busy[entry_slot[entry]])
      return;
    void'(send_allocation(entry, entry_opcode[entry], entry_slot[entry], entry_go[entry], 1'b1, 1'b1, '0, cycle + 1));
  endfunction

  function automatic void start_churn();
    churn_on = 1'b1;
    for (int e = 0; e < CHURN_ENTRIES; e++)
      if (churn_kind == PULLS)
        void'(send_allocation(e, REQ_DIRTY_EVICT, e, H2D_GO_WRITE_PULL, 1'b1, 1'b1, '0, cycle + 1));
      else if (churn_kind == READS)
        void'(send_allocation(e, REQ_RD_CURR, 0, '0, 1'b1, 1'b1, '0, cycle + 1));
  endfunction

  // Awaited items
  function automatic void await_item(string name, int kind, logic [ID_W-1:0] uqid, bit slot, int index, int bound);
    awaited_t item;
    item.name = name;
    item.kind = kind;
    item.uqid = uqid;
    item.slot = slot;
    item.index = {3'(SLICE), 5'(index)};
    item.bound = bound;
    item.late = 1'b0;
    item.due = -1;
    item.done = -1;
    item.churn_due = 0;
    item.churn_done = 0;
    awaited.push_back(item);
  endfunction

  function automatic string describe(awaited_t item);
    case (item.kind)
      RESPONSE: return $sformatf("response to snoop UQID %03h", item.uqid);
      LINE: return $sformatf("line UQID %03h", item.uqid);
      default: return $sformatf("release of %s %0d", item.slot ? "slot" : "entry", item.index[4:0]);
    endcase
  endfunction

  function automatic void awaited_seen(int kind, logic [ID_W-1:0] uqid, bit slot, logic [7:0] index);
    foreach (awaited[i])
      if (awaited[i].done < 0 && awaited[i].kind == kind &&
          (kind == RELEASE ? awaited[i].slot == slot && awaited[i].index == index : awaited[i].uqid == uqid)) begin
        awaited[i].done = cycle;
        awaited[i].churn_done = churn_count;
        if (awaited[i].due < 0) begin
          awaited[i].due = cycle;
          awaited[i].churn_due = churn_count;
        end
      end
  endfunction

  // The cycle an awaited item became due, from the model
  function automatic int due_cycle(awaited_t item);
    case (item.kind)
      RESPONSE:
        foreach (model.snoops[i])
          if (model.snoops[i].uqid == item.uqid && model.snoops[i].resolved)
            return model.snoops[i].resolve_cycle;
      LINE:
        foreach (model.lines[i])
          if (model.lines[i].uqid == item.uqid)
            return model.lines[i].ready_cycle;
      default:
        foreach (model.releases[i])
          if (model.releases[i].slot == item.slot && model.releases[i].cqid[7:0] == item.index)
            return model.releases[i].ready_cycle;
    endcase
    return -1;
  endfunction

  function automatic bit awaited_settled();
    foreach (awaited[i])
      if (awaited[i].done < 0 && !awaited[i].late)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit awaited_late();
    foreach (awaited[i])
      if (awaited[i].late)
        return 1'b1;
    return 1'b0;
  endfunction

  // Outputs transferred at the coming edge
  function automatic void take_outputs();
    if (d2h_rsp_valid === 1'b1 && d2h_rsp_ready) begin
      logic [ADDR_W-1:0] addr;
      if (trace)
        $display("TRACE %0d d2h_rsp opcode %05b uqid %03h", cycle, d2h_rsp_opcode, d2h_rsp_uqid);
      if (board.response(cycle, d2h_rsp_opcode, d2h_rsp_uqid, addr)) begin
        awaited_seen(RESPONSE, d2h_rsp_uqid, 1'b0, '0);
        free_uqid_if_done(d2h_rsp_uqid);
      end
    end

    if (d2h_data_valid === 1'b1 && d2h_data_ready) begin
      bit line_done;
      bit was_pull;
      if (trace)
        $display("TRACE %0d d2h_data uqid %03h chunk %0b bogus %0b data %08h", cycle, d2h_data_uqid, d2h_data_chunk,
                 d2h_data_bogus, d2h_data_data[31:0]);
      board.data(cycle, d2h_data_uqid, d2h_data_chunk, d2h_data_bogus, d2h_data_data, line_done, was_pull);
      if (line_done) begin
        if (uqid_churn[d2h_data_uqid])
          churn_count++;
        awaited_seen(LINE, d2h_data_uqid, 1'b0, '0);
        free_uqid_if_done(d2h_data_uqid);
      end
    end

    if (cc_rel_valid === 1'b1 && cc_rel_ready) begin
      int n = int'(cc_rel_cqid[4:0]);
      if (trace)
        $display("TRACE %0d cc_rel slot %0b cqid %03h tag %06h", cycle, cc_rel_slot, cc_rel_cqid, cc_rel_tag);
      board.release_seen(cycle, cc_rel_slot, cc_rel_cqid, cc_rel_tag);
      awaited_seen(RELEASE, '0, cc_rel_slot, cc_rel_cqid[7:0]);
      if (cc_rel_slot && int'(cc_rel_cqid[7:5]) == SLICE && n < WB_ENTRIES && slot_busy[n]) begin
        slot_busy[n] = 1'b0;
        churn_again(slot_entry[n]);
      end else if (!cc_rel_slot && int'(cc_rel_cqid[7:5]) == SLICE && entry_busy[n]) begin
        entry_busy[n] = 1'b0;
        if (churn_kind == READS && entry_churn[n])
          churn_count++;
        churn_again(n);
      end
    end
  endfunction

  // Items onto the pins, the first one due on each channel. A beat waits for a cycle after its
  // slot's allocation was accepted.
  function automatic void choose_inputs();
    if (!snoop_busy) begin
      int pick = -1;
      foreach (snoops[i])
        if (pick < 0 && snoops[i].due <= cycle)
          pick = i;
      if (pick >= 0) begin
        h2d_req_opcode = snoops[pick].opcode;
        h2d_req_addr = snoops[pick].addr;
        h2d_req_uqid = snoops[pick].uqid;
        snoops.delete(pick);
        snoop_busy = 1'b1;
      end else if (churn_on && churn_kind == SNOOPS) begin
        h2d_req_opcode = SNP_CUR;
        h2d_req_addr = stream_line;
        h2d_req_uqid = take_uqid(1'b1);
        snoop_busy = 1'b1;
      end
    end

    if (!go_busy) begin
      int pick = -1;
      foreach (gos[i])
        if (pick < 0 && gos[i].due <= cycle)
          pick = i;
      if (pick >= 0) begin
        h2d_rsp_opcode = gos[pick].opcode;
        h2d_rsp_state = STATE_I;
        h2d_rsp_cqid = gos[pick].cqid;
        h2d_rsp_uqid = gos[pick].uqid;
        gos.delete(pick);
        go_busy = 1'b1;
      end
    end

    if (!req_busy) begin
      int pick = -1;
      foreach (reqs[i])
        if (pick < 0 && reqs[i].due <= cycle)
          pick = i;
      if (pick >= 0) begin
        cc_req_complete = reqs[pick].complete;
        cc_req_cqid = reqs[pick].cqid;
        cc_req_addr = reqs[pick].addr;
        cc_req_opcode = reqs[pick].opcode;
        cc_req_tag = reqs[pick].tag;
        cc_req_slot = reqs[pick].slot;
        reqs.delete(pick);
        req_busy = 1'b1;
      end
    end

    if (!wb_busy) begin
      int pick = -1;
      foreach (beats[i]) begin
        int accepted = entry_accepted[slot_entry[beats[i].slot[4:0]]];
        if (pick < 0 && beats[i].due <= cycle && accepted >= 0 && accepted < cycle)
          pick = i;
      end
      if (pick >= 0) begin
        cc_wb_slot = beats[pick].slot;
        cc_wb_chunk = beats[pick].chunk;
        cc_wb_data = beats[pick].data;
        beats.delete(pick);
        wb_busy = 1'b1;
      end
    end
  endfunction

  // Transfers at the coming edge, handed to the model in the interface's order
  function automatic void take_inputs();
    bit snoop_fire = snoop_busy && h2d_req_ready === 1'b1;
    bit go_fire = go_busy && h2d_rsp_ready === 1'b1;
    bit req_fire = req_busy && cc_req_ready === 1'b1;
    bit wb_fire = wb_busy && cc_wb_ready === 1'b1;

    h2d_req_valid = snoop_busy;
    h2d_rsp_valid = go_busy;
    cc_req_valid = req_busy;
    cc_wb_valid = wb_busy;

    if (req_fire) begin
      int e = int'(cc_req_cqid[4:0]);
      if (trace)
        $display("TRACE %0d cc_req complete %0b cqid %03h addr %012h opcode %02h slot %0d", cycle, cc_req_complete,
                 cc_req_cqid, cc_req_addr, cc_req_opcode, cc_req_slot);
      if (cc_req_complete) begin
        model.complete(cycle, cc_req_cqid);
      end else begin
        model.allocate(cycle, cc_req_cqid, cc_req_addr, cc_req_opcode, cc_req_tag, cc_req_slot);
        entry_accepted[e] = cycle;
        if (entry_chained[e] && entry_opcode[e] == REQ_DIRTY_EVICT) begin
          send_beat(entry_slot[e], 1'b0, cycle + 1);
          send_beat(entry_slot[e], 1'b1, cycle + 1);
        end else if (entry_chained[e]) begin
          send_completion(e, cycle + 1);
        end
      end
      req_busy = 1'b0;
    end

    if (wb_fire) begin
      int e = slot_entry[cc_wb_slot[4:0]];
      if (trace)
        $display("TRACE %0d cc_wb slot %02h chunk %0b data %08h", cycle, cc_wb_slot, cc_wb_chunk, cc_wb_data[31:0]);
      model.beat(cycle, cc_wb_slot, cc_wb_chunk, cc_wb_data);
      entry_beats[e]++;
      if (entry_beats[e] == 2 && entry_chained[e] && entry_go[e] != '0)
        send_go(entry_go[e], e, entry_churn[e] ? take_uqid(1'b1) : entry_uqid[e], cycle + 1);
      wb_busy = 1'b0;
    end

    if (go_fire) begin
      if (trace)
        $display("TRACE %0d h2d_rsp opcode %04b cqid %03h uqid %03h", cycle, h2d_rsp_opcode, h2d_rsp_cqid,
                 h2d_rsp_uqid);
      model.go(cycle, h2d_rsp_opcode, h2d_rsp_state, h2d_rsp_cqid, h2d_rsp_uqid);
      go_busy = 1'b0;
    end

    model.settle(cycle);
    if (snoop_fire) begin
      if (trace)
        $display("TRACE %0d h2d_req opcode %03b addr %012h uqid %03h", cycle, h2d_req_opcode, h2d_req_addr,
                 h2d_req_uqid);
      model.snoop(cycle, h2d_req_opcode, h2d_req_addr, h2d_req_uqid);
      uqid_accepted[h2d_req_uqid] = cycle;
      snoop_busy = 1'b0;
    end
  endfunction

  // Awaited items against their bounds, and everything else against the stuck limit and the
  // test's budget. Every awaited item that overstays is reported before the case stops.
  function automatic void watch();
    foreach (awaited[i]) begin
      if (awaited[i].due < 0) begin
        awaited[i].due = due_cycle(awaited[i]);
        awaited[i].churn_due = churn_count;
      end
      if (awaited[i].due >= 0 && awaited[i].done < 0 && !awaited[i].late &&
          cycle - awaited[i].due > awaited[i].bound) begin
        fail($sformatf("cycle %0d: wait: %s %s due since %0d has not come within %0d cycles, while %0d %s passed",
                       cycle, awaited[i].name, describe(awaited[i]), awaited[i].due, awaited[i].bound,
                       churn_count - awaited[i].churn_due, churn_unit));
        awaited[i].late = 1'b1;
      end
    end
    if (test_failed)
      return;

    foreach (model.snoops[i])
      if (cycle - model.snoops[i].accept_cycle > STUCK_CYCLES && !test_failed) begin
        fail($sformatf("cycle %0d: stuck: snoop UQID %03h to line %012h accepted at %0d has no response", cycle,
                       model.snoops[i].uqid, model.snoops[i].addr, model.snoops[i].accept_cycle));
        test_failed = 1'b1;
      end
    foreach (model.lines[i])
      if (cycle - model.lines[i].ready_cycle > STUCK_CYCLES && !test_failed) begin
        fail($sformatf("cycle %0d: stuck: %s line UQID %03h due since %0d not sent", cycle,
                       model.lines[i].pull ? "pull" : "snoop", model.lines[i].uqid, model.lines[i].ready_cycle));
        test_failed = 1'b1;
      end
    foreach (model.releases[i])
      if (cycle - model.releases[i].ready_cycle > STUCK_CYCLES && !test_failed) begin
        fail($sformatf("cycle %0d: stuck: release of %s %03h due since %0d not sent", cycle,
                       model.releases[i].slot ? "slot" : "entry", model.releases[i].cqid, model.releases[i].ready_cycle));
        test_failed = 1'b1;
      end
    if (cycle - test_start > TEST_CYCLES && !test_failed) begin
      fail($sformatf("cycle %0d: time-out: %s passed its budget of %0d cycles", cycle, case_name, TEST_CYCLES));
      test_failed = 1'b1;
    end
  endfunction

  // One cycle, at the falling edge. The throttled outputs are ready in one cycle of every eight
  // (link data, pull case) or four (releases, release case).
  function automatic void step();
    cycle++;
    axi_phase = cycle % 2 == 0;
    if (cycle % 2 == 1)
      s_axi_aresetn = cycle > 8;
    rst_n = !reset_hold;
    d2h_data_ready = churn_kind != PULLS || cycle % 8 == 0;
    cc_rel_ready = churn_kind != READS || cycle % 4 == 0;
    if (!resetting) begin
      take_outputs();
      choose_inputs();
    end
    take_inputs();
    collect_failures();
    if (!resetting)
      watch();
  endfunction

  always @(negedge clk) begin
    step();
    ->stepped;
  end

  // Waits
  task automatic tick(int count);
    repeat (count)
      @(stepped);
  endtask

  task automatic wait_cycle(int limit);
    while (cycle < limit && !test_failed)
      @(stepped);
  endtask

  function automatic bit channels_idle();
    return snoops.size() == 0 && gos.size() == 0 && reqs.size() == 0 && beats.size() == 0 && !snoop_busy &&
           !go_busy && !req_busy && !wb_busy;
  endfunction

  function automatic bit quiet();
    if (!channels_idle() || model.outstanding() > 0 || model.held.size() > 0 || board.in_line)
      return 1'b0;
    for (int e = 0; e < ENTRIES; e++)
      if (entry_busy[e])
        return 1'b0;
    for (int n = 0; n < WB_ENTRIES; n++)
      if (slot_busy[n])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_quiet();
    while (!quiet() && !test_failed)
      @(stepped);
  endtask

  // Core reset before every case; whatever was owed is dropped
  task automatic begin_case(string test, string name, int kind, string unit);
    test_name = test;
    case_name = name;
    resetting = 1'b1;
    reset_hold = 1'b1;
    churn_on = 1'b0;
    churn_kind = NONE;
    snoops.delete();
    gos.delete();
    reqs.delete();
    beats.delete();
    snoop_busy = 1'b0;
    go_busy = 1'b0;
    req_busy = 1'b0;
    wb_busy = 1'b0;
    tick(8);
    model.reset();
    board.reset();
    for (int e = 0; e < ENTRIES; e++) begin
      entry_busy[e] = 1'b0;
      entry_accepted[e] = -1;
      entry_churn[e] = 1'b0;
    end
    for (int n = 0; n < WB_ENTRIES; n++) begin
      slot_busy[n] = 1'b0;
      slot_entry[n] = 0;
    end
    for (int u = 0; u < 4096; u++) begin
      uqid_busy[u] = 1'b0;
      uqid_churn[u] = 1'b0;
      uqid_accepted[u] = -1;
    end
    reset_hold = 1'b0;
    while (!(h2d_req_ready === 1'b1 && h2d_rsp_ready === 1'b1 && cc_req_ready === 1'b1 && cc_wb_ready === 1'b1))
      @(stepped);
    resetting = 1'b0;
    test_start = cycle;
    test_failed = 1'b0;
    awaited.delete();
    churn_kind = kind;
    churn_unit = unit;
    churn_count = 0;
    churn_after_bound = 0;
  endtask

  // The churn goes on until every awaited item has come and for CHURN_TAIL past the last bound
  task automatic hold_churn();
    int last = 0;
    int at_bound;
    while (!awaited_settled() && !test_failed)
      @(stepped);
    if (awaited_late())
      test_failed = 1'b1;
    foreach (awaited[i])
      if (awaited[i].due + awaited[i].bound > last)
        last = awaited[i].due + awaited[i].bound;
    wait_cycle(last);
    at_bound = churn_count;
    wait_cycle(last + CHURN_TAIL);
    churn_after_bound = churn_count - at_bound;
    churn_on = 1'b0;
  endtask

  task automatic end_case();
    wait_quiet();
    foreach (awaited[i])
      if (awaited[i].done >= 0) begin
        $display("FIGURE %s_wait_cycles %0d", awaited[i].name, awaited[i].done - awaited[i].due);
        $display("FIGURE %s_churn_meanwhile %0d", awaited[i].name, awaited[i].churn_done - awaited[i].churn_due);
      end
    if (test_failed)
      return;
    $display("FIGURE %s_churn_after_bound %0d", case_name, churn_after_bound);
    $display("FIGURE %s_cycles %0d", case_name, cycle - test_start);
    if (churn_after_bound == 0)
      fail($sformatf("cycle %0d: churn: no %s passed after the last bound", cycle, churn_unit));
    board.drain_report(cycle);
    collect_failures();
  endtask

  // SnpCur hits on line A in every cycle keep the write-back SRAM reading lines while line L's
  // DirtyEvict comes and is snooped or pulled
  task automatic port_case(int variant);
    string name = variant == SNOOP_AFTER ? "port" : variant == SNOOP_BETWEEN ? "port_held" : "port_pull";
    int start;
    logic [ADDR_W-1:0] line;
    logic [ID_W-1:0] uqid;

    begin_case("port", name, SNOOPS, "stream lines");
    stream_line = send_allocation(A_ENTRY, REQ_DIRTY_EVICT, A_SLOT, '0, 1'b1, 1'b0, '0, cycle + 1);
    while (entry_beats[A_ENTRY] < 2 && !test_failed)
      @(stepped);
    tick(8);

    start = cycle + 1;
    churn_on = 1'b1;
    line = send_allocation(L_ENTRY, REQ_DIRTY_EVICT, L_SLOT, '0, 1'b0, 1'b0, '0, start + EVICT_AT);
    send_beat(L_SLOT, 1'b0, start + CHUNK0_AT);
    if (variant == SNOOP_BETWEEN) begin
      // The snoop goes after chunk 0 is taken and chunk 1 after the snoop
      while (entry_beats[L_ENTRY] < 1 && !test_failed)
        @(stepped);
      uqid = send_snoop(SNP_DATA, line, start + CHUNK1_AT);
      await_item({name, "_response"}, RESPONSE, uqid, 1'b0, 0, PORT_BOUND);
      await_item({name, "_line"}, LINE, uqid, 1'b0, 0, PORT_BOUND);
      while (uqid_accepted[uqid] < 0 && !test_failed)
        @(stepped);
      send_beat(L_SLOT, 1'b1, cycle + 1);
    end else begin
      send_beat(L_SLOT, 1'b1, start + CHUNK1_AT);
      wait_cycle(start + SNOOP_AT - 1);
      if (variant == SNOOP_AFTER) begin
        uqid = send_snoop(SNP_DATA, line, start + SNOOP_AT);
        await_item({name, "_response"}, RESPONSE, uqid, 1'b0, 0, PORT_BOUND);
        await_item({name, "_line"}, LINE, uqid, 1'b0, 0, PORT_BOUND);
      end else begin
        uqid = take_uqid(1'b0);
        send_go(H2D_GO_WRITE_PULL, L_ENTRY, uqid, start + SNOOP_AT);
        await_item({name, "_line"}, LINE, uqid, 1'b0, 0, PORT_BOUND);
      end
    end
    hold_churn();

    // Both slots are pulled once the stream has drained
    while (!(channels_idle() && model.outstanding() == 0) && !test_failed)
      @(stepped);
    send_go(H2D_GO_WRITE_PULL, A_ENTRY, take_uqid(1'b0), cycle + 1);
    if (variant != PULL_INSTEAD)
      send_go(H2D_GO_WRITE_PULL, L_ENTRY, take_uqid(1'b0), cycle + 1);
    end_case();
  endtask

  // Slots 0 to 3 are pulled back to back while the link takes a beat in one cycle of eight, and
  // slot 15's pull must still get through
  task automatic pull_case();
    int start;

    begin_case("pull", "pull", PULLS, "churn pulls");
    start = cycle + 1;
    start_churn();
    void'(send_allocation(TARGET_ENTRY, REQ_DIRTY_EVICT, TARGET_SLOT, H2D_GO_WRITE_PULL, 1'b1, 1'b0, TARGET_UQID,
                          start + EVICT_AT));
    await_item("pull_line", LINE, TARGET_UQID, 1'b0, 0, PULL_BOUND);
    hold_churn();
    end_case();
  endtask

  // RdCurr entries 0 to 3 end back to back while the controller takes a release in one cycle of
  // four, and the releases of a read, an evict and its slot must still get through
  task automatic release_case();
    int start;

    begin_case("release", "release", READS, "churn releases");
    start = cycle + 1;
    start_churn();
    void'(send_allocation(TARGET_ENTRY, REQ_RD_CURR, 0, '0, 1'b1, 1'b0, '0, start + EVICT_AT));
    void'(send_allocation(EVICT_ENTRY, REQ_DIRTY_EVICT, TARGET_SLOT, H2D_GO_WRITE_PULL_DROP, 1'b1, 1'b0, '0,
                          start + EVICT_AT));
    await_item("release_read", RELEASE, '0, 1'b0, TARGET_ENTRY, RELEASE_BOUND);
    await_item("release_evict", RELEASE, '0, 1'b0, EVICT_ENTRY, RELEASE_BOUND);
    await_item("release_slot", RELEASE, '0, 1'b1, TARGET_SLOT, RELEASE_BOUND);
    hold_churn();
    end_case();
  endtask

  initial begin
    model = new();
    board = new(model);
    trace = $test$plusargs("trace");
    void'($value$plusargs("test=%s", test_choice));
    random_state = 64'h9E37_79B9_7F4A_7C15;
    $display("BENCH starvation test %s, slice %0d", test_choice, SLICE);
  end

  initial begin
    #0.001;
    forever #0.5 clk = ~clk;
  end

  initial begin
    @(stepped);
    case (test_choice)
      "port":
        for (int v = SNOOP_AFTER; v <= PULL_INSTEAD; v++)
          port_case(v);
      "pull":
        pull_case();
      "release":
        release_case();
      "all": begin
        for (int v = SNOOP_AFTER; v <= PULL_INSTEAD; v++)
          port_case(v);
        pull_case();
        release_case();
      end
      default:
        fail($sformatf("unknown test '%s'", test_choice));
    endcase
    foreach (model.error_count[i])
      if (model.error_count[i] != 0)
        fail($sformatf("bench sent %0d malformed messages of error class %0d", model.error_count[i], i));
    finish_run();
  end

endmodule
