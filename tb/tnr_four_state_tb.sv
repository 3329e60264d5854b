// Four-state run of the RTL from an unknown start: no control output stays unknown after reset
`timescale 1ns/1ps

module tnr_four_state_tb;
  import tnr_pkg::*;

  localparam real CLK_PERIOD = 7.0;
  localparam real CFG_PERIOD = 37.037;
  localparam int RESET_CYCLES = 256;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int STORE_DELAY = 12;
  localparam int ACK_TIMEOUT = 200;
  localparam int REPORT_LIMIT = 10;
  localparam int WIDTH = 64;
  localparam int HEIGHT = 32;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;

  logic                   vid_in_valid = 1'bx;
  logic                   vid_in_first = 1'bx;
  logic [19:0]            vid_in_data = 'x;
  logic                   vid_in_ready;
  logic                   mv_in_valid = 1'bx;
  logic                   mv_in_first = 1'bx;
  logic [17:0]            mv_in_data = 'x;
  logic                   mv_in_ready;
  logic                   vid_out_valid;
  logic                   vid_out_first;
  logic                   vid_out_parity;
  logic [19:0]            vid_out_data;
  logic                   vid_out_ready = 1'bx;
  logic                   fs_req_valid;
  logic [20:0]            fs_req_addr;
  logic                   fs_req_ready = 1'bx;
  logic                   fs_rsp_valid = 1'bx;
  logic [79:0]            fs_rsp_data = 'x;
  logic                   reg_req = 1'bx;
  logic                   reg_write = 1'bx;
  logic [7:0]             reg_addr = 'x;
  logic [15:0]            reg_wdata = 'x;
  logic                   reg_ack;
  logic [15:0]            reg_rdata;
  // The mode pins are static in a system, so they are known from the start.
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;
  logic [SCAN_CHAINS-1:0] scan_out;

  // The register clock starts at an odd phase to the main clock
  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end
  initial begin
    #(CFG_PERIOD / 3.0);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  tnr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .vid_in_valid   (vid_in_valid),
    .vid_in_first   (vid_in_first),
    .vid_in_data    (vid_in_data),
    .vid_in_ready   (vid_in_ready),
    .mv_in_valid    (mv_in_valid),
    .mv_in_first    (mv_in_first),
    .mv_in_data     (mv_in_data),
    .mv_in_ready    (mv_in_ready),
    .vid_out_valid  (vid_out_valid),
    .vid_out_first  (vid_out_first),
    .vid_out_parity (vid_out_parity),
    .vid_out_data   (vid_out_data),
    .vid_out_ready  (vid_out_ready),
    .fs_req_valid   (fs_req_valid),
    .fs_req_addr    (fs_req_addr),
    .fs_req_ready   (fs_req_ready),
    .fs_rsp_valid   (fs_rsp_valid),
    .fs_rsp_data    (fs_rsp_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Checks
  // Data buses count only while their valid is high, and reg_rdata, which is reset and then
  // loaded only with read data, in every cycle. A stitched netlist drives scan_out from the
  // last flop of each chain, which functional mode leaves free, so a netlist run leaves
  // scan_out out.
  bit   netlist = $test$plusargs("netlist");
  bit   clk_checking = 1'b0;
  bit   cfg_checking = 1'b0;
  int   checks [string];
  int   unknown [string];
  int   clk_cycles_checked = 0;
  int   cfg_cycles_checked = 0;

  function automatic void check_known(string name, logic [79:0] value);
    checks[name]++;
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
    end
    if ($isunknown(value)) begin
      unknown[name]++;
      if (unknown[name] <= REPORT_LIMIT) begin
        $display("%t: %s is unknown", $realtime, name);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (clk_checking) begin
      clk_cycles_checked++;
      check_known("vid_in_ready", vid_in_ready);
      check_known("mv_in_ready", mv_in_ready);
      check_known("vid_out_valid", vid_out_valid);
      check_known("vid_out_first", vid_out_first);
      check_known("vid_out_parity", vid_out_parity);
      check_known("fs_req_valid", fs_req_valid);
      for (int chain = 0; chain < SCAN_CHAINS && !netlist; chain++) begin
        check_known($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
      if (vid_out_valid === 1'b1) begin
        check_known("vid_out_data while valid", vid_out_data);
      end
      if (fs_req_valid === 1'b1) begin
        check_known("fs_req_addr while valid", fs_req_addr);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      cfg_cycles_checked++;
      check_known("reg_ack", reg_ack);
      check_known("reg_rdata", reg_rdata);
    end
  end

  // Link sources
  // Data is unknown whenever valid is low, and the picture restarts after each rst_n.
  int  pixel_count = 0;
  int  vector_count = 0;
  bit  traffic = 1'b0;

  always @(posedge clk) begin
    if (!traffic) begin
      pixel_count <= 0;
      vector_count <= 0;
    end else begin
      if (vid_in_valid === 1'b1 && vid_in_ready === 1'b1) begin
        pixel_count <= pixel_count + 1;
      end
      if (mv_in_valid === 1'b1 && mv_in_ready === 1'b1) begin
        vector_count <= vector_count + 1;
      end
    end
  end

  always_comb begin
    if (!traffic) begin
      vid_in_first = 1'bx;
      vid_in_data = 'x;
      mv_in_first = 1'bx;
      mv_in_data = 'x;
    end else begin
      vid_in_first = (pixel_count % (WIDTH * HEIGHT)) == 0;
      vid_in_data = 20'((pixel_count * 37) ^ (pixel_count << 10));
      mv_in_first = (vector_count % (WIDTH * HEIGHT / 64)) == 0;
      mv_in_data = {8'(vector_count % 9 - 4), 10'(vector_count % 13 - 6)};
    end
  end

  // Frame store: every accepted request is answered STORE_DELAY cycles later
  logic [79:0] store_queue [$];
  int          store_due [$];
  int          cycle = 0;
  bit          store_on = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (store_on) begin
      if (fs_req_valid === 1'b1 && fs_req_ready === 1'b1) begin
        store_queue.push_back({4{fs_req_addr[19:0]}});
        store_due.push_back(cycle + STORE_DELAY);
      end
      if (store_due.size() > 0 && store_due[0] <= cycle) begin
        fs_rsp_valid <= 1'b1;
        fs_rsp_data <= store_queue.pop_front();
        void'(store_due.pop_front());
      end else begin
        fs_rsp_valid <= 1'b0;
        fs_rsp_data <= 'x;
      end
    end
  end

  // Register master
  task automatic register_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                                 output logic [15:0] read_data);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      $error("register access to 0x%h got no acknowledge in %0d cfg_clk cycles", address, ACK_TIMEOUT);
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  task automatic register_write(logic [7:0] address, logic [15:0] data);
    logic [15:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(logic [7:0] address);
    logic [15:0] value;
    register_access(1'b0, address, 'x, value);
    $display("%t: register 0x%h reads 0x%h", $realtime, address, value);
  endtask

  task automatic start_frames();
    register_write(ADDR_WIDTH, 16'(WIDTH));
    register_write(ADDR_HEIGHT, 16'(HEIGHT));
    register_write(ADDR_CTRL, 16'h0001);
    register_read(ADDR_ID);
    register_read(ADDR_STATUS);
  endtask

  // Idle inputs of a domain that leaves reset
  task automatic idle_clk_inputs();
    vid_in_valid = 1'b0;
    mv_in_valid = 1'b0;
    vid_out_ready = 1'b1;
    fs_req_ready = 1'b1;
    store_on = 1'b1;
  endtask

  task automatic idle_cfg_inputs();
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
  endtask

  // Sequence
  initial begin
    // Both resets from an unknown start, every input unknown. The resets fall before the
    // first clock edge, because the RTL's assertions are disabled only by a known reset.
    $timeformat(-9, 1, " ns", 0);
    #1ns;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (RESET_CYCLES - 8) @(posedge clk);
    @(negedge clk);
    idle_clk_inputs();
    idle_cfg_inputs();
    repeat (8) @(posedge clk);

    // Release, then check from a few cycles on
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge clk);
        clk_checking = 1'b1;
      end
      begin
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge cfg_clk);
        cfg_checking = 1'b1;
      end
    join

    // Idle, then a picture with register traffic
    repeat (100) @(posedge clk);
    @(negedge clk);
    traffic = 1'b1;
    vid_in_valid = 1'b1;
    mv_in_valid = 1'b1;
    start_frames();
    repeat (TRAFFIC_CYCLES) @(posedge clk);

    // rst_n alone in mid-traffic, inputs still offered
    @(negedge clk);
    rst_n = 1'b0;
    traffic = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    traffic = 1'b1;
    start_frames();
    repeat (TRAFFIC_CYCLES / 2) @(posedge clk);

    // cfg_rst_n alone, with a read in flight
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_FRAME_COUNT;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    idle_cfg_inputs();
    cfg_rst_n = 1'b1;
    repeat (20) @(posedge cfg_clk);
    register_read(ADDR_STATUS);
    register_read(ADDR_FRAME_COUNT);
    repeat (200) @(posedge clk);

    // Results
    $display("four-state: %0s, %0d clk cycles and %0d cfg_clk cycles checked, %0d pixels and %0d vectors accepted since the last rst_n",
             netlist ? "netlist, scan_out left out" : "RTL", clk_cycles_checked, cfg_cycles_checked, pixel_count, vector_count);
    foreach (checks[name]) begin
      $display("  %s: known in %0d of %0d samples", name, checks[name] - unknown[name], checks[name]);
    end
    if (clk_cycles_checked < 1000 || cfg_cycles_checked < 100 || checks["vid_out_data while valid"] == 0) begin
      $error("four-state: too little was checked");
    end
    foreach (unknown[name]) begin
      if (unknown[name] > 0) begin
        $error("four-state: %s was unknown in %0d samples", name, unknown[name]);
      end
    end
    $display("FOUR STATE %s", (unknown.sum() == 0) ? "PASS" : "FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD * (RESET_CYCLES * 2 + TRAFFIC_CYCLES * 3));
    $error("four-state: watchdog expired");
    $finish;
  end

endmodule
