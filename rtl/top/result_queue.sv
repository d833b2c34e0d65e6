module result_queue (
  input  logic        clk,
  input  logic        rst_n,

  // result words from the ranker
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,

  // result port
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready
);

  localparam int DEPTH = 2;
  localparam int POINTER_WIDTH = 1;

  logic [63:0]              storage [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH:0]   count_next;
  logic                     ready_q;
  logic                     valid_q;
  logic                     push;
  logic                     pull;
  logic                     port_taken;

  // port handshake
  assign res_valid = valid_q && rst_n;
  assign port_taken = res_valid && res_ready;
  assign word_ready = ready_q;
  assign push = word_valid && ready_q;
  assign pull = count != '0 && (port_taken || !valid_q);
  assign count_next = count + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pull);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready_q <= 1'b0;
      valid_q <= 1'b0;
      res_data <= 64'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pull) begin
        read_pointer <= read_pointer + 1'b1;
        res_data <= storage[read_pointer];
      end
      if (pull) begin
        valid_q <= 1'b1;
      end else if (port_taken) begin
        valid_q <= 1'b0;
      end
      count <= count_next;
      ready_q <= count_next < (POINTER_WIDTH + 1)'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= word_data;
    end
  end

endmodule
