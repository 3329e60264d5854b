// Register port and register file
//
// The request on cfg_clk is held in cfg registers and crosses into clk by a
// four-phase handshake: a synchronized request, an access in clk, and an
// acknowledge synchronized back, with the read data held in clk registers.
// Held address, data and read data change only while their side of the
// handshake is idle, so an access survives either reset whole or not at all.
module tnr_regs
  import tnr_pkg::*;
(
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [15:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [15:0]           reg_rdata,

  output logic                  ctrl_enable,
  output logic                  ctrl_bypass,
  output logic                  ctrl_noise_manual,
  output logic [10:0]           width_reg,
  output logic [10:0]           height_reg,
  output logic [7:0]            noise_manual_level,
  output logic [3:0]            hist_shift,
  output logic [7:0]            percentile,
  output logic [3:0]            luma_shift,
  output logic [3:0]            chroma_shift,
  output logic [7:0]            hist_index,

  output logic                  curve_write,
  output logic                  curve_chroma,
  output logic [INDEX_BITS-1:0] curve_address,
  output logic [7:0]            curve_write_data,
  input  logic [7:0]            curve_read_data,

  output logic                  hist_read_request,
  input  logic                  hist_read_done,
  input  logic [15:0]           hist_read_data,

  input  logic                  noise_ready,
  input  logic                  frame_busy,
  input  logic [7:0]            noise_level,
  input  logic [7:0]            noise_estimate,
  input  logic [15:0]           stat_clamp,
  input  logic [20:0]           stat_chroma,
  input  logic [15:0]           frame_count
);

  // cfg side of the handshake
  logic        cfg_request_q;
  logic        cfg_release_q;
  logic        cfg_write_q;
  logic [7:0]  cfg_address_q;
  logic [15:0] cfg_write_data_q;
  logic        ack_synced;
  logic        ack_q;
  logic [15:0] read_data_q;
  logic        cfg_start;
  logic        cfg_finish;

  assign cfg_start = !cfg_request_q && !cfg_release_q && reg_req;
  assign cfg_finish = cfg_request_q && ack_synced;

  // The release state is also the reset state: no capture while cfg_rst_n is
  // low, and the next request waits for the old acknowledge to fall.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_request_q <= 1'b0;
      cfg_release_q <= 1'b1;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= cfg_finish;

      if (cfg_start) begin
        cfg_request_q <= 1'b1;
      end else if (cfg_finish) begin
        cfg_request_q <= 1'b0;
      end

      if (cfg_finish) begin
        cfg_release_q <= 1'b1;
      end else if (!ack_synced) begin
        cfg_release_q <= 1'b0;
      end

      if (cfg_finish && !cfg_write_q) begin
        reg_rdata <= read_data_q;
      end
    end
  end

  // held request, no functional reset
  always_ff @(posedge cfg_clk) begin
    if (cfg_start) begin
      cfg_write_q <= reg_write;
      cfg_address_q <= reg_addr;
      cfg_write_data_q <= reg_wdata;
    end
  end

  // synchronizers
  logic request_synced;

  tnr_bit_sync u_request_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .d       (cfg_request_q),
    .q       (request_synced)
  );

  tnr_bit_sync u_ack_sync (
    .clk     (cfg_clk),
    .reset_n (cfg_rst_n),
    .d       (ack_q),
    .q       (ack_synced)
  );

  // address decode
  logic ctrl_selected;
  logic width_selected;
  logic height_selected;
  logic noise_manual_selected;
  logic hist_ctrl_selected;
  logic index_shift_selected;
  logic hist_index_selected;
  logic hist_data_selected;
  logic luma_curve_selected;
  logic chroma_curve_selected;

  assign ctrl_selected = cfg_address_q == ADDR_CTRL;
  assign width_selected = cfg_address_q == ADDR_WIDTH;
  assign height_selected = cfg_address_q == ADDR_HEIGHT;
  assign noise_manual_selected = cfg_address_q == ADDR_NOISE_MANUAL;
  assign hist_ctrl_selected = cfg_address_q == ADDR_HIST_CTRL;
  assign index_shift_selected = cfg_address_q == ADDR_INDEX_SHIFT;
  assign hist_index_selected = cfg_address_q == ADDR_HIST_INDEX;
  assign hist_data_selected = cfg_address_q == ADDR_HIST_DATA;
  assign luma_curve_selected = {1'b0, cfg_address_q} >= {1'b0, ADDR_LUMA_CURVE}
                            && {1'b0, cfg_address_q} < {1'b0, ADDR_LUMA_CURVE} + 9'(CURVE_DEPTH);
  assign chroma_curve_selected = {1'b0, cfg_address_q} >= {1'b0, ADDR_CHROMA_CURVE}
                              && {1'b0, cfg_address_q} < {1'b0, ADDR_CHROMA_CURVE} + 9'(CURVE_DEPTH);

  // Revision B hooks, kept by name for the metal-only change
  (* keep *) logic status_selected;
  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic status_read;
  // verilator lint_on UNUSEDSIGNAL
  (* keep *) logic read_bit2_rest;

  assign status_selected = cfg_address_q == ADDR_STATUS;

  // clk side access
  logic request_dropped_q;
  logic access;
  logic access_write;
  logic access_read;
  logic hist_access;

  assign access = request_synced && !ack_q && !hist_read_request;
  assign access_write = access && cfg_write_q;
  assign access_read = access && !cfg_write_q;
  assign hist_access = access_read && hist_data_selected;
  assign status_read = access_read && status_selected;

  // A HIST_DATA read that loses its request during the wait (cfg_rst_n) ends
  // without an acknowledge, because the request seen next is a new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      hist_read_request <= 1'b0;
      request_dropped_q <= 1'b0;
    end else begin
      if (hist_access) begin
        hist_read_request <= 1'b1;
      end else if (hist_read_done) begin
        hist_read_request <= 1'b0;
      end

      if (hist_access) begin
        request_dropped_q <= 1'b0;
      end else if (hist_read_request && !request_synced) begin
        request_dropped_q <= 1'b1;
      end

      if (access && !hist_access) begin
        ack_q <= 1'b1;
      end else if (hist_read_request && hist_read_done && request_synced && !request_dropped_q) begin
        ack_q <= 1'b1;
      end else if (!request_synced) begin
        ack_q <= 1'b0;
      end
    end
  end

  // register file
  logic [2:0] ctrl_q;
  logic [7:0] width_q;
  logic [6:0] height_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= '0;
      width_q <= WIDTH_RESET[10:3];
      height_q <= HEIGHT_RESET[10:4];
      noise_manual_level <= NOISE_MANUAL_RESET;
      hist_shift <= HIST_SHIFT_RESET;
      percentile <= PERCENTILE_RESET;
      luma_shift <= LUMA_SHIFT_RESET;
      chroma_shift <= CHROMA_SHIFT_RESET;
      hist_index <= '0;
    end else if (access_write) begin
      if (ctrl_selected) begin
        ctrl_q <= cfg_write_data_q[2:0];
      end
      if (width_selected) begin
        width_q <= cfg_write_data_q[10:3];
      end
      if (height_selected) begin
        height_q <= cfg_write_data_q[10:4];
      end
      if (noise_manual_selected) begin
        noise_manual_level <= cfg_write_data_q[7:0];
      end
      if (hist_ctrl_selected) begin
        hist_shift <= cfg_write_data_q[3:0];
        percentile <= cfg_write_data_q[15:8];
      end
      if (index_shift_selected) begin
        luma_shift <= cfg_write_data_q[3:0];
        chroma_shift <= cfg_write_data_q[7:4];
      end
      if (hist_index_selected) begin
        hist_index <= cfg_write_data_q[7:0];
      end
    end
  end

  assign ctrl_enable = ctrl_q[0];
  assign ctrl_bypass = ctrl_q[1];
  assign ctrl_noise_manual = ctrl_q[2];
  assign width_reg = {width_q, 3'b000};
  assign height_reg = {height_q, 4'b0000};

  // curve port
  assign curve_write = access_write && (luma_curve_selected || chroma_curve_selected);
  assign curve_chroma = chroma_curve_selected;
  assign curve_address = INDEX_BITS'(cfg_address_q - (chroma_curve_selected ? ADDR_CHROMA_CURVE : ADDR_LUMA_CURVE));
  assign curve_write_data = cfg_write_data_q[7:0];

  // stepping bits of ID
  logic [7:0] revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    tnr_metal_bit #(
      .VALUE (ID_REVISION[bit_index])
    ) u_bit (
      .value (revision[bit_index])
    );
  end

  // read mux, STATUS apart
  logic [15:0] rest_value;
  logic [1:0]  status_bits;
  logic [15:0] read_value;

  always_comb begin
    rest_value = '0;
    if (luma_curve_selected || chroma_curve_selected) begin
      rest_value = {8'h00, curve_read_data};
    end else begin
      case (cfg_address_q)
        ADDR_ID:             rest_value = {ID_BLOCK, revision};
        ADDR_CTRL:           rest_value = {13'h0000, ctrl_q};
        ADDR_WIDTH:          rest_value = {5'h00, width_reg};
        ADDR_HEIGHT:         rest_value = {5'h00, height_reg};
        ADDR_NOISE_MANUAL:   rest_value = {8'h00, noise_manual_level};
        ADDR_NOISE_LEVEL:    rest_value = {8'h00, noise_level};
        ADDR_NOISE_EST:      rest_value = {8'h00, noise_estimate};
        ADDR_HIST_CTRL:      rest_value = {percentile, 4'h0, hist_shift};
        ADDR_INDEX_SHIFT:    rest_value = {8'h00, chroma_shift, luma_shift};
        ADDR_STAT_CLAMP:     rest_value = stat_clamp;
        ADDR_STAT_CHROMA_LO: rest_value = stat_chroma[15:0];
        ADDR_STAT_CHROMA_HI: rest_value = {11'h000, stat_chroma[20:16]};
        ADDR_FRAME_COUNT:    rest_value = frame_count;
        ADDR_HIST_INDEX:     rest_value = {8'h00, hist_index};
        default:             rest_value = '0;
      endcase
    end
  end

  // Bit 2 of STATUS is the place of revision B's sticky clamp flag.
  assign read_bit2_rest = rest_value[2];
  assign status_bits = status_selected ? {frame_busy, noise_ready} : 2'b00;
  assign read_value = {rest_value[15:3], status_selected ? 1'b0 : read_bit2_rest, rest_value[1:0] | status_bits};

  // held read data, no functional reset
  always_ff @(posedge clk) begin
    if (access_read) begin
      read_data_q <= read_value;
    end else if (hist_read_request && hist_read_done) begin
      read_data_q <= hist_read_data;
    end
  end

endmodule
