module slice_statistics (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [19:0]  in_sr1_i,
  input  logic [19:0]  in_sr1_q,
  input  logic [19:0]  in_sd1_i,
  input  logic [19:0]  in_sd1_q,
  input  logic [19:0]  in_sr2_i,
  input  logic [19:0]  in_sr2_q,
  input  logic [19:0]  in_sd2_i,
  input  logic [19:0]  in_sd2_q,
  input  logic         in_has_second,
  input  logic [6:0]   in_candidate1,
  input  logic [6:0]   in_candidate2,
  input  logic         in_last_slot,
  input  logic         in_pass_end,
  output logic         advance,

  output logic [103:0] stat_data,
  output logic         stat_valid,
  input  logic         stat_ready,
  output logic         pass_emitted
);

  logic        t1_valid;
  logic        t1_first;
  logic        t1_last;
  logic        t1_has_second;
  logic [6:0]  t1_candidate1;
  logic [6:0]  t1_candidate2;
  logic        t1_last_slot;
  logic        t1_pass_end;
  logic signed [24:0] t1_e_low   [2];
  logic signed [22:0] t1_e_high  [2];
  logic signed [23:0] t1_mi_low  [2];
  logic signed [21:0] t1_mi_high [2];
  logic signed [23:0] t1_mq_low  [2];
  logic signed [21:0] t1_mq_high [2];

  // entries are statistic words without the last flag: candidate, M_Q, M_I, E
  logic [102:0] accumulator [2];
  logic [102:0] total       [2];
  logic [102:0] stack       [2];
  logic [1:0]  stack_depth;
  logic        pending1;
  logic        pending1_late;
  logic        pending2;
  logic        popping;
  logic        final_column;
  logic [2:0]  final_items;
  logic        completion;
  logic        out_free;
  logic        emit;
  logic [102:0] emit_entry;
  logic        emit_last;
  logic        emit_direct;
  logic        emit_pending1;
  logic        emit_pending2;
  logic        emit_pop;

  assign advance  = !(pending1 || pending2);
  assign out_free = !stat_valid || stat_ready;

  // stage 1: squares and products, split on the second operand
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
    end else if (advance) begin
      t1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      logic signed [19:0] sr_i [2];
      logic signed [19:0] sr_q [2];
      logic signed [19:0] sd_i [2];
      logic signed [19:0] sd_q [2];
      sr_i[0] = in_sr1_i;
      sr_q[0] = in_sr1_q;
      sd_i[0] = in_sd1_i;
      sd_q[0] = in_sd1_q;
      sr_i[1] = in_sr2_i;
      sr_q[1] = in_sr2_q;
      sd_i[1] = in_sd2_i;
      sd_q[1] = in_sd2_q;
      t1_first      <= in_first;
      t1_last       <= in_last;
      t1_has_second <= in_has_second;
      t1_candidate1 <= in_candidate1;
      t1_candidate2 <= in_candidate2;
      t1_last_slot  <= in_last_slot;
      t1_pass_end   <= in_pass_end;
      for (int candidate = 0; candidate < 2; candidate++) begin
        logic signed [14:0] a_i;
        logic signed [14:0] a_q;
        logic signed [14:0] d_i;
        logic signed [14:0] d_q;
        logic signed [8:0]  a_i_low;
        logic signed [8:0]  a_q_low;
        logic signed [8:0]  d_i_low;
        logic signed [8:0]  d_q_low;
        logic signed [6:0]  a_i_high;
        logic signed [6:0]  a_q_high;
        logic signed [6:0]  d_i_high;
        logic signed [6:0]  d_q_high;
        a_i = 15'(sr_i[candidate] >>> 5);
        a_q = 15'(sr_q[candidate] >>> 5);
        d_i = 15'(sd_i[candidate] >>> 5);
        d_q = 15'(sd_q[candidate] >>> 5);
        a_i_low  = {1'b0, a_i[7:0]};
        a_q_low  = {1'b0, a_q[7:0]};
        d_i_low  = {1'b0, d_i[7:0]};
        d_q_low  = {1'b0, d_q[7:0]};
        a_i_high = a_i[14:8];
        a_q_high = a_q[14:8];
        d_i_high = d_i[14:8];
        d_q_high = d_q[14:8];
        t1_e_low[candidate]   <= 25'(a_i * a_i_low) + 25'(a_q * a_q_low) + 25'(d_i * d_i_low) + 25'(d_q * d_q_low);
        t1_e_high[candidate]  <= 23'(a_i * a_i_high) + 23'(a_q * a_q_high) + 23'(d_i * d_i_high) + 23'(d_q * d_q_high);
        t1_mi_low[candidate]  <= 24'(a_i * d_i_low) + 24'(a_q * d_q_low);
        t1_mi_high[candidate] <= 22'(a_i * d_i_high) + 22'(a_q * d_q_high);
        t1_mq_low[candidate]  <= 24'(a_i * d_q_low) - 24'(a_q * d_i_low);
        t1_mq_high[candidate] <= 22'(a_i * d_q_high) - 22'(a_q * d_i_high);
      end
    end
  end

  // stage 2: sum over antennas, the running sum and both split parts in one addition
  always_comb begin
    for (int candidate = 0; candidate < 2; candidate++) begin
      logic [95:0] running;
      running          = t1_first ? 96'd0 : accumulator[candidate][95:0];
      total[candidate] = {candidate == 0 ? t1_candidate1 : t1_candidate2,
                          running[95:64] + (32'(t1_mq_high[candidate]) <<< 8) + 32'(t1_mq_low[candidate]),
                          running[63:32] + (32'(t1_mi_high[candidate]) <<< 8) + 32'(t1_mi_low[candidate]),
                          running[31:0] + (32'(t1_e_high[candidate]) <<< 8) + 32'(t1_e_low[candidate])};
    end
  end

  assign completion = t1_valid && t1_last && advance;

  // emission order: a waiting first of the same column, the waiting second, the stack, then a first held behind the stack
  always_comb begin
    emit_pending1 = 1'b0;
    emit_pending2 = 1'b0;
    emit_pop      = 1'b0;
    emit_direct   = 1'b0;
    if (out_free) begin
      if (pending1 && !pending1_late) begin
        emit_pending1 = 1'b1;
      end else if (pending2) begin
        emit_pending2 = 1'b1;
      end else if (popping && stack_depth != 2'd0) begin
        emit_pop = 1'b1;
      end else if (pending1) begin
        emit_pending1 = 1'b1;
      end else if (completion) begin
        emit_direct = 1'b1;
      end
    end
    emit = emit_pending1 || emit_pending2 || emit_pop || emit_direct;
    if (emit_pending1) begin
      emit_entry = accumulator[0];
    end else if (emit_pending2) begin
      emit_entry = accumulator[1];
    end else if (emit_pop) begin
      emit_entry = stack[1'(stack_depth - 2'd1)];
    end else begin
      emit_entry = total[0];
    end
  end

  always_comb begin
    logic [2:0] column_items;
    column_items = 3'd1 + 3'(t1_has_second) + 3'(stack_depth);
    if (emit_direct && t1_pass_end) begin
      emit_last = column_items == 3'd1;
    end else begin
      emit_last = final_column && final_items == 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_depth   <= '0;
      pending1      <= 1'b0;
      pending1_late <= 1'b0;
      pending2      <= 1'b0;
      popping       <= 1'b0;
      final_column  <= 1'b0;
      final_items   <= '0;
      stat_valid    <= 1'b0;
      stat_data     <= '0;
      pass_emitted  <= 1'b0;
    end else begin
      pass_emitted <= emit && emit_last;
      if (emit) begin
        stat_valid <= 1'b1;
        stat_data  <= {emit_last, emit_entry};
      end else if (stat_ready) begin
        stat_valid <= 1'b0;
      end
      if (emit_pending1) begin
        pending1 <= 1'b0;
      end
      if (emit_pending2) begin
        pending2 <= 1'b0;
      end
      if (emit_pop) begin
        stack_depth <= stack_depth - 2'd1;
        if (stack_depth == 2'd1) begin
          popping <= 1'b0;
        end
      end
      if (final_column && emit && !emit_direct) begin
        final_items <= final_items - 3'd1;
        if (final_items == 3'd1) begin
          final_column <= 1'b0;
        end
      end
      if (completion) begin
        if (!emit_direct) begin
          pending1      <= 1'b1;
          pending1_late <= popping && stack_depth != 2'd0;
        end
        if (t1_has_second) begin
          if (t1_last_slot) begin
            pending2 <= 1'b1;
          end else begin
            stack_depth <= stack_depth + 2'd1;
          end
        end
        if (t1_last_slot && stack_depth != 2'd0) begin
          popping <= 1'b1;
        end
        if (t1_pass_end) begin
          final_column <= !(emit_direct && 3'd1 + 3'(t1_has_second) + 3'(stack_depth) == 3'd1);
          final_items  <= 3'd1 + 3'(t1_has_second) + 3'(stack_depth) - 3'(emit_direct);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (completion) begin
      accumulator[0] <= total[0];
      accumulator[1] <= total[1];
      if (t1_has_second && !t1_last_slot) begin
        stack[stack_depth[0]] <= total[1];
      end
    end else if (t1_valid && advance) begin
      accumulator[0] <= total[0];
      accumulator[1] <= total[1];
    end
  end

endmodule
