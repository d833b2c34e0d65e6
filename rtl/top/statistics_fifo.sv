module statistics_fifo (
  input  logic         clk,
  input  logic         rst_n,

  // slice statistic port
  input  logic [103:0] stat_data,
  input  logic         stat_valid,
  output logic         stat_ready,

  // combiner side
  input  logic         pop,
  output logic [103:0] head_data,
  output logic         head_last,
  output logic         filled,
  output logic         filled_two
);

  // Two entries leave a bubble where a push meets a full FIFO, which costs 3 cycles a
  // job; a third entry would remove it for 104 flops a slice.
  localparam int DEPTH = 2;
  localparam int COUNT_WIDTH = 2;

  logic [103:0]           entry [DEPTH];
  logic [DEPTH-1:0]       write_select;
  logic [DEPTH-1:0]       read_select;
  logic [DEPTH-1:0]       read_select_next;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   push;
  logic                   head_last_next;

  // stat_ready is a registered room flag, so a word offered while it is high
  // always has a free entry
  assign push = stat_valid && stat_ready;
  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  // pointers are one-hot, so the head is read through a single AND-OR level
  assign read_select_next = pop ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;

  always_comb begin
    head_last_next = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_select_next[e]) begin
        head_last_next = push && write_select[e] ? stat_data[103] : entry[e][103];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      stat_ready <= 1'b0;
      filled <= 1'b0;
      filled_two <= 1'b0;
      head_last <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      read_select <= read_select_next;
      count <= count_next;
      stat_ready <= count_next < COUNT_WIDTH'(DEPTH);
      filled <= count_next != '0;
      filled_two <= count_next > COUNT_WIDTH'(1);
      head_last <= count_next != '0 && head_last_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && write_select[e]) begin
        entry[e] <= stat_data;
      end
    end
  end

  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data = head_data | (entry[e] & {104{read_select[e]}});
    end
  end

endmodule
