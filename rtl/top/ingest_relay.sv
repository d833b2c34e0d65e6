module ingest_relay (
  input  logic        clk,
  input  logic        rst_n,

  // from the port stage on the spine
  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  // slice port
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  logic [31:0] entry [2];
  logic        write_index;
  logic        read_index;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  logic        room;

  // in_ready is a registered room flag, so a beat offered while it is high always has a
  // free entry, and that entry samples in_data on every such edge. The relay counts its
  // pushes and enables its entries from room, a copy of in_ready, so that in_ready loads
  // only the far side. Otherwise the push here and the pop on the far side are the same
  // gate, which synthesis shares, and the relay's own count then waits on a round trip
  // across the die. keep holds both copies.
  assign push = in_valid && room;
  assign pop = out_valid && out_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      count <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      write_index <= write_index ^ push;
      read_index <= read_index ^ pop;
      count <= count_next;
      out_valid <= count_next != 2'd0;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= count_next < 2'd2;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= count_next < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (room && write_index == 1'(e)) begin
        entry[e] <= in_data;
      end
    end
  end

  assign out_data = read_index ? entry[1] : entry[0];

endmodule
