`timescale 1ns/1ps

// Held snoops whose queue place keeps a stale request entry, at every place of every slice
module survivors_tb;

  import snoop_pkg::*;
  import snoop_ref_model_pkg::*;
  import snoop_scoreboard_pkg::*;

  // A snoop must be answered within HELD_CYCLES of the message that frees it, with every output
  // ready. The other lines' reads stay open for OTHERS_OPEN cycles after the drop.
  localparam int HELD_CYCLES = 40;
  localparam int OTHERS_OPEN = 64;
  localparam int STUCK_CYCLES = 1000;
  localparam int FAILURE_LIMIT = 20;

  // Entries and slots of the case. The new read's entry and the first read's entry together
  // name the open read of another line bit for bit (8 | 4 = 12), so a place that merges the two
  // fields points at a read that holds.
  localparam int FILL_ENTRY = 20;
  localparam int FILL_SLOT = 14;
  localparam int READ_ENTRY = 4;
  localparam int EVICT_ENTRY = 16;
  localparam int EVICT_SLOT = 3;
  localparam int NEW_READ_ENTRY = 8;
  localparam int OTHER_ENTRY = 12;

  typedef struct packed {
    logic [2:0] opcode;
    logic [ADDR_W-1:0] addr;
    logic [ID_W-1:0] uqid;
  } snoop_item_t;

  typedef struct packed {
    logic [3:0] opcode;
    logic [3:0] state;
    logic [ID_W-1:0] cqid;
    logic [ID_W-1:0] uqid;
  } go_item_t;

  typedef struct packed {
    logic complete;
    logic [ID_W-1:0] cqid;
    logic [ADDR_W-1:0] addr;
    logic [4:0] opcode;
    logic [TAG_W-1:0] tag;
    logic [4:0] slot;
  } req_item_t;

  typedef struct packed {
    logic [7:0] slot;
    logic chunk;
    logic [BEAT_W-1:0] data;
  } wb_item_t;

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

  // Queue places of every slice, for the case's own setup check only. Sign-off runs the bench on
  // designs whose inside it can't name, so the check needs PLACE_PROBES, which make's rules give.
`ifdef PLACE_PROBES
  logic [SNOOP_QUEUE-1:0] place_valid [SLICES];
  logic [SNOOP_QUEUE-1:0] place_resolved [SLICES];
  logic [ID_W-1:0] place_uqid [SLICES][SNOOP_QUEUE];

  for (genvar s = 0; s < SLICES; s++) begin : g_peek
    assign place_valid[s] = dut.g_column[s / 2].g_slice[s % 2].u_slice.u_queue.queue_valid;
    assign place_resolved[s] = dut.g_column[s / 2].g_slice[s % 2].u_slice.u_queue.queue_resolved;
    for (genvar k = 0; k < SNOOP_QUEUE; k++) begin : g_place
      assign place_uqid[s][k] = dut.g_column[s / 2].g_slice[s % 2].u_slice.u_queue.queue_uqid[k];
    end
  end
`endif

  snoop_ref_model model;
  snoop_scoreboard board;

  int cycle = 0;
  int failures = 0;
  bit finished = 1'b0;
  bit trace = 1'b0;
  string test_name = "stale_entry";
  longint unsigned random_state;
  event stepped;

  // Channels: the item on the pins stays until its transfer
  snoop_item_t snoops [$];
  go_item_t gos [$];
  req_item_t reqs [$];
  wb_item_t beats [$];
  bit snoop_busy = 1'b0;
  bit go_busy = 1'b0;
  bit req_busy = 1'b0;
  bit wb_busy = 1'b0;
  int go_accepted = -1;
  int req_accepted = -1;

  // Controller's view of entries and slots, and the host's of its snoops
  bit entry_busy [SLICES][ENTRIES];
  bit slot_busy [SLICES][WB_ENTRIES];
  int answered [4096];
  bit late_reported [4096];
  int uqid_next = 0;
  longint line_count = 0;

  // Case under way
  string case_name = "";
  int case_slice = -1;
  int case_place = -1;
  int cases = 0;
  int worst_answer = 0;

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

  function automatic logic [ADDR_W-1:0] new_line(int slice, int space);
    line_count++;
    return {3'(space), 40'(line_count), 3'(slice)};
  endfunction

  function automatic logic [ID_W-1:0] cqid_of(int slice, int entry);
    return {4'(random32()), 3'(slice), 5'(entry)};
  endfunction

  // Failures
  function automatic string where();
    if (case_place < 0)
      return "";
    return $sformatf("%s slice %0d place %0d: ", case_name, case_slice, case_place);
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= FAILURE_LIMIT)
      $display("BENCH ERROR %s", text);
  endfunction

  function automatic void collect_failures();
    foreach (board.failures[i])
      fail({where(), board.failures[i]});
    board.failures.delete();
    foreach (model.rule_breaks[i])
      fail({"bench broke a rule of the cache controller or host: ", model.rule_breaks[i]});
    model.rule_breaks.delete();
  endfunction

  function automatic void finish_run();
    finished = 1'b1;
    $display("FIGURE cases %0d", cases);
    $display("FIGURE worst answer after the freeing message %0d cycles", worst_answer);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", failures);
    $finish;
  endfunction

  function automatic logic [ID_W-1:0] take_uqid();
    logic [ID_W-1:0] uqid = ID_W'(uqid_next);
    uqid_next = (uqid_next + 1) % 4096;
    answered[uqid] = -1;
    late_reported[uqid] = 1'b0;
    return uqid;
  endfunction

  // Messages
  function automatic logic [ID_W-1:0] send_snoop(logic [2:0] opcode, logic [ADDR_W-1:0] addr);
    snoop_item_t item;
    item.opcode = opcode;
    item.addr = addr;
    item.uqid = take_uqid();
    snoops.push_back(item);
    return item.uqid;
  endfunction

  function automatic void send_go(logic [3:0] opcode, logic [3:0] state, int slice, int entry);
    go_item_t item;
    item.opcode = opcode;
    item.state = state;
    item.cqid = cqid_of(slice, entry);
    item.uqid = opcode == H2D_GO_WRITE_PULL ? take_uqid() : '0;
    gos.push_back(item);
  endfunction

  function automatic void send_allocation(int slice, int entry, logic [ADDR_W-1:0] addr, logic [4:0] opcode,
                                          int slot = 0);
    req_item_t item;
    item.complete = 1'b0;
    item.cqid = cqid_of(slice, entry);
    item.addr = addr;
    item.opcode = opcode;
    item.tag = 24'(random32());
    item.slot = 5'(slot);
    entry_busy[slice][entry] = 1'b1;
    if (opcode == REQ_DIRTY_EVICT)
      slot_busy[slice][slot] = 1'b1;
    reqs.push_back(item);
  endfunction

  function automatic void send_completion(int slice, int entry);
    req_item_t item;
    item = '0;
    item.complete = 1'b1;
    item.cqid = cqid_of(slice, entry);
    reqs.push_back(item);
  endfunction

  function automatic void send_beat(int slice, int slot, bit chunk);
    wb_item_t item;
    item.slot = {3'(slice), 5'(slot)};
    item.chunk = chunk;
    item.data = random_beat();
    beats.push_back(item);
  endfunction

  // Outputs transferred at the coming edge
  function automatic void take_outputs();
    if (d2h_rsp_valid === 1'b1) begin
      logic [ADDR_W-1:0] addr;
      if (trace)
        $display("TRACE %0d d2h_rsp opcode %05b uqid %03h", cycle, d2h_rsp_opcode, d2h_rsp_uqid);
      foreach (model.snoops[i])
        if (model.snoops[i].uqid == d2h_rsp_uqid && model.snoops[i].resolved &&
            cycle - model.snoops[i].resolve_cycle > worst_answer)
          worst_answer = cycle - model.snoops[i].resolve_cycle;
      void'(board.response(cycle, d2h_rsp_opcode, d2h_rsp_uqid, addr));
      answered[d2h_rsp_uqid] = cycle;
    end

    if (d2h_data_valid === 1'b1) begin
      bit line_done;
      bit was_pull;
      if (trace)
        $display("TRACE %0d d2h_data uqid %03h chunk %0b bogus %0b data %08h", cycle, d2h_data_uqid, d2h_data_chunk,
                 d2h_data_bogus, d2h_data_data[31:0]);
      board.data(cycle, d2h_data_uqid, d2h_data_chunk, d2h_data_bogus, d2h_data_data, line_done, was_pull);
    end

    if (cc_rel_valid === 1'b1) begin
      int s = int'(cc_rel_cqid[7:5]);
      int n = int'(cc_rel_cqid[4:0]);
      if (trace)
        $display("TRACE %0d cc_rel slot %0b cqid %03h tag %06h", cycle, cc_rel_slot, cc_rel_cqid, cc_rel_tag);
      board.release_seen(cycle, cc_rel_slot, cc_rel_cqid, cc_rel_tag);
      if (cc_rel_slot && n < WB_ENTRIES)
        slot_busy[s][n] = 1'b0;
      else if (!cc_rel_slot)
        entry_busy[s][n] = 1'b0;
    end
  endfunction

  // Items onto the pins, each channel in its own order
  function automatic void choose_inputs();
    if (!snoop_busy && snoops.size() > 0) begin
      h2d_req_opcode = snoops[0].opcode;
      h2d_req_addr = snoops[0].addr;
      h2d_req_uqid = snoops[0].uqid;
      snoops.pop_front();
      snoop_busy = 1'b1;
    end
    if (!go_busy && gos.size() > 0) begin
      h2d_rsp_opcode = gos[0].opcode;
      h2d_rsp_state = gos[0].state;
      h2d_rsp_cqid = gos[0].cqid;
      h2d_rsp_uqid = gos[0].uqid;
      gos.pop_front();
      go_busy = 1'b1;
    end
    if (!req_busy && reqs.size() > 0) begin
      cc_req_complete = reqs[0].complete;
      cc_req_cqid = reqs[0].cqid;
      cc_req_addr = reqs[0].addr;
      cc_req_opcode = reqs[0].opcode;
      cc_req_tag = reqs[0].tag;
      cc_req_slot = reqs[0].slot;
      reqs.pop_front();
      req_busy = 1'b1;
    end
    if (!wb_busy && beats.size() > 0) begin
      cc_wb_slot = beats[0].slot;
      cc_wb_chunk = beats[0].chunk;
      cc_wb_data = beats[0].data;
      beats.pop_front();
      wb_busy = 1'b1;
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
      if (trace)
        $display("TRACE %0d cc_req complete %0b cqid %03h addr %012h opcode %02h slot %0d", cycle, cc_req_complete,
                 cc_req_cqid, cc_req_addr, cc_req_opcode, cc_req_slot);
      if (cc_req_complete)
        model.complete(cycle, cc_req_cqid);
      else
        model.allocate(cycle, cc_req_cqid, cc_req_addr, cc_req_opcode, cc_req_tag, cc_req_slot);
      req_accepted = cycle;
      req_busy = 1'b0;
    end

    if (wb_fire) begin
      if (trace)
        $display("TRACE %0d cc_wb slot %02h chunk %0b data %08h", cycle, cc_wb_slot, cc_wb_chunk, cc_wb_data[31:0]);
      model.beat(cycle, cc_wb_slot, cc_wb_chunk, cc_wb_data);
      wb_busy = 1'b0;
    end

    if (go_fire) begin
      if (trace)
        $display("TRACE %0d h2d_rsp opcode %04b state %04b cqid %03h uqid %03h", cycle, h2d_rsp_opcode,
                 h2d_rsp_state, h2d_rsp_cqid, h2d_rsp_uqid);
      model.go(cycle, h2d_rsp_opcode, h2d_rsp_state, h2d_rsp_cqid, h2d_rsp_uqid);
      go_accepted = cycle;
      go_busy = 1'b0;
    end

    model.settle(cycle);
    if (snoop_fire) begin
      if (trace)
        $display("TRACE %0d h2d_req opcode %03b addr %012h uqid %03h", cycle, h2d_req_opcode, h2d_req_addr,
                 h2d_req_uqid);
      model.snoop(cycle, h2d_req_opcode, h2d_req_addr, h2d_req_uqid);
      snoop_busy = 1'b0;
    end
  endfunction

  // A snoop is late once the model has answered it HELD_CYCLES ago, and stuck after STUCK_CYCLES
  function automatic void watch();
    bit stuck = 1'b0;
    foreach (model.snoops[i])
      if (model.snoops[i].resolved && cycle - model.snoops[i].resolve_cycle > HELD_CYCLES &&
          !late_reported[model.snoops[i].uqid]) begin
        late_reported[model.snoops[i].uqid] = 1'b1;
        fail($sformatf("%scycle %0d: late: snoop UQID %03h to line %012h accepted at %0d, answerable since %0d (expected %05b), has no response after %0d cycles",
                       where(), cycle, model.snoops[i].uqid, model.snoops[i].addr, model.snoops[i].accept_cycle,
                       model.snoops[i].resolve_cycle, model.snoops[i].response, HELD_CYCLES));
      end
    foreach (model.snoops[i])
      if (cycle - model.snoops[i].accept_cycle > STUCK_CYCLES) begin
        fail($sformatf("%scycle %0d: stuck: snoop UQID %03h to line %012h accepted at %0d has no response", where(),
                       cycle, model.snoops[i].uqid, model.snoops[i].addr, model.snoops[i].accept_cycle));
        stuck = 1'b1;
      end
    foreach (model.lines[i])
      if (cycle - model.lines[i].ready_cycle > STUCK_CYCLES) begin
        fail($sformatf("%scycle %0d: stuck: line UQID %03h of %012h due since %0d not sent", where(), cycle,
                       model.lines[i].uqid, model.lines[i].addr, model.lines[i].ready_cycle));
        stuck = 1'b1;
      end
    foreach (model.releases[i])
      if (cycle - model.releases[i].ready_cycle > STUCK_CYCLES) begin
        fail($sformatf("%scycle %0d: stuck: release of %s %03h due since %0d not sent", where(), cycle,
                       model.releases[i].slot ? "slot" : "entry", model.releases[i].cqid, model.releases[i].ready_cycle));
        stuck = 1'b1;
      end
    if (stuck) begin
      board.drain_report(cycle);
      collect_failures();
    end
    if (stuck || failures > FAILURE_LIMIT)
      finish_run();
  endfunction

  // One cycle, at the falling edge
  function automatic void step();
    cycle++;
    rst_n = cycle > 8;
    axi_phase = cycle % 2 == 0;
    if (cycle % 2 == 1)
      s_axi_aresetn = cycle > 8;
    take_outputs();
    if (rst_n)
      choose_inputs();
    take_inputs();
    collect_failures();
    watch();
  endfunction

  always @(negedge clk)
    if (!finished) begin
      step();
      ->stepped;
    end

  // Waits
  task automatic tick(int count);
    repeat (count)
      @(stepped);
  endtask

  function automatic bit channels_idle();
    return snoops.size() == 0 && gos.size() == 0 && reqs.size() == 0 && beats.size() == 0 && !snoop_busy &&
           !go_busy && !req_busy && !wb_busy;
  endfunction

  task automatic wait_idle();
    while (!channels_idle())
      @(stepped);
  endtask

  task automatic wait_entry_free(int slice, int entry);
    while (entry_busy[slice][entry])
      @(stepped);
  endtask

  function automatic bit quiet();
    if (!channels_idle() || model.outstanding() > 0 || model.held.size() > 0)
      return 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < ENTRIES; e++)
        if (entry_busy[s][e])
          return 1'b0;
      for (int n = 0; n < WB_ENTRIES; n++)
        if (slot_busy[s][n])
          return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_quiet();
    while (!quiet())
      @(stepped);
  endtask

  task automatic wait_answered(logic [ID_W-1:0] uqid, int limit);
    while (answered[uqid] < 0 && cycle < limit)
      @(stepped);
  endtask

  // The case at one place of one slice
  task automatic stale_entry(int slice, int place);
    logic [ADDR_W-1:0] fill_line = new_line(slice, 1);
    logic [ADDR_W-1:0] line = new_line(slice, 2);
    logic [ADDR_W-1:0] first_other = new_line(slice, 3);
    logic [ADDR_W-1:0] second_other = new_line(slice, 4);
    logic [ID_W-1:0] fillers [$];
    logic [ID_W-1:0] target;
    int drop_cycle;

    case_name = "stale_entry";
    case_slice = slice;
    case_place = place;

    // The line's read owns it, then its DirtyEvict comes with one beat. The other line's read
    // stays open, and a DirtyEvict with one beat holds the snoops below the place.
    send_allocation(slice, READ_ENTRY, line, REQ_RD_OWN);
    send_allocation(slice, OTHER_ENTRY, second_other, REQ_RD_OWN);
    send_allocation(slice, FILL_ENTRY, fill_line, REQ_DIRTY_EVICT, FILL_SLOT);
    wait_idle();
    send_go(H2D_GO, STATE_E, slice, READ_ENTRY);
    send_go(H2D_GO, STATE_E, slice, OTHER_ENTRY);
    send_beat(slice, FILL_SLOT, 1'b0);
    wait_idle();
    send_allocation(slice, EVICT_ENTRY, line, REQ_DIRTY_EVICT, EVICT_SLOT);
    wait_idle();
    send_beat(slice, EVICT_SLOT, 1'b0);
    wait_idle();
    tick(4);

    // Snoops in consecutive cycles, so that a sixteenth gets in
    for (int i = 0; i < place; i++)
      fillers.push_back(send_snoop(SNP_INV, fill_line));
    target = send_snoop(SNP_INV, line);
    wait_idle();
    tick(8);
`ifdef PLACE_PROBES
    if (!(place_valid[slice][place] && !place_resolved[slice][place] && place_uqid[slice][place] == target))
      fail($sformatf("%scycle %0d: setup: snoop UQID %03h is not held at the place", where(), cycle, target));
`endif

    // The read ends, and its entry is allocated again to a read of another line that owns it
    send_completion(slice, READ_ENTRY);
    wait_idle();
    wait_entry_free(slice, READ_ENTRY);
    send_allocation(slice, READ_ENTRY, first_other, REQ_RD_OWN);
    wait_idle();
    send_go(H2D_GO, STATE_E, slice, READ_ENTRY);
    wait_idle();
    tick(4);

    // The drop and a new read of the line in one cycle. The snoop then finds nothing that holds it.
    send_go(H2D_GO_WRITE_PULL_DROP, STATE_I, slice, EVICT_ENTRY);
    send_allocation(slice, NEW_READ_ENTRY, line, REQ_RD_OWN);
    wait_idle();
    if (go_accepted != req_accepted)
      fail($sformatf("%scycle %0d: setup: drop accepted at %0d and the read at %0d", where(), cycle, go_accepted,
                     req_accepted));
    drop_cycle = go_accepted;
    send_beat(slice, EVICT_SLOT, 1'b1);

    // The other lines' reads stay open until the snoop is answered or OTHERS_OPEN has passed,
    // and the line's own read gets its GO only after the answer
    wait_answered(target, drop_cycle + OTHERS_OPEN);
    send_completion(slice, READ_ENTRY);
    send_completion(slice, OTHER_ENTRY);
    wait_idle();
    wait_answered(target, cycle + STUCK_CYCLES);
    send_go(H2D_GO, STATE_E, slice, NEW_READ_ENTRY);
    send_completion(slice, NEW_READ_ENTRY);

    // The snoops below the place resolve on the missing beat, the first of them forwarding the line
    send_beat(slice, FILL_SLOT, 1'b1);
    foreach (fillers[i])
      wait_answered(fillers[i], cycle + STUCK_CYCLES);
    send_go(H2D_GO_WRITE_PULL_DROP, STATE_I, slice, FILL_ENTRY);
    wait_quiet();
    cases++;
  endtask

  initial begin
    model = new();
    board = new(model);
    trace = $test$plusargs("trace");
    void'($value$plusargs("test=%s", test_name));
    random_state = 64'h9E37_79B9_7F4A_7C15;
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < ENTRIES; e++)
        entry_busy[s][e] = 1'b0;
      for (int n = 0; n < WB_ENTRIES; n++)
        slot_busy[s][n] = 1'b0;
    end
    $display("BENCH survivors test %s", test_name);
  end

  initial begin
    #0.001;
    forever #0.5 clk = ~clk;
  end

  initial begin
    @(stepped);
    while (!rst_n || h2d_req_ready !== 1'b1)
      @(stepped);
    case (test_name)
      "stale_entry":
        for (int s = 0; s < SLICES; s++)
          for (int p = SNOOP_QUEUE - 1; p >= 0; p--)
            stale_entry(s, p);
      default:
        fail($sformatf("unknown test '%s'", test_name));
    endcase
    case_place = -1;
    tick(8);
    board.drain_report(cycle);
    collect_failures();
    foreach (model.error_count[i])
      if (model.error_count[i] != 0)
        fail($sformatf("bench sent %0d malformed messages of error class %0d", model.error_count[i], i));
    finish_run();
  end

endmodule
