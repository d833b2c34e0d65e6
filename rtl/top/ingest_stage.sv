module ingest_stage #(
  parameter bit SWITCHED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_rst_n,
  input  logic        port_rst_n,
  input  logic        open,
  input  logic        drop,

  // top port
  input  logic [31:0] re_data,
  input  logic        re_valid,
  output logic        re_ready,

  // beats granted by job dispatch
  input  logic        credit_valid,
  input  logic [3:0]  credit_symbols,

  // towards the slice
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  logic        credit_q;
  logic [3:0]  symbols_q;
  logic        open_q;
  logic        drop_q;
  logic [9:0]  credit_beats;

  // beat ledger, which takes each accepted beat a cycle after the port
  logic        valid_q;
  logic        offered_q;
  logic        offer_take_q;
  logic        accepted;
  logic        taken;
  logic [10:0] allowance;
  logic [10:0] allowance_now;
  logic [10:0] owed;
  logic [10:0] owed_now;
  logic        dropping;
  logic        offer_drop;
  logic        offer_take;
  logic        owed_left;
  logic        allowance_left;
  logic        room_sure;
  logic        ready_q;
  logic        ready_port;
  logic        ready_next;
  logic [10:0] allowance_gated;
  logic [10:0] owed_gated;
  logic        dropping_gated;
  logic        ready_gated;
  logic        port_gated;

  // two entries next to the pins
  logic [31:0] entry [2];
  logic        write_index;
  logic        read_index;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [1:0]  occupied;
  logic        free_index;
  logic        pop;

  // inputs from the spine, registered at the port
  // They need no reset of their own, because their sources reset to 0 and the ledger
  // they feed is held in reset for longer than a cycle. The north ports register the
  // same open and drop levels, and keep stops synthesis from merging them into one
  // register for the row. The south ports are never closed or dropped.
  always_ff @(posedge clk) begin
    credit_q <= credit_valid;
  end

  if (SWITCHED) begin : g_switched
    (* keep *)
    always_ff @(posedge clk) begin
      open_q <= open;
      drop_q <= drop;
    end
  end else begin : g_fixed
    assign open_q = 1'b1;
    assign drop_q = 1'b0;
  end

  // The symbol count loads on every edge and is zero without a credit, so it is known
  // before the ledger leaves reset. Synthesis merges credit_q's select into the ledger's
  // adder, where a count left unknown from reset made allowance unknown in a four-state
  // simulation.
  always_ff @(posedge clk) begin
    symbols_q <= credit_valid ? credit_symbols : 4'd0;
  end

  assign credit_beats = {1'b0, symbols_q, 5'd0} + {2'b0, symbols_q, 4'd0};

  // port handshake
  // re_ready comes from a register of its own, gated by a synchronizer of its own, and
  // ready_q, which holds the same value, serves the logic behind the port. re_valid meets
  // only valid_q, and the beat is counted a cycle later, from registers. The count of
  // taken beats needs no reset term, since every register here clears on the second edge
  // in reset, from the lane's registered copy of it, and the north FIFO with the rest of
  // the north lane.
  assign re_ready = ready_port && port_rst_n;
  assign accepted = valid_q && offered_q;
  assign taken = valid_q && offer_take_q;

  always_ff @(posedge clk) begin
    valid_q <= re_valid;
  end

  // beats still owed to dispatched jobs
  // While drop is high, every granted beat not yet taken becomes owed, and owed beats are
  // taken and dropped. Owed beats come before granted ones.
  always_comb begin
    allowance_now = allowance + (credit_q ? {1'b0, credit_beats} : 11'd0) - {10'd0, taken};
    owed_now = owed - {10'd0, accepted && !taken};
    if (drop_q) begin
      owed_now = owed_now + allowance_now;
      allowance_now = 11'd0;
    end
  end

  // The next cycle's ready is formed from registers, taking the beat offered in this
  // cycle as accepted, and it is raised only when the next beat is sure to be room for,
  // and sure to be owed or sure to be granted, whether or not the offer in this cycle is
  // taken. At most a bubble follows the last beat of a job.
  assign offer_drop = ready_q && dropping;
  assign offer_take = ready_q && !dropping;
  assign owed_left = offer_drop ? owed_now > 11'd1 : owed_now != 11'd0;
  assign allowance_left = offer_take ? allowance_now > 11'd1 : allowance_now != 11'd0;
  assign room_sure = occupied - {1'b0, pop} + {1'b0, offer_take} < 2'd2;
  assign ready_next = owed_left || (owed_now == 11'd0 && open_q && room_sure && allowance_left);

  // The ledger's registers read their own outputs, so their reset goes through kept kit
  // gates. Synthesis otherwise folded it into the logic that reads them, and a register
  // folded so stays unknown through reset in a four-state simulation from an unknown start.
  reset_gate #(
    .WIDTH (24)
  ) u_ledger_reset (
    .data_in  ({allowance_now, owed_now, owed_left, ready_next}),
    .rst_n    (rst_n),
    .data_out ({allowance_gated, owed_gated, dropping_gated, ready_gated})
  );

  reset_gate u_port_reset (
    .data_in  (ready_next),
    .rst_n    (rst_n),
    .data_out (port_gated)
  );

  // keep on both copies of the ready register, or synthesis folds one into the other
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered_q <= 1'b0;
      offer_take_q <= 1'b0;
    end else begin
      offered_q <= ready_q;
      offer_take_q <= offer_take;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    allowance <= allowance_gated;
    owed <= owed_gated;
    dropping <= dropping_gated;
    ready_q <= ready_gated;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ready_port <= port_gated;
  end

  // two entries next to the pins
  // The beat of the last cycle already stands in its entry when it is counted, and it is
  // offered to the slice in the same cycle. The free entry after it samples the port on
  // every edge, which keeps re_valid out of the data enables.
  assign occupied = count + {1'b0, taken};
  assign out_valid = occupied != 2'd0;
  assign pop = out_valid && out_ready;
  assign count_next = occupied - {1'b0, pop};
  assign free_index = write_index ^ taken;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      count <= 2'd0;
    end else begin
      write_index <= free_index;
      read_index <= read_index ^ pop;
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (occupied < 2'd2 && free_index == 1'(e)) begin
        entry[e] <= re_data;
      end
    end
  end

  assign out_data = read_index ? entry[1] : entry[0];

endmodule
