`timescale 1ns/1ps

// Every slice churns DirtyEvicts, each pulled by GO_WritePull, while snoop hits on other dirty
// slots of the same slice keep its write-back SRAM port reading. Responses, lines and releases
// are checked by the locked reference model and scoreboard, and every snoop, line and release
// must come within a bound, so a slot that is never released stops the run with an error.
module pull_port_tb;

  import snoop_pkg::*;
  import snoop_ref_model_pkg::*;
  import snoop_scoreboard_pkg::*;

  // Slots 0 to RESIDENTS-1 of each slice stay dirty until the end and take the snoop hits
  localparam int RESIDENTS = 4;
  localparam int EVICTS = 48;
  localparam int ACTIVE = 4;
  localparam int LATE_PULLS = 32;
  localparam int FOCUS_CYCLES = 48;
  localparam int STUCK_CYCLES = 1000;
  localparam int BUDGET_CYCLES = 15000;
  localparam int FAILURE_LIMIT = 20;

  // When the host sends an evict's GO_WritePull
  localparam int GO_EARLY = 0;
  localparam int GO_LATE = 1;
  localparam int GO_AFTER_SNOOP = 2;

  // Phases
  localparam int SETUP = 0;
  localparam int CHURN = 1;
  localparam int CLOSE = 2;

  typedef struct packed {
    int due;
    logic [7:0] slot;
    logic chunk;
    logic [BEAT_W-1:0] data;
  } beat_t;

  typedef struct packed {
    int due;
    int slice;
    int entry;
  } snoop_plan_t;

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
  // Every output stays ready. A stopped D2H Data would fill the line buffers and leave the SRAM
  // port free for the beats.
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
  bit finished = 1'b0;
  int phase = SETUP;
  int seed = 1;
  bit trace = 1'b0;
  longint unsigned random_state;
  event stepped;

  // Channels: the item on the pins stays until its transfer
  bit snoop_busy = 1'b0;
  bit go_busy = 1'b0;
  bit req_busy = 1'b0;
  bit wb_busy = 1'b0;

  // Controller's and host's view of entries and slots
  bit entry_busy [SLICES][ENTRIES];
  bit entry_accepted [SLICES][ENTRIES];
  int entry_free_at [SLICES][ENTRIES];
  int entry_slot [SLICES][ENTRIES];
  int entry_kind [SLICES][ENTRIES];
  int entry_beats [SLICES][ENTRIES];
  int entry_go_due [SLICES][ENTRIES];
  bit entry_go_sent [SLICES][ENTRIES];
  logic [ADDR_W-1:0] entry_line [SLICES][ENTRIES];
  bit slot_busy [SLICES][32];
  int slot_free_at [SLICES][32];
  int slot_entry [SLICES][32];
  int slot_uses [SLICES][32];
  int next_entry [SLICES];
  int next_slot [SLICES];
  beat_t beats [$];
  snoop_plan_t snoop_plans [$];
  int unanswered [logic [ADDR_W-1:0]];
  bit uqid_busy [4096];
  int uqid_next = 0;
  int uqid_slice [4096];
  int uqid_evict [4096];
  logic [ADDR_W-1:0] resident_line [SLICES][RESIDENTS];
  longint line_count = 0;
  int focus = 0;
  int focus_until = 0;

  // Counts per slice
  int allocated [SLICES];
  int pulls [SLICES];
  int snoop_lines [SLICES];
  int slot_releases [SLICES];
  int entry_releases [SLICES];
  int late_allocations [SLICES];
  int beats_behind_snoops [SLICES];
  int pulls_behind_snoops [SLICES];

  // Random numbers
  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [BEAT_W-1:0] random_beat();
    logic [BEAT_W-1:0] value;
    for (int i = 0; i < BEAT_W / 32; i++)
      value[i*32 +: 32] = random32();
    return value;
  endfunction

  function automatic logic [ADDR_W-1:0] new_line(int slice, int space);
    line_count++;
    return {3'(space), 40'(line_count), 3'(slice)};
  endfunction

  // Failures
  function automatic void fail(string text);
    failures++;
    if (failures <= FAILURE_LIMIT)
      $display("BENCH ERROR %s", text);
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
    finished = 1'b1;
    for (int s = 0; s < SLICES; s++)
      $display("FIGURE slice %0d: %0d pulls, %0d snoop lines, %0d allocations after pull %0d, %0d beats and %0d pulls with a snoop line of the slice owed",
               s, pulls[s], snoop_lines[s], late_allocations[s], LATE_PULLS, beats_behind_snoops[s], pulls_behind_snoops[s]);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", failures);
    $finish;
  endfunction

  // UQIDs, shared by snoops and pulls
  function automatic logic [ID_W-1:0] take_uqid();
    for (int i = 0; i < 4096; i++) begin
      int u = (uqid_next + i) % 4096;
      if (!uqid_busy[u]) begin
        uqid_busy[u] = 1'b1;
        uqid_next = (u + 1) % 4096;
        uqid_evict[u] = -1;
        return ID_W'(u);
      end
    end
    fail("no free UQID");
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

  function automatic bit snoop_line_owed(int slice);
    foreach (model.lines[i])
      if (!model.lines[i].pull && int'(model.lines[i].addr[2:0]) == slice)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int churn_slots_busy(int slice);
    int count = 0;
    for (int n = RESIDENTS; n < WB_ENTRIES; n++)
      if (slot_busy[slice][n])
        count++;
    return count;
  endfunction

  // Outputs transferred at the coming edge
  function automatic void take_outputs();
    if (d2h_rsp_valid === 1'b1) begin
      logic [ADDR_W-1:0] addr;
      if (trace)
        $display("TRACE %0d d2h_rsp opcode %05b uqid %03h", cycle, d2h_rsp_opcode, d2h_rsp_uqid);
      if (board.response(cycle, d2h_rsp_opcode, d2h_rsp_uqid, addr)) begin
        int evict = uqid_evict[d2h_rsp_uqid];
        if (unanswered.exists(addr)) begin
          unanswered[addr]--;
          if (unanswered[addr] <= 0)
            unanswered.delete(addr);
        end
        if (evict >= 0)
          entry_go_due[evict / ENTRIES][evict % ENTRIES] = cycle + random_range(0, 2);
        free_uqid_if_done(d2h_rsp_uqid);
      end
    end

    if (d2h_data_valid === 1'b1) begin
      bit line_done;
      bit was_pull;
      if (trace)
        $display("TRACE %0d d2h_data uqid %03h chunk %0b bogus %0b data %08h", cycle, d2h_data_uqid, d2h_data_chunk,
                 d2h_data_bogus, d2h_data_data[31:0]);
      board.data(cycle, d2h_data_uqid, d2h_data_chunk, d2h_data_bogus, d2h_data_data, line_done, was_pull);
      if (line_done) begin
        int s = uqid_slice[d2h_data_uqid];
        if (was_pull) begin
          pulls[s]++;
          if (snoop_line_owed(s))
            pulls_behind_snoops[s]++;
        end else begin
          snoop_lines[s]++;
        end
        free_uqid_if_done(d2h_data_uqid);
      end
    end

    if (cc_rel_valid === 1'b1) begin
      int s = int'(cc_rel_cqid[7:5]);
      int n = int'(cc_rel_cqid[4:0]);
      if (trace)
        $display("TRACE %0d cc_rel slot %0b cqid %03h tag %06h", cycle, cc_rel_slot, cc_rel_cqid, cc_rel_tag);
      board.release_seen(cycle, cc_rel_slot, cc_rel_cqid, cc_rel_tag);
      if (cc_rel_slot && slot_busy[s][n]) begin
        slot_busy[s][n] = 1'b0;
        slot_free_at[s][n] = cycle;
        slot_releases[s]++;
      end else if (!cc_rel_slot && entry_busy[s][n]) begin
        entry_busy[s][n] = 1'b0;
        entry_free_at[s][n] = cycle;
        entry_releases[s]++;
      end
    end
  endfunction

  // Snoop hits on the focus slice's resident lines, a few misses, and the planned snoops to evicts
  function automatic void choose_snoop();
    logic [2:0] opcode = SNP_CUR;
    logic [ADDR_W-1:0] addr;
    logic [ID_W-1:0] uqid;
    int evict = -1;
    int slice;
    if (snoop_busy || phase != CHURN)
      return;
    foreach (snoop_plans[i])
      if (snoop_plans[i].due <= cycle) begin
        slice = snoop_plans[i].slice;
        evict = slice * ENTRIES + snoop_plans[i].entry;
        addr = entry_line[slice][snoop_plans[i].entry];
        opcode = chance(50) ? SNP_DATA : SNP_CUR;
        snoop_plans.delete(i);
        break;
      end
    if (evict < 0 && chance(10)) begin
      slice = random_range(0, SLICES - 1);
      addr = new_line(slice, 3);
    end else if (evict < 0) begin
      slice = focus;
      addr = resident_line[slice][random_range(0, RESIDENTS - 1)];
    end
    uqid = take_uqid();
    uqid_slice[uqid] = slice;
    uqid_evict[uqid] = evict;
    h2d_req_opcode = opcode;
    h2d_req_addr = addr;
    h2d_req_uqid = uqid;
    snoop_busy = 1'b1;
  endfunction

  // Allocation of a DirtyEvict, the residents first
  function automatic void allocate(int slice, int entry, int slot, int kind);
    entry_busy[slice][entry] = 1'b1;
    entry_accepted[slice][entry] = 1'b0;
    entry_slot[slice][entry] = slot;
    entry_kind[slice][entry] = kind;
    entry_beats[slice][entry] = 0;
    entry_go_due[slice][entry] = -1;
    entry_go_sent[slice][entry] = 1'b0;
    entry_line[slice][entry] = kind < 0 ? resident_line[slice][entry] : new_line(slice, 2);
    slot_busy[slice][slot] = 1'b1;
    slot_entry[slice][slot] = entry;
    slot_uses[slice][slot]++;
    cc_req_complete = 1'b0;
    cc_req_cqid = {4'(random32()), 3'(slice), 5'(entry)};
    cc_req_addr = entry_line[slice][entry];
    cc_req_opcode = REQ_DIRTY_EVICT;
    cc_req_tag = 24'(random32());
    cc_req_slot = 5'(slot);
    req_busy = 1'b1;
  endfunction

  function automatic void choose_request();
    int entry = -1;
    int slot = -1;
    if (req_busy)
      return;
    if (phase == SETUP) begin
      for (int s = 0; s < SLICES; s++)
        for (int r = 0; r < RESIDENTS; r++)
          if (!slot_busy[s][r] && slot_uses[s][r] == 0) begin
            allocate(s, r, r, -1);
            return;
          end
      return;
    end
    if (phase != CHURN || allocated[focus] >= EVICTS || churn_slots_busy(focus) >= ACTIVE)
      return;

    // Entries and slots in turn, each taken again only in a cycle after its release
    for (int i = 0; i < ENTRIES - RESIDENTS && entry < 0; i++) begin
      int e = RESIDENTS + (next_entry[focus] + i) % (ENTRIES - RESIDENTS);
      if (!entry_busy[focus][e] && entry_free_at[focus][e] < cycle)
        entry = e;
    end
    for (int i = 0; i < WB_ENTRIES - RESIDENTS && slot < 0; i++) begin
      int n = RESIDENTS + (next_slot[focus] + i) % (WB_ENTRIES - RESIDENTS);
      if (!slot_busy[focus][n] && slot_free_at[focus][n] < cycle)
        slot = n;
    end
    if (entry < 0 || slot < 0)
      return;
    next_entry[focus] = entry - RESIDENTS + 1;
    next_slot[focus] = slot - RESIDENTS + 1;
    allocate(focus, entry, slot, random_range(GO_EARLY, GO_AFTER_SNOOP));
  endfunction

  function automatic void choose_beat();
    int pick = -1;
    if (wb_busy)
      return;
    foreach (beats[i])
      if (beats[i].due <= cycle && (pick < 0 || beats[i].due < beats[pick].due))
        pick = i;
    if (pick < 0)
      return;
    cc_wb_slot = beats[pick].slot;
    cc_wb_chunk = beats[pick].chunk;
    cc_wb_data = beats[pick].data;
    beats.delete(pick);
    wb_busy = 1'b1;
  endfunction

  // GO_WritePull once the evict's line has no snoop unanswered, never beside a beat of its slot
  function automatic void choose_go();
    if (go_busy)
      return;
    for (int s = 0; s < SLICES; s++)
      for (int e = 0; e < ENTRIES; e++)
        if (entry_busy[s][e] && entry_accepted[s][e] && !entry_go_sent[s][e] && entry_go_due[s][e] >= 0 &&
            entry_go_due[s][e] <= cycle && !unanswered.exists(entry_line[s][e]) &&
            !(wb_busy && cc_wb_slot == {3'(s), 5'(entry_slot[s][e])})) begin
          logic [ID_W-1:0] uqid = take_uqid();
          uqid_slice[uqid] = s;
          entry_go_sent[s][e] = 1'b1;
          h2d_rsp_opcode = H2D_GO_WRITE_PULL;
          h2d_rsp_state = STATE_I;
          h2d_rsp_cqid = {4'(random32()), 3'(s), 5'(e)};
          h2d_rsp_uqid = uqid;
          go_busy = 1'b1;
          return;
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
      int s = int'(cc_req_cqid[7:5]);
      int e = int'(cc_req_cqid[4:0]);
      int first = random_range(0, 1);
      int due = cycle + 1 + random_range(0, 8);
      if (trace)
        $display("TRACE %0d cc_req cqid %03h addr %012h slot %0d", cycle, cc_req_cqid, cc_req_addr, cc_req_slot);
      model.allocate(cycle, cc_req_cqid, cc_req_addr, cc_req_opcode, cc_req_tag, cc_req_slot);
      entry_accepted[s][e] = 1'b1;
      if (entry_kind[s][e] >= 0) begin
        allocated[s]++;
        if (pulls[s] >= LATE_PULLS)
          late_allocations[s]++;
      end
      for (int k = 0; k < 2; k++) begin
        beat_t b;
        b.due = due;
        b.slot = {3'(s), 5'(entry_slot[s][e])};
        b.chunk = 1'(first + k);
        b.data = random_beat();
        beats.push_back(b);
        due += random_range(0, 8);
      end
      if (entry_kind[s][e] == GO_EARLY)
        entry_go_due[s][e] = cycle + 1 + random_range(0, 4);
      if (entry_kind[s][e] == GO_AFTER_SNOOP) begin
        snoop_plan_t p;
        p.due = cycle + 1 + random_range(0, 12);
        p.slice = s;
        p.entry = e;
        snoop_plans.push_back(p);
      end
      req_busy = 1'b0;
    end

    if (wb_fire) begin
      int s = int'(cc_wb_slot[7:5]);
      int e = slot_entry[s][cc_wb_slot[4:0]];
      if (trace)
        $display("TRACE %0d cc_wb slot %02h chunk %0b data %08h", cycle, cc_wb_slot, cc_wb_chunk, cc_wb_data[31:0]);
      model.beat(cycle, cc_wb_slot, cc_wb_chunk, cc_wb_data);
      if (snoop_line_owed(s))
        beats_behind_snoops[s]++;
      entry_beats[s][e]++;
      if (entry_beats[s][e] == 2 && entry_kind[s][e] == GO_LATE)
        entry_go_due[s][e] = cycle + random_range(0, 6);
      wb_busy = 1'b0;
    end

    if (go_fire) begin
      if (trace)
        $display("TRACE %0d h2d_rsp cqid %03h uqid %03h", cycle, h2d_rsp_cqid, h2d_rsp_uqid);
      model.go(cycle, h2d_rsp_opcode, h2d_rsp_state, h2d_rsp_cqid, h2d_rsp_uqid);
      go_busy = 1'b0;
    end

    model.settle(cycle);
    if (snoop_fire) begin
      if (trace)
        $display("TRACE %0d h2d_req opcode %03b addr %012h uqid %03h", cycle, h2d_req_opcode, h2d_req_addr,
                 h2d_req_uqid);
      model.snoop(cycle, h2d_req_opcode, h2d_req_addr, h2d_req_uqid);
      if (unanswered.exists(h2d_req_addr))
        unanswered[h2d_req_addr]++;
      else
        unanswered[h2d_req_addr] = 1;
      snoop_busy = 1'b0;
    end
  endfunction

  // Every snoop, line and release must come within STUCK_CYCLES of being due
  function automatic void watch();
    bit stuck = 1'b0;
    foreach (model.snoops[i])
      if (cycle - model.snoops[i].accept_cycle > STUCK_CYCLES) begin
        fail($sformatf("cycle %0d: stuck: snoop UQID %03h to line %012h accepted at %0d has no response", cycle,
                       model.snoops[i].uqid, model.snoops[i].addr, model.snoops[i].accept_cycle));
        stuck = 1'b1;
      end
    foreach (model.lines[i])
      if (cycle - model.lines[i].ready_cycle > STUCK_CYCLES) begin
        fail($sformatf("cycle %0d: stuck: %s line UQID %03h of %012h due since %0d not sent", cycle,
                       model.lines[i].pull ? "pull" : "snoop", model.lines[i].uqid, model.lines[i].addr,
                       model.lines[i].ready_cycle));
        stuck = 1'b1;
      end
    foreach (model.releases[i])
      if (cycle - model.releases[i].ready_cycle > STUCK_CYCLES) begin
        fail($sformatf("cycle %0d: stuck: release of %s %03h due since %0d not sent", cycle,
                       model.releases[i].slot ? "slot" : "entry", model.releases[i].cqid, model.releases[i].ready_cycle));
        stuck = 1'b1;
      end
    if (cycle > BUDGET_CYCLES) begin
      fail($sformatf("cycle %0d: time-out: the run passed its budget of %0d cycles", cycle, BUDGET_CYCLES));
      stuck = 1'b1;
    end
    if (stuck) begin
      board.drain_report(cycle);
      collect_failures();
    end
    if (stuck || failures > FAILURE_LIMIT)
      finish_run();
  endfunction

  // The focus moves on every FOCUS_CYCLES to the next slice still short of its evicts
  function automatic void move_focus();
    if (phase != CHURN || cycle < focus_until)
      return;
    for (int i = 1; i <= SLICES; i++)
      if (allocated[(focus + i) % SLICES] < EVICTS) begin
        focus = (focus + i) % SLICES;
        break;
      end
    focus_until = cycle + FOCUS_CYCLES;
  endfunction

  // One cycle, at the falling edge
  function automatic void step();
    cycle++;
    rst_n = cycle > 8;
    axi_phase = cycle % 2 == 0;
    if (cycle % 2 == 1)
      s_axi_aresetn = cycle > 8;
    take_outputs();
    if (rst_n) begin
      move_focus();
      choose_snoop();
      choose_request();
      choose_beat();
      choose_go();
    end
    take_inputs();
    collect_failures();
    watch();
  endfunction

  always @(negedge clk)
    if (!finished) begin
      step();
      ->stepped;
    end

  function automatic bit all_quiet();
    if (snoop_busy || go_busy || req_busy || wb_busy || beats.size() > 0 || snoop_plans.size() > 0 ||
        model.outstanding() > 0 || model.held.size() > 0)
      return 1'b0;
    for (int s = 0; s < SLICES; s++)
      for (int n = 0; n < 32; n++)
        if (slot_busy[s][n])
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit residents_written();
    if (req_busy || wb_busy || beats.size() > 0 || model.held.size() > 0)
      return 1'b0;
    for (int s = 0; s < SLICES; s++)
      for (int r = 0; r < RESIDENTS; r++)
        if (!entry_accepted[s][r])
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit churn_done();
    for (int s = 0; s < SLICES; s++)
      if (allocated[s] < EVICTS || churn_slots_busy(s) > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    model = new();
    board = new(model);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < RESIDENTS; r++)
        resident_line[s][r] = new_line(s, 1);
      for (int e = 0; e < ENTRIES; e++) begin
        entry_busy[s][e] = 1'b0;
        entry_free_at[s][e] = -1;
      end
      for (int n = 0; n < 32; n++) begin
        slot_busy[s][n] = 1'b0;
        slot_free_at[s][n] = -1;
        slot_uses[s][n] = 0;
      end
    end
    $display("BENCH pull_port seed %0d, %0d slots built, %0d evicts a slice", seed, WB_ENTRIES, EVICTS);
  end

  initial begin
    #0.001;
    forever #0.5 clk = ~clk;
  end

  initial begin
    while (!residents_written())
      @(stepped);
    phase = CHURN;
    while (!churn_done())
      @(stepped);

    // The residents are pulled last, once their snoops are answered
    phase = CLOSE;
    for (int s = 0; s < SLICES; s++)
      for (int r = 0; r < RESIDENTS; r++)
        entry_go_due[s][r] = cycle;
    while (!all_quiet())
      @(stepped);
    repeat (8)
      @(stepped);

    board.drain_report(cycle);
    collect_failures();
    for (int s = 0; s < SLICES; s++) begin
      automatic int reused = 0;
      for (int n = RESIDENTS; n < WB_ENTRIES; n++)
        if (slot_uses[s][n] > 1)
          reused++;
      if (pulls[s] != EVICTS + RESIDENTS || slot_releases[s] != EVICTS + RESIDENTS ||
          entry_releases[s] != EVICTS + RESIDENTS)
        fail($sformatf("slice %0d: %0d pulls, %0d slot and %0d entry releases, expected %0d each", s, pulls[s],
                       slot_releases[s], entry_releases[s], EVICTS + RESIDENTS));
      if (late_allocations[s] == 0)
        fail($sformatf("slice %0d: no allocation after pull %0d", s, LATE_PULLS));
      if (reused == 0)
        fail($sformatf("slice %0d: no slot allocated twice", s));
    end
    finish_run();
  end

endmodule
