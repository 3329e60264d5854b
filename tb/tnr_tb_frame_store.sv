// Frame-store model: two frame buffers by output parity, answering in order.
module tnr_tb_frame_store #(
  parameter int LINES = 128,
  parameter int MAX_DELAY = 192
) (
  input  logic        clk,
  input  logic        fs_req_valid,
  input  logic [20:0] fs_req_addr,
  output logic        fs_req_ready,
  output logic        fs_rsp_valid,
  output logic [79:0] fs_rsp_data
);
  import tnr_model_pkg::*;

  localparam int LINE_PITCH = 2048;

  // Lines of each buffer, LINES unless a run asks for more
  int lines = LINES;

  // delay_mode: 0 prompt (1 to 8 cycles), 1 random up to the maximum, 2 always the maximum
  int delay_mode = 0;
  int ready_percent = 100;
  bit serving = 0;
  int edge_count = 0;
  int outstanding = 0;
  int accepted_requests = 0;
  int bad_requests = 0;

  logic [19:0] memory [];
  int writer [];

  int due_edge [$];
  logic [79:0] due_data [$];
  int last_due = 0;
  tnr_random random_stream = new(1);

  function automatic int word_index(int parity, int line, int x);
    return (parity * lines + line) * LINE_PITCH + x;
  endfunction

  // Random power-up contents; writer 0 marks a word no frame has written
  function automatic void initialize(int seed, int buffer_lines = LINES);
    lines = buffer_lines;
    memory = new[2 * lines * LINE_PITCH];
    writer = new[2 * lines * LINE_PITCH];
    random_stream = new(seed);
    for (int index = 0; index < 2 * lines * LINE_PITCH; index++) begin
      memory[index] = random_stream.next() & 20'hFFFFF;
      writer[index] = 0;
    end
  endfunction

  function automatic int read_pixel(int parity, int x, int y);
    return memory[word_index(parity, y, x)];
  endfunction

  function automatic int pixel_writer(int parity, int x, int y);
    return writer[word_index(parity, y, x)];
  endfunction

  function automatic void write_pixel(int parity, int x, int y, int data, int frame_identifier);
    if (x < LINE_PITCH && y < lines) begin
      memory[word_index(parity, y, x)] = data;
      writer[word_index(parity, y, x)] = frame_identifier;
    end
  endfunction

  function automatic int next_delay();
    case (delay_mode)
      0: return random_stream.range(1, 8);
      2: return MAX_DELAY;
      default: return random_stream.chance(15) ? MAX_DELAY : random_stream.range(1, MAX_DELAY);
    endcase
  endfunction

  initial begin
    fs_req_ready = 0;
    fs_rsp_valid = 0;
    fs_rsp_data = 0;
  end

  always @(posedge clk) begin
    edge_count = edge_count + 1;

    // accept a request and read its beat now
    if (fs_req_valid && fs_req_ready) begin
      int parity;
      int line;
      int beat;
      int due;
      logic [79:0] beat_data;
      parity = fs_req_addr[20];
      line = fs_req_addr[19:9];
      beat = fs_req_addr[8:0];
      beat_data = 0;
      if (line < lines && 4 * beat + 3 < LINE_PITCH) begin
        for (int k = 0; k < 4; k++)
          beat_data[20 * k +: 20] = memory[word_index(parity, line, 4 * beat + k)];
      end else begin
        bad_requests++;
        beat_data = {4{20'hBAD00}};
      end
      due = edge_count + next_delay();
      if (due <= last_due)
        due = last_due + 1;
      last_due = due;
      due_edge.push_back(due);
      due_data.push_back(beat_data);
      accepted_requests++;
    end

    // present the head response so that the block samples it on its due edge
    if (due_edge.size() > 0 && due_edge[0] == edge_count + 1) begin
      fs_rsp_valid <= 1;
      fs_rsp_data <= due_data[0];
      void'(due_edge.pop_front());
      void'(due_data.pop_front());
    end else begin
      fs_rsp_valid <= 0;
      fs_rsp_data <= {random_stream.next(), random_stream.next(), random_stream.next()};
    end
    outstanding = due_edge.size();

    // no request is taken before the testbench has reset the block once
    fs_req_ready <= random_stream.range(0, 99) < ready_percent && serving;
  end

endmodule
