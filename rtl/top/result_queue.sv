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

  logic        valid_q;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        push;
  logic        port_taken;
  logic        advance;
  logic        spare_next;

  // port handshake
  assign res_valid = valid_q && rst_n;
  assign port_taken = res_valid && res_ready;
  assign push = word_valid && word_ready;
  assign advance = port_taken || !valid_q;

  // res_data is the port register itself, and the spare behind it takes a
  // word that arrives while the port holds one
  assign spare_next = advance ? spare_valid && push : spare_valid || push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      spare_valid <= 1'b0;
      word_ready <= 1'b0;
      res_data <= 64'd0;
    end else begin
      if (advance) begin
        valid_q <= spare_valid || push;
      end
      spare_valid <= spare_next;
      word_ready <= !spare_next;
      if (advance && spare_valid) begin
        res_data <= spare_data;
      end else if (advance && push) begin
        res_data <= word_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && (spare_valid || !advance)) begin
      spare_data <= word_data;
    end
  end

endmodule
