// Hash of the ports at every clock edge, to compare one run of two testbench versions; bound into tnr_tb
module tnr_port_hash;
  longint unsigned clk_hash = 64'hCBF29CE484222325;
  longint unsigned cfg_hash = 64'hCBF29CE484222325;
  longint unsigned clk_edges = 0;

  function automatic longint unsigned mix(longint unsigned hash, longint unsigned value);
    hash = (hash ^ value) * 64'h100000001B3;
    return hash ^ (hash >> 29);
  endfunction

  always @(posedge tnr_tb.clk) begin
    clk_edges++;
    clk_hash = mix(clk_hash, {tnr_tb.rst_n, tnr_tb.vid_in_valid, tnr_tb.vid_in_first, tnr_tb.vid_in_data,
                              tnr_tb.vid_in_ready, tnr_tb.mv_in_valid, tnr_tb.mv_in_first, tnr_tb.mv_in_data,
                              tnr_tb.mv_in_ready});
    clk_hash = mix(clk_hash, {tnr_tb.vid_out_valid, tnr_tb.vid_out_first, tnr_tb.vid_out_parity,
                              tnr_tb.vid_out_data, tnr_tb.vid_out_ready, tnr_tb.fs_req_valid, tnr_tb.fs_req_addr,
                              tnr_tb.fs_req_ready});
    clk_hash = mix(clk_hash, {tnr_tb.fs_rsp_valid, tnr_tb.fs_rsp_data[63:0]});
    clk_hash = mix(clk_hash, {tnr_tb.fs_rsp_data[79:64], tnr_tb.reg_req, tnr_tb.reg_ack, tnr_tb.reg_rdata,
                              tnr_tb.cfg_rst_n});
  end

  always @(posedge tnr_tb.cfg_clk)
    cfg_hash = mix(cfg_hash, {tnr_tb.cfg_rst_n, tnr_tb.reg_req, tnr_tb.reg_write, tnr_tb.reg_addr,
                              tnr_tb.reg_wdata, tnr_tb.reg_ack, tnr_tb.reg_rdata});

  final
    $display("PORT HASH clk %016h cfg %016h after %0d clk edges", clk_hash, cfg_hash, clk_edges);
endmodule

bind tnr_tb tnr_port_hash u_port_hash();
