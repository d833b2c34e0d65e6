module descriptor_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   north_rst_n,

  // descriptor port
  // reserved bits are not checked
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] desc_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic         port_rst_n,

  // register file, axi_aclk domain
  input  logic         enable,
  input  logic         enable_next,
  input  logic [7:0]   threshold,
  input  logic [31:0]  noise_floor,
  output logic [19:0]  lookup_select,
  input  logic [55:0]  lookup_row,
  input  logic         table_toggle,
  input  logic [4:0]   last_write_slot,
  input  logic         last_write_high,
  input  logic [31:0]  last_write_data,

  // dispatch
  input  logic [7:0]   job_ready,
  input  logic         full_dispatch_ok,
  input  logic [7:0]   grant_rst_n,
  output logic [66:0]  job_data [8],
  output logic [7:0]   job_valid,
  output logic [7:0]   credit_valid,
  output logic [3:0]   credit_symbols,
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
  logic         port_ready;
  logic         ready_next;
  logic [3:0]   sample;
  logic         valid_q;
  logic         offered_q;
  logic [2:0]   occupancy;
  logic [2:0]   occupancy_now;
  logic [1:0]   write_pointer;
  logic [1:0]   write_pointer_now;
  logic         dispatched;
  logic         staged;
  logic [1:0]   staged_pointer;
  logic         staged_toggle;
  logic         staged_format;
  logic [3:0]   staged_first;
  logic [3:0]   staged_symbols;
  logic [4:0]   staged_sequence;
  logic [4:0]   staged_slot;

  // offset row, read two cycles after the accept and written to the entry one later
  logic         lookup_valid;
  logic [4:0]   lookup_slot;
  logic         lookup_toggle;
  logic [1:0]   lookup_pointer;
  logic         fetched_valid;
  logic [1:0]   fetched_pointer;
  logic [55:0]  fetched_row;
  logic         fetched_undo;
  logic         fetched_high;
  logic [31:0]  fetched_old;
  logic [55:0]  fetched_corrected;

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
  logic [1:0]   read_pointer;
  logic [2:0]   stored;

  // dispatch
  logic [7:0]   job_ready_q;
  logic [7:0]   job_ready_prev;
  logic [7:0]   job_ready_seen;
  logic         ready_north;
  logic         ready_south;
  logic [3:0]   holdoff;
  logic         head_valid;
  logic         dispatch;
  logic         dispatch_q;
  logic [2:0][1:0] head_pointer;
  logic [2:0][1:0] record_pointer;
  logic         dispatch_full;
  logic         dispatch_lost;
  logic [7:0]   targets;
  logic [55:0]  head_row;
  logic [3:0]   head_first;
  logic [3:0]   head_count;
  logic [4:0]   head_sequence;
  logic         head_format;
  logic         head_error;
  logic [3:0]   head_symbols;
  logic [55:0]  head_shifted;
  logic [55:0]  head_offsets;
  logic [66:0]  job_word;
  logic [7:0]   grant;
  logic [3:0]   south_valid;
  logic [66:0]  south_word  [2];
  logic [66:0]  north_word  [4];
  logic [7:4]   north_grant;
  logic [7:4]   north_valid;
  logic [7:4]   north_ready;

  // records, the oldest in slot 0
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
  logic         pop_q;
  logic         rec_shift;
  logic         rec_load_first;
  logic         rec_load_second;
  logic         new_lost;

  // checks of the staged word
  logic         staged_error;
  logic         staged_symbols_bad;
  logic [4:0]   staged_end;

  // port handshake
  // desc_ready comes from a register of its own, and ready_q, which takes the same next
  // state, counts the accept, so the pin and the queue agree on every edge. The only gate
  // on the pin is a synchronizer copy of the core reset, which also clears the queue. An
  // AXI reset leaves the queue running and closes the port through CONTROL.enable on a clk
  // edge, because a gate that closed between edges let the source and the queue disagree
  // on a transfer. desc_valid enters a register with no logic before it, and the accept is
  // formed from that register and offered_q a cycle later, because the port's input budget
  // leaves little more than the wire.
  assign desc_ready = port_ready && port_rst_n;
  assign staged = valid_q && offered_q;

  always_ff @(posedge clk) begin
    valid_q <= desc_valid;
  end

  // The free entry samples the port and the registers on every edge while ready, and an
  // accept only moves the pointer. This keeps desc_valid out of the enables, because
  // descriptors arrive late in the cycle. The staged copies are read only in the cycle
  // after an accept, so they take the port on every edge and keep the enable mux off the
  // pin paths.
  always_ff @(posedge clk) begin
    staged_pointer <= write_pointer;
    staged_toggle <= table_toggle;
    staged_format <= desc_data[84];
    staged_first <= desc_data[88:85];
    staged_symbols <= desc_data[92:89];
    staged_sequence <= desc_data[97:93];
    staged_slot <= desc_data[102:98];
  end

  // The error and the row are written once a descriptor is accepted, not on every edge,
  // and the head copies read every entry in turn, so reset clears them: from an unknown
  // start an entry that no descriptor has written would otherwise load an unknown into
  // the head copies each time the head pointer passes it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        entry_error[i] <= 1'b0;
        entry_row[i] <= 56'd0;
      end else begin
        if (staged && staged_pointer == 2'(i)) begin
          entry_error[i] <= staged_error;
        end
        if (fetched_valid && fetched_pointer == 2'(i)) begin
          entry_row[i] <= fetched_corrected;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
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
    end
  end

  // occupancy as the port sees it
  // The port is ready at most every other cycle, and an accept is counted a cycle late
  // through staged, so the ready and the entry that samples next are formed from
  // registers alone and desc_valid reaches only staged. A dispatched entry is freed here
  // a cycle late. ready_q takes CONTROL.enable both as it stands and as the next
  // axi_aclk edge leaves it, so the port closes a cycle before a clearing write lands
  // and opens a cycle after a setting one. An AXI reset clears enable without that
  // notice, so a descriptor can still be accepted on the clk edge after the register
  // file's first edge in reset, and the register file keeps the values that it copies
  // until that descriptor's offset row has been read.
  assign occupancy_now = occupancy - {2'd0, dispatched} + {2'd0, staged};
  assign write_pointer_now = write_pointer + {1'b0, staged};
  assign ready_next = !ready_q && occupancy_now < 3'(DEPTH) && enable && enable_next;

  // keep on both copies of the ready register, or synthesis folds one into the other
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      occupancy <= 3'd0;
      ready_q <= 1'b0;
      sample <= 4'h0;
      offered_q <= 1'b0;
    end else begin
      write_pointer <= write_pointer_now;
      occupancy <= occupancy_now;
      ready_q <= ready_next;
      for (int i = 0; i < DEPTH; i++) begin
        sample[i] <= ready_next && write_pointer_now == 2'(i);
      end
      offered_q <= ready_q;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= ready_next;
    end
  end

  assign queued = occupancy;

  // descriptor checks, on the copies of the fields taken beside the pins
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
  // The slot is registered beside the table and read there through a one-hot select,
  // none for a slot of 20 or more, in the cycle after. One axi_aclk edge falls between
  // the accepting edge and the read, so at most one table write can have landed since,
  // and its half row is put back from the value it replaced. The row and the terms of
  // that correction are registered there, and the entry takes the corrected row a cycle
  // later.
  for (genvar slot = 0; slot < 20; slot++) begin : g_select
    assign lookup_select[slot] = lookup_slot == 5'(slot);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      lookup_valid <= staged;
      fetched_valid <= lookup_valid;
    end
  end

  // The lookup registers take the staged copies on every edge, as the staged copies take
  // the port. They are read only while lookup_valid is set, and an enable from staged ran
  // from the port register at the pins to the table (placed setup -98.1 ps).
  always_ff @(posedge clk) begin
    lookup_slot <= staged_slot;
    lookup_toggle <= staged_toggle;
    lookup_pointer <= staged_pointer;
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      fetched_row <= lookup_row;
      fetched_undo <= table_toggle != lookup_toggle && last_write_slot == lookup_slot;
      fetched_high <= last_write_high;
      fetched_old <= last_write_data;
      fetched_pointer <= lookup_pointer;
    end
  end

  always_comb begin
    fetched_corrected = fetched_row;
    if (fetched_undo && fetched_high) begin
      fetched_corrected[55:32] = fetched_old[23:0];
    end else if (fetched_undo) begin
      fetched_corrected[31:0] = fetched_old;
    end
  end

  // an entry counts as stored once its row is in place, so it never dispatches ahead of
  // its row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      stored <= 3'd0;
      dispatched <= 1'b0;
    end else begin
      if (dispatch) begin
        read_pointer <= read_pointer + 2'd1;
      end
      stored <= stored + {2'd0, fetched_valid} - {2'd0, dispatch};
      dispatched <= dispatch;
    end
  end

  // dispatch rule
  assign head_valid = stored != 3'd0;
  assign dispatch = head_valid && holdoff == 4'd0 && !rec_valid[1] && (entry_full[read_pointer] ? ready_south && ready_north : ready_south) && (full_dispatch_ok || !entry_full[read_pointer]);

  // job_ready is seen some cycles late, and it can fall only through our own dispatch, so
  // a hold-off after each dispatch keeps a stale view from dispatching twice
  // A waiting slice raises job_ready every other cycle, and the rows need not be in step,
  // so a slice counts as ready when it was ready in either of the last two cycles. The
  // view of each row is registered before the dispatch rule, because the slices' pins
  // span the die. The north row's view comes a cycle later, through its register in the
  // channel, and the hold-off still outlasts its last stale cycle by six cycles.
  assign job_ready_seen = job_ready_q | job_ready_prev;

  // no reset, since nothing is stored to dispatch in the cycle after a reset
  always_ff @(posedge clk) begin
    ready_south <= job_ready_seen[3:0] == 4'hf;
    ready_north <= job_ready_seen[7:4] == 4'hf;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_ready_q <= 8'h00;
      job_ready_prev <= 8'h00;
      holdoff <= 4'd0;
    end else begin
      job_ready_q <= {north_ready, job_ready[3:0]};
      job_ready_prev <= job_ready_q;
      if (dispatch) begin
        holdoff <= 4'(HOLDOFF);
      end else if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end
    end
  end

  // The job leaves a cycle after the decision, from registers, because the decision
  // settles late and its loads span the queue. The entry is not written again before
  // then, since the port sees the free entry a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_q <= 1'b0;
    end else begin
      dispatch_q <= dispatch;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      dispatch_full <= entry_full[read_pointer];
      dispatch_lost <= power_loss && entry_full[read_pointer];
    end
  end

  // The records take the entry through pointers of their own: one copy selects the low
  // half of the mask, one the high half, and one the other fields, so that each copy
  // stands by its own loads. One copy for all about 150 record bits reached them through
  // 150 fF of wire and a buffer of 65 loads, and failed placed timing by 139 ps
  // (top-place-12). The copies are identical, and keep stops synthesis from merging them.
  for (genvar c = 0; c < 3; c++) begin : g_record_pointer
    (* keep *)
    always_ff @(posedge clk) begin
      if (dispatch) begin
        record_pointer[c] <= read_pointer;
      end
    end
  end

  assign targets = dispatch_full ? 8'hff : 8'h0f;

  // head entry
  // The head entry is copied on every edge, so the copy holds the dispatched entry in the
  // cycle of dispatch_q and the job word is formed from local registers. Selecting the
  // row and shifting it in one cycle, from one pointer register, failed placed timing.
  // Each copy of read_pointer selects one half of the row or the other fields, and keep
  // stops synthesis from merging them. The copies step on dispatch_q, a cycle after
  // read_pointer, which keeps them off the late dispatch decision, and the copy still
  // holds the dispatched entry in the cycle of dispatch_q.
  for (genvar c = 0; c < 3; c++) begin : g_head_pointer
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_pointer[c] <= 2'd0;
      end else if (dispatch_q) begin
        head_pointer[c] <= head_pointer[c] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    head_row[27:0] <= entry_row[head_pointer[0]][27:0];
    head_row[55:28] <= entry_row[head_pointer[1]][55:28];
    head_first <= entry_first[head_pointer[2]];
    head_count <= entry_symbols[head_pointer[2]];
    head_sequence <= entry_sequence[head_pointer[2]];
    head_format <= entry_format[head_pointer[2]];
    head_error <= entry_error[head_pointer[2]];
  end

  // job word for the slices
  always_comb begin
    head_symbols = head_count;
    if (head_symbols == 4'd0) begin
      head_symbols = 4'd1;
    end else if (head_symbols > 4'd14) begin
      head_symbols = 4'd14;
    end
  end

  assign head_shifted = head_row >> {head_first, 2'b00};

  always_comb begin
    for (int j = 0; j < 14; j++) begin
      head_offsets[4*j +: 4] = head_shifted[4*j +: 4];
      if (head_offsets[4*j +: 4] >= 4'd12) begin
        head_offsets[4*j +: 4] = head_offsets[4*j +: 4] - 4'd12;
      end
      if (4'(j) >= head_symbols || head_error) begin
        head_offsets[4*j +: 4] = 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_q) begin
      job_word <= {head_error, head_sequence, head_format, head_symbols, head_offsets};
    end
  end

  // one grant for each slice, so that each can stand near its own, with the lane's own
  // copy of the core reset
  for (genvar k = 0; k < 8; k++) begin : g_grant
    (* keep *)
    always_ff @(posedge clk) begin
      if (!grant_rst_n[k]) begin
        grant[k] <= 1'b0;
      end else begin
        grant[k] <= dispatch_q && targets[k];
      end
    end
  end

  // The job word spans the die in three registers: the word on the spine, one copy for
  // each half of the south row (slices 0 and 1, slices 2 and 3), and one more register in
  // the channel beside each north slice's pins, loaded from the copy below it on that
  // slice's own grant. One channel register for a pair of north slices, 200 um apart,
  // missed placed setup by 170 ps. The north grants rise together, so the copies carry the
  // same word, and each copy's own enable keeps synthesis from merging them, which keep
  // alone did not. Every job_valid is held until its slice takes the job, because a
  // waiting slice raises its registered job_ready only every other cycle.
  for (genvar w = 0; w < 2; w++) begin : g_south_word
    (* keep *)
    always_ff @(posedge clk) begin
      if (grant[2*w]) begin
        south_word[w] <= job_word;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_south
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        south_valid[k] <= 1'b0;
      end else begin
        south_valid[k] <= grant[k] || (south_valid[k] && !job_ready[k]);
      end
    end

    assign job_data[k] = south_word[k / 2];
    assign job_valid[k] = south_valid[k];
  end

  for (genvar k = 4; k < 8; k++) begin : g_north
    (* keep *)
    always_ff @(posedge clk) begin
      if (north_grant[k]) begin
        north_word[k - 4] <= south_word[(k - 4) / 2];
      end
    end

    assign job_data[k] = north_word[k - 4];
  end

  for (genvar k = 4; k < 8; k++) begin : g_north_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (!grant_rst_n[k]) begin
        north_grant[k] <= 1'b0;
      end else begin
        north_grant[k] <= grant[k];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!north_rst_n[k - 4]) begin
        north_valid[k] <= 1'b0;
      end else begin
        north_valid[k] <= north_grant[k] || (north_valid[k] && !job_ready[k]);
      end
    end

    assign job_valid[k] = north_valid[k];

    // The clamped job_ready is registered beside its clamp before it crosses to the
    // spine, while the valid beside it takes the clamp's output in the slice's own cycle.
    (* keep *)
    always_ff @(posedge clk) begin
      north_ready[k] <= job_ready[k];
    end
  end

  // beats granted to each ingest port, straight from the spine
  assign credit_valid = grant;
  assign credit_symbols = job_word[59:56];

  // records of dispatched jobs, two deep like the slices' residual buffers
  // The oldest record always stands in slot 0, so its fields reach the ranker and the
  // noise estimator straight from registers. The ranker's pop is registered here before
  // it moves about 150 record bits, because it settles late in the ranker's cycle, and the
  // ranker ignores the record for the cycle after its pop.
  assign rec_shift = pop_q && rec_valid[1];
  assign rec_load_first = dispatch_q && (!rec_valid[0] || pop_q);
  assign rec_load_second = dispatch_q && rec_valid[0] && !pop_q;
  assign new_lost = dispatch_lost || (power_loss && dispatch_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= record_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 2'b00;
    end else if (pop_q) begin
      rec_valid <= {1'b0, rec_valid[1] || dispatch_q};
    end else begin
      rec_valid <= {rec_valid[1] || (dispatch_q && rec_valid[0]), rec_valid[0] || dispatch_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rec_shift) begin
      rec_mask[0] <= rec_mask[1];
      rec_format[0] <= rec_format[1];
      rec_harq_two[0] <= rec_harq_two[1];
      rec_full[0] <= rec_full[1];
      rec_tag[0] <= rec_tag[1];
      rec_error[0] <= rec_error[1];
      rec_threshold[0] <= rec_threshold[1];
      rec_floor[0] <= rec_floor[1];
      rec_symbols[0] <= rec_symbols[1];
      rec_lost[0] <= rec_lost[1] || (power_loss && rec_full[1]);
    end else if (rec_load_first) begin
      rec_mask[0][41:0] <= entry_mask[record_pointer[0]][41:0];
      rec_mask[0][83:42] <= entry_mask[record_pointer[1]][83:42];
      rec_format[0] <= entry_format[record_pointer[2]];
      rec_harq_two[0] <= entry_harq_two[record_pointer[2]];
      rec_full[0] <= dispatch_full;
      rec_tag[0] <= entry_tag[record_pointer[2]];
      rec_error[0] <= entry_error[record_pointer[2]];
      rec_threshold[0] <= entry_threshold[record_pointer[2]];
      rec_floor[0] <= entry_floor[record_pointer[2]];
      rec_symbols[0] <= head_symbols;
      rec_lost[0] <= new_lost;
    end else if (power_loss && rec_full[0]) begin
      rec_lost[0] <= 1'b1;
    end

    if (rec_load_second) begin
      rec_mask[1][41:0] <= entry_mask[record_pointer[0]][41:0];
      rec_mask[1][83:42] <= entry_mask[record_pointer[1]][83:42];
      rec_format[1] <= entry_format[record_pointer[2]];
      rec_harq_two[1] <= entry_harq_two[record_pointer[2]];
      rec_full[1] <= dispatch_full;
      rec_tag[1] <= entry_tag[record_pointer[2]];
      rec_error[1] <= entry_error[record_pointer[2]];
      rec_threshold[1] <= entry_threshold[record_pointer[2]];
      rec_floor[1] <= entry_floor[record_pointer[2]];
      rec_symbols[1] <= head_symbols;
      rec_lost[1] <= new_lost;
    end else if (power_loss && rec_full[1]) begin
      rec_lost[1] <= 1'b1;
    end
  end

  assign record_valid = rec_valid[0];
  assign record_mask = rec_mask[0];
  assign record_format = rec_format[0];
  assign record_harq_two = rec_harq_two[0];
  assign record_full = rec_full[0];
  assign record_tag = rec_tag[0];
  assign record_error = rec_error[0];
  assign record_threshold = rec_threshold[0];
  assign record_floor = rec_floor[0];
  assign record_symbols = rec_symbols[0];
  assign record_power_lost = rec_lost[0];
  // registered for the power sequencer, counting a full job from the cycle of its
  // dispatch decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_in_flight <= 1'b0;
    end else begin
      full_in_flight <= (rec_valid[0] && rec_full[0]) || (rec_valid[1] && rec_full[1]) || (dispatch_q && dispatch_full) || (dispatch && entry_full[read_pointer]);
    end
  end

endmodule
