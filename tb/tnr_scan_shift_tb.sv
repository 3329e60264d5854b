// Scan shift through every chain of a stitched netlist, against the chain table of scripts/scan_chains.tcl
`timescale 1ns/1ps

module tnr_scan_shift_tb;

  `include "scan_chain_table.svh"

  // Shift mode runs both clocks at 25 MHz
  localparam time HALF_PERIOD = 20ns;
  localparam int ORDER_CYCLES = 32;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  logic        vid_in_ready;
  logic        mv_in_ready;
  logic        vid_out_valid;
  logic        vid_out_first;
  logic        vid_out_parity;
  logic [19:0] vid_out_data;
  logic        fs_req_valid;
  logic [20:0] fs_req_addr;
  logic        reg_ack;
  logic [15:0] reg_rdata;

  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD cfg_clk = ~cfg_clk;

  tnr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .vid_in_valid   (1'b0),
    .vid_in_first   (1'b0),
    .vid_in_data    (20'd0),
    .vid_in_ready   (vid_in_ready),
    .mv_in_valid    (1'b0),
    .mv_in_first    (1'b0),
    .mv_in_data     (18'd0),
    .mv_in_ready    (mv_in_ready),
    .vid_out_valid  (vid_out_valid),
    .vid_out_first  (vid_out_first),
    .vid_out_parity (vid_out_parity),
    .vid_out_data   (vid_out_data),
    .vid_out_ready  (1'b0),
    .fs_req_valid   (fs_req_valid),
    .fs_req_addr    (fs_req_addr),
    .fs_req_ready   (1'b0),
    .fs_rsp_valid   (1'b0),
    .fs_rsp_data    (80'd0),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (8'd0),
    .reg_wdata      (16'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bits shifted in, by chain and cycle
  int  longest;
  int  total_cycles;
  bit  history [CHAIN_COUNT][];
  int  output_checks [CHAIN_COUNT];
  int  output_misses [CHAIN_COUNT];
  int  order_checks;
  int  order_misses;

  // After `cycle` rising edges, the flop at `position` holds the bit shifted in at cycle
  // cycle - 1 - position.
  function automatic void check_flop(int cycle, int chain, int position, logic value, string name);
    int index;
    index = cycle - 1 - position;
    if (index < 0) begin
      return;
    end
    order_checks++;
    if (value !== history[chain][index]) begin
      order_misses++;
      if (order_misses <= REPORT_LIMIT) begin
        $display("order: cycle %0d, chain %0d position %0d (%s) holds %b, expected %b",
                 cycle, chain, position, name, value, history[chain][index]);
      end
    end
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    end
    total_cycles = 2 * longest + ORDER_CYCLES;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      history[chain] = new[total_cycles];
    end
    $timeformat(-9, 1, " ns", 0);
    $display("scan shift: %0d chains, %0d flops, longest %0d, %0d cycles of %t",
             CHAIN_COUNT, FLOP_COUNT, longest, total_cycles, 2 * HALF_PERIOD);

    // Shift, one bit a chain and cycle
    @(negedge clk);
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        history[chain][cycle] = 1'($urandom);
        scan_in[chain] = history[chain][cycle];
      end
      @(negedge clk);

      // scan_out after cycle + 1 edges
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle + 1 >= CHAIN_LENGTH[chain]) begin
          output_checks[chain]++;
          if (scan_out[chain] !== (history[chain][cycle + 1 - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain])) begin
            output_misses[chain]++;
            if (output_misses[chain] <= REPORT_LIMIT) begin
              $display("scan_out[%0d]: cycle %0d gives %b, expected %b", chain, cycle + 1,
                       scan_out[chain], history[chain][cycle + 1 - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain]);
            end
          end
        end
      end

      // Chain order, once every chain is full
      if (cycle + 1 > total_cycles - ORDER_CYCLES) begin
        check_flops(cycle + 1);
      end
    end

    // Results
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: %0d flops, scan_out matched %0d of %0d cycles", chain, CHAIN_LENGTH[chain],
               output_checks[chain] - output_misses[chain], output_checks[chain]);
      if (output_misses[chain] > 0 || output_checks[chain] < CHAIN_LENGTH[chain]) begin
        $error("scan_out[%0d] did not return the pattern after %0d cycles", chain, CHAIN_LENGTH[chain]);
      end
    end
    $display("order: %0d flop values checked over the last %0d cycles, %0d wrong",
             order_checks, ORDER_CYCLES, order_misses);
    if (order_misses > 0 || order_checks != FLOP_COUNT * ORDER_CYCLES) begin
      $error("%0d flop values differ from the bits that their chain positions predict", order_misses);
    end
    $display("SCAN SHIFT %s", (order_misses == 0 && order_checks == FLOP_COUNT * ORDER_CYCLES
             && output_misses.sum() == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
