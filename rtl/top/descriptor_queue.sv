module descriptor_queue (
  input  logic         clk,
  input  logic         rst_n,

  // descriptor port
  // reserved bits are not checked
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] desc_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         desc_valid,
  output logic         desc_ready,

  // register file, axi_aclk domain
  input  logic         axi_rst_n,
  input  logic         enable,
  input  logic         enable_next,
  input  logic [7:0]   threshold,
  input  logic [31:0]  noise_floor,
  output logic [4:0]   lookup_slot,
  input  logic [55:0]  lookup_row,
  input  logic         table_toggle,
  input  logic [4:0]   last_write_slot,
  input  logic         last_write_high,
  input  logic [31:0]  last_write_data,

  // dispatch
  input  logic [7:0]   job_ready,
  input  logic         full_dispatch_ok,
  output logic [66:0]  job_data,
  output logic [7:0]   job_valid,
  output logic [7:0]   credit_valid,
  output logic [9:0]   credit_beats,
  output logic [2:0]   queued,

  // dispatched jobs, oldest first
  input  logic         power_loss,
  input  logic         record_pop,
  output logic         record_valid,
  output logic [83:0]  record_mask,
  output logic         record_format,
  output logic         record_harq_two,
  output logic         record_full,
  output logic [7:0]   record_tag,
  output logic         record_error,
  output logic [7:0]   record_threshold,
  output logic [31:0]  record_floor,
  output logic [3:0]   record_symbols,
  output logic         record_power_lost,
  output logic         full_in_flight
);

  localparam int DEPTH = 4;
  localparam int HOLDOFF = 15;

  // accept at the port
  logic         ready_q;
  logic         ready_next;
  logic [3:0]   sample;
  logic         accept;
  logic         staged;
  logic [1:0]   staged_pointer;
  logic         staged_toggle;
  logic [4:0]   staged_slot;
  logic [1:0]   write_pointer_next;

  // offset row, looked up in the cycle after the accept and written one later
  logic [3:0]   row_write;
  logic [55:0]  fetched_row;
  logic         fetched_undo;
  logic         fetched_high;
  logic [31:0]  fetched_old;
  logic [55:0]  staged_row;

  // queue
  logic [83:0]  entry_mask      [DEPTH];
  logic         entry_format    [DEPTH];
  logic [3:0]   entry_first     [DEPTH];
  logic [3:0]   entry_symbols   [DEPTH];
  logic [4:0]   entry_sequence  [DEPTH];
  logic [7:0]   entry_tag       [DEPTH];
  logic         entry_full      [DEPTH];
  logic         entry_harq_two  [DEPTH];
  logic         entry_error     [DEPTH];
  logic [55:0]  entry_row       [DEPTH];
  logic [7:0]   entry_threshold [DEPTH];
  logic [31:0]  entry_floor     [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   stored;
  logic [2:0]   occupancy;
  logic [2:0]   occupancy_next;

  // dispatch
  logic [7:0]   job_ready_q;
  logic [3:0]   holdoff;
  logic         head_valid;
  logic [7:0]   targets;
  logic         dispatch;
  logic [3:0]   head_symbols;
  logic [55:0]  head_shifted;
  logic [55:0]  head_offsets;

  // records
  logic [83:0]  rec_mask      [2];
  logic         rec_format    [2];
  logic         rec_harq_two  [2];
  logic         rec_full      [2];
  logic [7:0]   rec_tag       [2];
  logic         rec_error     [2];
  logic [7:0]   rec_threshold [2];
  logic [31:0]  rec_floor     [2];
  logic [3:0]   rec_symbols   [2];
  logic         rec_lost      [2];
  logic [1:0]   rec_valid;
  logic         rec_head;
  logic         rec_tail;

  // descriptor fields of the staged word
  logic         staged_format;
  logic [3:0]   staged_first;
  logic [3:0]   staged_symbols;
  logic [4:0]   staged_sequence;
  logic         staged_error;
  logic         staged_symbols_bad;
  logic [4:0]   staged_end;

  // port handshake
  // ready_q takes CONTROL.enable both as it stands and as the next axi_aclk
  // edge leaves it, so the port closes a cycle before a clearing write lands
  // and opens a cycle after a setting one. The synchronized resets still
  // close the port from the moment they assert.
  assign desc_ready = ready_q && rst_n && axi_rst_n;
  assign accept = desc_valid && desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else begin
      staged <= accept;
    end
  end

  // The free entry samples the port and the registers on every edge while
  // ready, and an accept only moves the pointer. This keeps desc_valid out of
  // the enables, because descriptors arrive late in the cycle.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      staged_pointer <= write_pointer;
      staged_toggle <= table_toggle;
      staged_slot <= desc_data[102:98];
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (sample[i]) begin
        entry_mask[i] <= desc_data[83:0];
        entry_format[i] <= desc_data[84];
        entry_first[i] <= desc_data[88:85];
        entry_symbols[i] <= desc_data[92:89];
        entry_sequence[i] <= desc_data[97:93];
        entry_tag[i] <= desc_data[110:103];
        entry_full[i] <= desc_data[111];
        entry_harq_two[i] <= desc_data[112];
        entry_threshold[i] <= threshold;
        entry_floor[i] <= noise_floor;
      end
      if (staged && staged_pointer == 2'(i)) begin
        entry_error[i] <= staged_error;
      end
      if (row_write[i]) begin
        entry_row[i] <= staged_row;
      end
    end
  end

  // descriptor checks
  assign staged_format = entry_format[staged_pointer];
  assign staged_first = entry_first[staged_pointer];
  assign staged_symbols = entry_symbols[staged_pointer];
  assign staged_sequence = entry_sequence[staged_pointer];
  assign staged_end = {1'b0, staged_first} + {1'b0, staged_symbols};

  always_comb begin
    if (staged_format) begin
      staged_symbols_bad = staged_symbols < 4'd4 || staged_symbols > 4'd14;
    end else begin
      staged_symbols_bad = staged_symbols != 4'd1 && staged_symbols != 4'd2;
    end
  end

  assign staged_error = staged_symbols_bad || staged_end > 5'd14 || staged_sequence >= 5'd30 || staged_slot >= 5'd20;

  // offset row as it stood at the accepting edge
  // The table is read in the cycle after that edge, so a table write that
  // landed on it is already in the table, and its half row is put back from
  // the value it replaced. The row and the terms of that correction are
  // registered, and the entry takes the corrected row a cycle later.
  assign lookup_slot = staged_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write <= 4'h0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        row_write[i] <= staged && staged_pointer == 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (staged) begin
      fetched_row <= lookup_row;
      fetched_undo <= table_toggle != staged_toggle && last_write_slot == staged_slot;
      fetched_high <= last_write_high;
      fetched_old <= last_write_data;
    end
  end

  always_comb begin
    staged_row = fetched_row;
    if (fetched_undo && fetched_high) begin
      staged_row[55:32] = fetched_old[23:0];
    end else if (fetched_undo) begin
      staged_row[31:0] = fetched_old;
    end
  end

  // occupancy includes the staged descriptor, stored counts complete entries
  assign occupancy_next = occupancy + {2'd0, accept} - {2'd0, dispatch};

  assign write_pointer_next = accept ? write_pointer + 2'd1 : write_pointer;
  assign ready_next = occupancy_next < 3'(DEPTH) && enable && enable_next;

  // an entry counts as stored once its row is in place, so it never
  // dispatches ahead of its row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      stored <= 3'd0;
      occupancy <= 3'd0;
      ready_q <= 1'b0;
      sample <= 4'h0;
    end else begin
      write_pointer <= write_pointer_next;
      if (dispatch) begin
        read_pointer <= read_pointer + 2'd1;
      end
      stored <= stored + {2'd0, row_write != 4'h0} - {2'd0, dispatch};
      occupancy <= occupancy_next;
      ready_q <= ready_next;
      for (int i = 0; i < DEPTH; i++) begin
        sample[i] <= ready_next && write_pointer_next == 2'(i);
      end
    end
  end

  assign queued = occupancy;

  // dispatch rule
  assign head_valid = stored != 3'd0;
  assign targets = entry_full[read_pointer] ? 8'hff : 8'h0f;
  assign dispatch = head_valid && holdoff == 4'd0 && rec_valid != 2'b11 && (targets & ~job_ready_q) == 8'h00 && (full_dispatch_ok || !entry_full[read_pointer]);

  // job_ready is seen some cycles late, and it can fall only through our own
  // dispatch, so a hold-off after each dispatch keeps a stale view from
  // dispatching twice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_ready_q <= 8'h00;
      holdoff <= 4'd0;
    end else begin
      job_ready_q <= job_ready;
      if (dispatch) begin
        holdoff <= 4'(HOLDOFF);
      end else if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end
    end
  end

  // job word for the slices
  always_comb begin
    head_symbols = entry_symbols[read_pointer];
    if (head_symbols == 4'd0) begin
      head_symbols = 4'd1;
    end else if (head_symbols > 4'd14) begin
      head_symbols = 4'd14;
    end
  end

  assign head_shifted = entry_row[read_pointer] >> {entry_first[read_pointer], 2'b00};

  always_comb begin
    for (int j = 0; j < 14; j++) begin
      head_offsets[4*j +: 4] = head_shifted[4*j +: 4];
      if (head_offsets[4*j +: 4] >= 4'd12) begin
        head_offsets[4*j +: 4] = head_offsets[4*j +: 4] - 4'd12;
      end
      if (4'(j) >= head_symbols || entry_error[read_pointer]) begin
        head_offsets[4*j +: 4] = 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 8'h00;
      credit_valid <= 8'h00;
    end else begin
      job_valid <= dispatch ? targets : 8'h00;
      credit_valid <= dispatch ? targets : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      job_data <= {entry_error[read_pointer], entry_sequence[read_pointer], entry_format[read_pointer], head_symbols, head_offsets};
      credit_beats <= {1'b0, head_symbols, 5'd0} + {2'b0, head_symbols, 4'd0};
    end
  end

  // records of dispatched jobs, two deep like the slices' residual buffers
  assign rec_tail = rec_valid[rec_head] ? !rec_head : rec_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 2'b00;
      rec_head <= 1'b0;
    end else begin
      if (record_pop) begin
        rec_valid[rec_head] <= 1'b0;
        rec_head <= !rec_head;
      end
      if (dispatch) begin
        rec_valid[rec_tail] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (power_loss && rec_full[i]) begin
        rec_lost[i] <= 1'b1;
      end
    end
    if (dispatch) begin
      rec_mask[rec_tail] <= entry_mask[read_pointer];
      rec_format[rec_tail] <= entry_format[read_pointer];
      rec_harq_two[rec_tail] <= entry_harq_two[read_pointer];
      rec_full[rec_tail] <= entry_full[read_pointer];
      rec_tag[rec_tail] <= entry_tag[read_pointer];
      rec_error[rec_tail] <= entry_error[read_pointer];
      rec_threshold[rec_tail] <= entry_threshold[read_pointer];
      rec_floor[rec_tail] <= entry_floor[read_pointer];
      rec_symbols[rec_tail] <= head_symbols;
      rec_lost[rec_tail] <= power_loss && entry_full[read_pointer];
    end
  end

  assign record_valid = rec_valid[rec_head];
  assign record_mask = rec_mask[rec_head];
  assign record_format = rec_format[rec_head];
  assign record_harq_two = rec_harq_two[rec_head];
  assign record_full = rec_full[rec_head];
  assign record_tag = rec_tag[rec_head];
  assign record_error = rec_error[rec_head];
  assign record_threshold = rec_threshold[rec_head];
  assign record_floor = rec_floor[rec_head];
  assign record_symbols = rec_symbols[rec_head];
  assign record_power_lost = rec_lost[rec_head];
  assign full_in_flight = (rec_valid[0] && rec_full[0]) || (rec_valid[1] && rec_full[1]);

endmodule
