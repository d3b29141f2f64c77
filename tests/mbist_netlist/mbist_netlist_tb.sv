// Memory test of the whole block, then a few snoops once the test is left
module mbist_netlist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int MBIST_LIMIT = 3000;
  localparam int AXI_LIMIT = 50;
  localparam int RESPONSE_LIMIT = 100;
  localparam int LATENCY_LIMIT = 8;
  localparam int SNOOPS = 8;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_MBIST = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h534E_0100;
  localparam logic [4:0] RSP_I_HIT_I = 5'b00100;

  // Inputs
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_phase = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [155:0] scan_in = '0;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'b0;
  logic h2d_req_valid = 1'b0;
  logic [2:0] h2d_req_opcode = '0;
  logic [45:0] h2d_req_addr = '0;
  logic [11:0] h2d_req_uqid = '0;
  logic h2d_rsp_valid = 1'b0;
  logic [3:0] h2d_rsp_opcode = '0;
  logic [3:0] h2d_rsp_state = '0;
  logic [11:0] h2d_rsp_cqid = '0;
  logic [11:0] h2d_rsp_uqid = '0;
  logic d2h_rsp_ready = 1'b1;
  logic d2h_data_ready = 1'b1;
  logic cc_req_valid = 1'b0;
  logic cc_req_complete = 1'b0;
  logic [11:0] cc_req_cqid = '0;
  logic [45:0] cc_req_addr = '0;
  logic [4:0] cc_req_opcode = '0;
  logic [23:0] cc_req_tag = '0;
  logic [4:0] cc_req_slot = '0;
  logic cc_wb_valid = 1'b0;
  logic [7:0] cc_wb_slot = '0;
  logic cc_wb_chunk = 1'b0;
  logic [255:0] cc_wb_data = '0;
  logic cc_rel_ready = 1'b1;
  logic s_axi_awvalid = 1'b0;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bready = 1'b0;
  logic s_axi_arvalid = 1'b0;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_rready = 1'b0;

  // Outputs
  logic [155:0] scan_out;
  logic mbist_done;
  logic mbist_fail;
  logic h2d_req_ready;
  logic h2d_rsp_ready;
  logic d2h_rsp_valid;
  logic [4:0] d2h_rsp_opcode;
  logic [11:0] d2h_rsp_uqid;
  logic d2h_data_valid;
  logic [11:0] d2h_data_uqid;
  logic d2h_data_chunk;
  logic d2h_data_bogus;
  logic [255:0] d2h_data_data;
  logic cc_req_ready;
  logic cc_wb_ready;
  logic cc_rel_valid;
  logic cc_rel_slot;
  logic [11:0] cc_rel_cqid;
  logic [23:0] cc_rel_tag;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  snoop_responder dut (.*);

  always #0.5 clk = ~clk;

  // Edges and axi_clk
  // Inputs change only at the falling edge. axi_phase is high in the cycle that ends on an
  // axi_clk edge, so an edge that finds it high is also an axi_clk edge.
  int edges = 0;
  logic axi_edge_seen = 1'b0;

  always @(posedge clk) begin
    edges <= edges + 1;
    axi_edge_seen <= axi_phase;
  end

  always @(negedge clk) axi_phase <= !axi_phase;

  // Results
  int checks = 0;

  function automatic void check(bit ok, string what);
    checks++;
    $display("CHECK %s %s", ok ? "pass" : "fail", what);
  endfunction

  function automatic string memory_names(logic [15:0] flags);
    string names = "";
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (flags[bit_index] !== 1'b0) begin
        names = {names, names == "" ? "" : " and ",
                 $sformatf("slice %0d %s SRAM", bit_index / 2, bit_index % 2 ? "request" : "write-back")};
      end
    end
    return names == "" ? "none" : names;
  endfunction

  // mbist_fail from the reset release to the end
  logic watch_fail = 1'b0;
  int fail_edge = -1;

  always @(negedge clk) begin
    if (watch_fail && mbist_fail !== 1'b0 && fail_edge < 0) begin
      fail_edge = edges;
    end
  end

  // Link outputs
  logic traffic = 1'b0;
  int response_edge [$];
  logic [4:0] response_opcode [$];
  logic [11:0] response_uqid [$];
  int stray_edge = -1;

  always @(negedge clk) begin
    if (traffic) begin
      if (d2h_rsp_valid !== 1'b0) begin
        response_edge.push_back(edges + 1);
        response_opcode.push_back(d2h_rsp_opcode);
        response_uqid.push_back(d2h_rsp_uqid);
      end
      if ((d2h_data_valid !== 1'b0 || cc_rel_valid !== 1'b0) && stray_edge < 0) begin
        stray_edge = edges + 1;
      end
    end
  end

  // AXI4-Lite read
  task automatic axi_clock();
    do @(negedge clk); while (!axi_edge_seen);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit answered);
    logic ready;
    logic valid;
    int wait_count = 0;

    answered = 1'b0;
    data = 'x;
    response = 'x;
    axi_clock();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      ready = s_axi_arready;
      axi_clock();
      wait_count++;
    end while (ready !== 1'b1 && wait_count < AXI_LIMIT);
    s_axi_arvalid = 1'b0;
    if (ready !== 1'b1) return;

    s_axi_rready = 1'b1;
    wait_count = 0;
    do begin
      valid = s_axi_rvalid;
      data = s_axi_rdata;
      response = s_axi_rresp;
      axi_clock();
      wait_count++;
    end while (valid !== 1'b1 && wait_count < AXI_LIMIT);
    s_axi_rready = 1'b0;
    answered = valid === 1'b1;
  endtask

  task automatic read_register(input logic [7:0] address, input string name, output logic [31:0] data,
                               output bit okay);
    logic [1:0] response;
    bit answered;
    axi_read(address, data, response, answered);
    okay = answered && response === 2'b00;
    if (!okay) begin
      check(1'b0, $sformatf("%s read: %s", name,
                            answered ? $sformatf("response %02b", response) : "no answer within the limit"));
    end
  endtask

  // One snoop, answered before the next
  task automatic snoop(int index);
    logic [2:0] opcode;
    logic [45:0] address;
    logic [11:0] uqid;
    logic ready;
    int accept_edge;
    int wait_count = 0;
    string what;

    opcode = 3'd1 + 3'(index % 3);
    address = {40'h5A_3C96_0F, 3'(index), 3'(index)};
    uqid = 12'h200 + 12'(index);
    what = $sformatf("snoop %0d (opcode %0d, slice %0d, UQID %03h)", index, opcode, address[2:0], uqid);

    @(negedge clk);
    h2d_req_valid = 1'b1;
    h2d_req_opcode = opcode;
    h2d_req_addr = address;
    h2d_req_uqid = uqid;
    do begin
      ready = h2d_req_ready;
      @(negedge clk);
      wait_count++;
    end while (ready !== 1'b1 && wait_count < RESPONSE_LIMIT);
    accept_edge = edges;
    h2d_req_valid = 1'b0;
    if (ready !== 1'b1) begin
      check(1'b0, $sformatf("%s: not accepted within %0d cycles", what, RESPONSE_LIMIT));
      return;
    end

    wait_count = 0;
    while (response_edge.size() == 0 && wait_count < RESPONSE_LIMIT) begin
      @(negedge clk);
      wait_count++;
    end
    if (response_edge.size() == 0) begin
      check(1'b0, $sformatf("%s: no response within %0d cycles", what, RESPONSE_LIMIT));
      return;
    end
    check(response_opcode[0] === RSP_I_HIT_I && response_uqid[0] === uqid &&
          response_edge[0] - accept_edge <= LATENCY_LIMIT,
          $sformatf("%s: response %05b UQID %03h after %0d cycles", what, response_opcode[0], response_uqid[0],
                    response_edge[0] - accept_edge));
    void'(response_edge.pop_front());
    void'(response_opcode.pop_front());
    void'(response_uqid.pop_front());
  endtask

  // Readies of the message inputs
  function automatic logic [3:0] readies();
    return {h2d_req_ready, h2d_rsp_ready, cc_req_ready, cc_wb_ready};
  endfunction

  initial begin
    logic [31:0] data;
    bit okay;
    int start_edge;
    int done_edge;
    int exit_edge;
    bit readies_right;

    // Both resets, released just after an axi_clk edge
    repeat (RESET_CYCLES) @(negedge clk);
    axi_clock();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (8) @(negedge clk);
    watch_fail = 1'b1;

    // Memory test
    mbist_mode = 1'b1;
    repeat (6) @(negedge clk);
    mbist_start = 1'b1;
    @(negedge clk);
    start_edge = edges;
    mbist_start = 1'b0;
    repeat (2) @(negedge clk);
    check(mbist_done === 1'b0, $sformatf("mbist_done low after the start: %b", mbist_done));

    while (mbist_done !== 1'b1 && edges - start_edge < MBIST_LIMIT) begin
      @(negedge clk);
    end
    done_edge = edges;
    check(mbist_done === 1'b1, $sformatf("mbist_done within %0d cycles", MBIST_LIMIT));
    if (mbist_done === 1'b1) begin
      $display("MBIST cycles %0d", done_edge - start_edge);
    end

    // Results over AXI4-Lite, still in mbist_mode
    read_register(REG_ID, "ID", data, okay);
    if (okay) check(data === ID_VALUE, $sformatf("ID reads %08h", data));
    read_register(REG_STATUS, "STATUS", data, okay);
    if (okay) check(data[1:0] === 2'b01, $sformatf("STATUS in the test: MBIST_DONE %b MBIST_FAIL %b", data[0], data[1]));
    read_register(REG_MBIST, "MBIST", data, okay);
    if (okay) check(data === 32'h0, $sformatf("MBIST reads %08h (failing memories: %s)", data, memory_names(data[15:0])));

    // Leaving the test runs the core reset, with R the first edge that samples mbist_mode low.
    // An output seen after edge k is what edge k+1 samples, so the readies must be seen low
    // up to R+2 and high after R+3.
    @(negedge clk);
    mbist_mode = 1'b0;
    exit_edge = edges + 1;
    readies_right = readies() === 4'b0000;
    while (edges < exit_edge + 2) begin
      @(negedge clk);
      if (readies() !== 4'b0000) readies_right = 1'b0;
    end
    @(negedge clk);
    if (readies() !== 4'b1111) readies_right = 1'b0;
    check(readies_right, $sformatf("after the test: readies low to edge R+3, at R+4 %b", readies()));

    repeat (4) @(negedge clk);
    check(mbist_done === 1'b1, $sformatf("mbist_done held after the test: %b", mbist_done));
    read_register(REG_STATUS, "STATUS", data, okay);
    if (okay) check(data[2:0] === 3'b001, $sformatf("STATUS after the test: MBIST_DONE %b MBIST_FAIL %b CORE_RESET %b",
                                                   data[0], data[1], data[2]));

    // Snoops that miss, one in each slice
    traffic = 1'b1;
    for (int index = 0; index < SNOOPS; index++) begin
      snoop(index);
    end
    repeat (20) @(negedge clk);
    traffic = 1'b0;
    check(response_edge.size() == 0 && stray_edge < 0,
          $sformatf("no other response, line or release: %0d more responses, %s", response_edge.size(),
                    stray_edge < 0 ? "no line or release" : $sformatf("line or release at edge %0d", stray_edge)));

    watch_fail = 1'b0;
    check(fail_edge < 0, fail_edge < 0 ? "mbist_fail low throughout"
                                       : $sformatf("mbist_fail low throughout: high after edge %0d, %0d after the start",
                                                   fail_edge, fail_edge - start_edge));
    $display("MBIST_NETLIST checked %0d items", checks);
    $finish;
  end

  // Watchdog
  initial begin
    #50us;
    check(1'b0, "watchdog: the run passed 50 us");
    $finish;
  end
endmodule
