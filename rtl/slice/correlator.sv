module correlator (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          start,
  input  logic          cancel_mode,
  input  logic [3:0]    symbols,
  input  logic          format,
  input  logic [23:0]   phase_code,
  output logic          busy,
  output logic [3:0]    symbol,

  output logic          feed_read,
  output logic [7:0]    feed_address,
  input  logic          feed_grant,
  input  logic [127:0]  read_word_q,
  input  logic          write_reserved,

  input  logic          corrected_valid,
  input  logic [3:0]    corrected_symbol,
  input  logic [3:0]    corrected_index,
  input  logic [127:0]  write_word_q,

  output logic          dump_residual_write,
  output logic [7:0]    dump_residual_address,
  input  logic          dump_residual_grant,
  output logic          dump_estimate_write,
  output logic [6:0]    dump_estimate_address,
  output logic [127:0]  dump_data,

  input  logic          ref_load,
  input  logic [2:0]    ref_load_position,
  input  logic          data_load,
  input  logic [2:0]    data_load_position,
  input  logic [127:0]  load_word_estimate,
  input  logic [127:0]  load_word_residual,
  output logic [1791:0] store
);

  // Accumulator (antenna a, column c, part p) of group g sits at 608 g + 19 (8 a + 2 c + p), and the
  // last 32 bits of group 2 lie past the store in spill. A negated term is added as its inversion,
  // and the dump adds the inversion counts back.

  logic [31:0]   spill;
  logic [13:0]   slot_load;
  logic [1791:0] store_next;
  logic [607:0]  group_value [3];
  logic [607:0]  group_now;
  logic [607:0]  group_next;

  logic        collecting;
  logic [3:0]  accepted;
  logic [2:0]  started;
  logic [11:0] pending;
  logic [11:0] missed;
  logic [7:0]  symbol_base;
  logic [6:0]  reference_base;
  logic [7:0]  data_base;
  logic        symbol_reference;
  logic        last_symbol;

  logic        feed_request;
  logic [3:0]  feed_index;
  logic [7:0]  feed_word;
  logic [2:0]  feed_valid_pipe;
  logic [3:0]  feed_index_pipe [3];

  logic        corrected_valid_q;
  logic [3:0]  corrected_symbol_q;
  logic [3:0]  corrected_index_q;
  logic [3:0]  land_index;
  logic        land_accept;
  logic        land_miss;
  logic        land_last;
  logic [1:0]  land_group;
  logic signed [16:0] turned_i [4];
  logic signed [16:0] turned_q [4];

  logic [2:0]  accumulate;
  logic [2:0]  read_select;
  logic [3:0]  swap;
  logic [3:0]  invert_i;
  logic [3:0]  invert_q;
  logic        dump_start;
  logic        dump_end;
  logic        refused;

  logic        issuing;
  logic [3:0]  issue_bin;
  logic [3:0]  column_select [4][3];
  logic        issue_next;
  logic [3:0]  bin_next;
  logic        class_zero;
  logic        class_negative;
  logic signed [5:0] offset_e [2];
  logic signed [3:0] offset_c [2];
  logic [2:0]  inversions [3][4][2];

  logic        combine_valid;
  logic [3:0]  combine_bin;
  logic signed [21:0] combine_e [4][2];
  logic signed [20:0] combine_c [4][2];

  logic        out_estimate;
  logic        out_residual;
  logic [3:0]  out_bin;
  logic [7:0]  out_address;

  function automatic logic [1:0] subcarrier_group(input logic [3:0] k);
    case (k)
      4'd1, 4'd4, 4'd7, 4'd10: subcarrier_group = 2'd1;
      4'd2, 4'd5, 4'd8, 4'd11: subcarrier_group = 2'd2;
      default:                 subcarrier_group = 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] rotation(input logic [23:0] codes, input logic [3:0] k, input logic [1:0] column);
    logic [1:0] step;
    step     = 2'(3 * k);
    rotation = codes[2 * k +: 2] - column * step;
  endfunction

  assign group_value[0] = store[607:0];
  assign group_value[1] = store[1215:608];
  assign group_value[2] = {spill, store[1791:1216]};

  assign symbol_reference = !format || !symbol[0];
  assign last_symbol      = symbol == symbols - 4'd1;

  // inversion counts per group, column and part, fixed for the job
  always_ff @(posedge clk) begin
    for (int group = 0; group < 3; group++) begin
      for (int column = 0; column < 4; column++) begin
        logic [2:0] count_i;
        logic [2:0] count_q;
        count_i = '0;
        count_q = '0;
        for (int t = 0; t < 4; t++) begin
          logic [1:0] rho;
          rho     = rotation(phase_code, 4'(group + 3 * t), 2'(column));
          count_i = count_i + 3'(rho == 2'd1 || rho == 2'd2);
          count_q = count_q + 3'(rho == 2'd2 || rho == 2'd3);
        end
        inversions[group][column][0] <= count_i;
        inversions[group][column][1] <= count_q;
      end
    end
  end

  // feed requests; a feed word must not land together with a corrected word
  assign feed_read    = feed_request && !write_reserved;
  assign feed_address = feed_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid_pipe   <= '0;
      corrected_valid_q <= 1'b0;
    end else begin
      feed_valid_pipe   <= {feed_valid_pipe[1:0], feed_read & feed_grant};
      corrected_valid_q <= corrected_valid;
    end
  end

  always_ff @(posedge clk) begin
    feed_index_pipe[0] <= feed_index;
    feed_index_pipe[1] <= feed_index_pipe[0];
    feed_index_pipe[2] <= feed_index_pipe[1];
    corrected_symbol_q <= corrected_symbol;
    corrected_index_q  <= corrected_index;
  end

  // landing, with the word turned by (1 + j)
  always_comb begin
    land_index  = feed_valid_pipe[2] ? feed_index_pipe[2] : corrected_index_q;
    land_accept = busy && (feed_valid_pipe[2] || (corrected_valid_q && collecting && corrected_symbol_q == symbol));
    land_miss   = busy && !feed_valid_pipe[2] && corrected_valid_q && !land_accept;
    land_last   = land_accept && accepted == 4'd11;
    land_group  = subcarrier_group(land_index);
  end

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      logic [31:0]        word;
      logic signed [15:0] y_i;
      logic signed [15:0] y_q;
      word = ({32{feed_valid_pipe[2]}} & read_word_q[32 * antenna +: 32])
           | ({32{corrected_valid_q}} & write_word_q[32 * antenna +: 32]);
      y_i  = word[15:0];
      y_q  = word[31:16];
      turned_i[antenna] <= 17'(y_i) - 17'(y_q);
      turned_q[antenna] <= 17'(y_i) + 17'(y_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate  <= '0;
      read_select <= '0;
      dump_start  <= 1'b0;
    end else begin
      dump_start <= land_last;
      for (int group = 0; group < 3; group++) begin
        logic started_next;
        started_next       = !dump_start && (started[group] || accumulate[group]);
        accumulate[group]  <= land_accept && land_group == 2'(group);
        read_select[group] <= land_group == 2'(group) && started_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      logic [1:0] rho;
      rho              = rotation(phase_code, land_index, 2'(column));
      swap[column]     <= rho[0];
      invert_i[column] <= rho[0] ^ rho[1];
      invert_q[column] <= rho[1];
    end
  end

  // accumulate
  always_comb begin
    group_now = ({608{read_select[0]}} & group_value[0])
              | ({608{read_select[1]}} & group_value[1])
              | ({608{read_select[2]}} & group_value[2]);
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int column = 0; column < 4; column++) begin
        logic [18:0] term_i;
        logic [18:0] term_q;
        term_i = 19'(swap[column] ? turned_q[antenna] : turned_i[antenna]) ^ {19{invert_i[column]}};
        term_q = 19'(swap[column] ? turned_i[antenna] : turned_q[antenna]) ^ {19{invert_q[column]}};
        group_next[19 * (8 * antenna + 2 * column) +: 19]     = group_now[19 * (8 * antenna + 2 * column) +: 19] + term_i;
        group_next[19 * (8 * antenna + 2 * column + 1) +: 19] = group_now[19 * (8 * antenna + 2 * column + 1) +: 19] + term_q;
      end
    end
  end

  // shared store: accumulators while correlating, column words while despreading; a load wins
  always_comb begin
    for (int position = 0; position < 7; position++) begin
      slot_load[position]     = ref_load && ref_load_position == 3'(position);
      slot_load[7 + position] = data_load && data_load_position == 3'(position);
    end
    for (int b = 0; b < 1792; b++) begin
      logic take_load;
      logic take_sum;
      logic load_bit;
      take_load     = slot_load[b / 128];
      take_sum      = accumulate[b / 608] && !take_load;
      load_bit      = (b < 896) ? load_word_estimate[b % 128] : load_word_residual[b % 128];
      store_next[b] = (take_sum && group_next[b % 608]) || (take_load && load_bit) || (!take_sum && !take_load && store[b]);
    end
  end

  always_ff @(posedge clk) begin
    store <= store_next;
    if (accumulate[2]) begin
      spill <= group_next[607:576];
    end
  end

  // pass sequencing
  assign refused  = out_residual && !dump_residual_grant;
  assign dump_end = (out_estimate || out_residual) && !refused && out_bin == 4'd11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      collecting     <= 1'b0;
      symbol         <= '0;
      accepted       <= '0;
      started        <= '0;
      pending        <= '0;
      missed         <= '0;
      feed_request   <= 1'b0;
      feed_index     <= '0;
      feed_word      <= '0;
      symbol_base    <= '0;
      reference_base <= '0;
      data_base      <= '0;
    end else if (start) begin
      busy           <= 1'b1;
      collecting     <= 1'b1;
      symbol         <= '0;
      accepted       <= '0;
      started        <= '0;
      pending        <= '0;
      missed         <= '0;
      feed_request   <= !cancel_mode;
      feed_index     <= '0;
      feed_word      <= '0;
      symbol_base    <= '0;
      reference_base <= '0;
      data_base      <= 8'd168;
    end else if (busy) begin
      logic [11:0] pending_next;
      logic [11:0] missed_next;
      pending_next = pending;
      missed_next  = missed;
      for (int k = 0; k < 12; k++) begin
        if (land_miss && land_index == 4'(k)) begin
          missed_next[k] = 1'b1;
        end
        if (feed_read && feed_grant && feed_index == 4'(k)) begin
          pending_next[k] = 1'b0;
        end
      end

      if (land_accept) begin
        accepted <= accepted + 4'd1;
      end
      if (land_last) begin
        accepted   <= '0;
        collecting <= 1'b0;
      end
      started <= dump_start ? 3'b000 : started | accumulate;

      // pass 1 reads the words in order; a later pass reads again only the words it missed
      if (!cancel_mode) begin
        if (feed_read && feed_grant) begin
          feed_word <= feed_word + 8'd1;
          if (feed_index == 4'd11) begin
            feed_request <= 1'b0;
            feed_index   <= '0;
          end else begin
            feed_index <= feed_index + 4'd1;
          end
        end
        // A reference dump leaves the residual port free, so the next words are read early enough
        // to land just after its last column read.
        if (issuing && issue_bin == 4'd6 && symbol_reference && !last_symbol) begin
          feed_request <= 1'b1;
        end
        if (dump_end && !symbol_reference && !last_symbol) begin
          feed_request <= 1'b1;
        end
      end else begin
        logic [7:0] base_next;
        logic [3:0] pick;
        base_next = symbol_base;
        if (dump_end) begin
          pending_next = missed_next;
          missed_next  = '0;
          base_next    = symbol_base + 8'd12;
        end
        pick = '0;
        for (int k = 11; k >= 0; k--) begin
          if (pending_next[k]) begin
            pick = 4'(k);
          end
        end
        feed_request <= pending_next != '0;
        feed_index   <= pick;
        feed_word    <= base_next + 8'(pick);
        symbol_base  <= base_next;
      end
      pending <= pending_next;
      missed  <= missed_next;

      if (dump_end) begin
        collecting <= 1'b1;
        symbol     <= symbol + 4'd1;
        if (symbol_reference) begin
          reference_base <= reference_base + 7'd12;
        end else begin
          data_base <= data_base + 8'd12;
        end
      end

      // Busy falls as the last bin is issued, two cycles ahead of its write. This needs the last
      // bins never to be refused, which holds because the regenerator has made its last access
      // before the last symbol completes, and needs the despreader to read no earlier than the
      // cycle after its start, which comes two cycles after busy falls.
      if (issuing && !refused && issue_bin == 4'd11 && last_symbol) begin
        busy <= 1'b0;
      end
    end
  end

  // dump issue, one bin a cycle; the whole dump stalls while a residual write is refused
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing   <= 1'b0;
      issue_bin <= '0;
    end else if (!refused) begin
      if (dump_start) begin
        issuing   <= 1'b1;
        issue_bin <= '0;
      end else if (issuing) begin
        if (issue_bin == 4'd11) begin
          issuing <= 1'b0;
        end else begin
          issue_bin <= issue_bin + 4'd1;
        end
      end
    end
  end

  // the bin issued next
  always_comb begin
    issue_next = 1'b1;
    bin_next   = issue_bin + 4'd1;
    if (refused) begin
      bin_next   = issue_bin;
      issue_next = issuing;
    end else if (dump_start) begin
      bin_next = '0;
    end else if (!issuing || issue_bin == 4'd11) begin
      issue_next = 1'b0;
    end
  end

  // column select, one copy for each antenna and group so that no register drives the
  // whole selection; keep stops synthesis from merging the copies
  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_select_antenna
    for (genvar group = 0; group < 3; group++) begin : g_select_group
      (* keep *)
      always_ff @(posedge clk) begin
        for (int c = 0; c < 4; c++) begin
          column_select[antenna][group][c] <= issue_next && bin_next[1:0] == 2'(c);
        end
      end
    end
  end

  // bin class and inversion offsets of the bin issued next
  always_ff @(posedge clk) begin
    logic [1:0] column;
    logic [1:0] class_index;
    column      = bin_next[1:0];
    class_index = 2'(bin_next % 4'd3);
    class_zero     <= class_index == 2'd0;
    class_negative <= class_index == 2'd2;
    for (int part = 0; part < 2; part++) begin
      logic [2:0] count [3];
      logic [2:0] count_other [3];
      for (int group = 0; group < 3; group++) begin
        count[group]       = inversions[group][column][part];
        count_other[group] = inversions[group][column][1 - part];
      end
      if (!issue_next) begin
        offset_e[part] <= '0;
        offset_c[part] <= '0;
      end else if (class_index == 2'd0) begin
        offset_e[part] <= {2'b00, count[0], 1'b0} + {2'b00, count[1], 1'b0} + {2'b00, count[2], 1'b0};
        offset_c[part] <= '0;
      end else begin
        offset_e[part] <= 6'd2 + {2'b00, count[0], 1'b0} - {3'b000, count[1]} - {3'b000, count[2]};
        // part 0 takes the Q sums with the class sign, part 1 the I sums with the opposite sign
        if ((class_index == 2'd1) == (part == 0)) begin
          offset_c[part] <= 4'd1 + {1'b0, count_other[1]} - {1'b0, count_other[2]};
        end else begin
          offset_c[part] <= 4'd1 - {1'b0, count_other[1]} + {1'b0, count_other[2]};
        end
      end
    end
  end

  // dump, stage 1: 3-point combination of the column, E = 2 T0 + 2 (T1 + T2) or 2 T0 - (T1 + T2),
  // C = 0 or the signed (-j)(T1 - T2), with T the true group sums
  always_ff @(posedge clk) begin
    if (!refused) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        logic [18:0] value [3][2];
        for (int group = 0; group < 3; group++) begin
          for (int part = 0; part < 2; part++) begin
            value[group][part] = '0;
            for (int c = 0; c < 4; c++) begin
              value[group][part] = value[group][part]
                                 | ({19{column_select[antenna][group][c]}} & group_value[group][19 * (8 * antenna + 2 * c + part) +: 19]);
            end
          end
        end
        for (int part = 0; part < 2; part++) begin
          logic signed [21:0] twice_zero;
          logic signed [21:0] operand_1;
          logic signed [21:0] operand_2;
          logic [20:0]        first;
          logic [20:0]        second;
          logic               negate;
          twice_zero = 22'(signed'(value[0][part])) <<< 1;
          if (class_zero) begin
            operand_1 = 22'(signed'(value[1][part])) <<< 1;
            operand_2 = 22'(signed'(value[2][part])) <<< 1;
          end else begin
            operand_1 = ~22'(signed'(value[1][part]));
            operand_2 = ~22'(signed'(value[2][part]));
          end
          combine_e[antenna][part] <= twice_zero + operand_1 + operand_2 + 22'(offset_e[part]);
          negate = (part == 0) ? class_negative : !class_negative;
          first  = 21'(signed'(value[1][1 - part])) ^ {21{negate}};
          second = ~21'(signed'(value[2][1 - part])) ^ {21{negate}};
          if (class_zero) begin
            combine_c[antenna][part] <= '0;
          end else begin
            combine_c[antenna][part] <= first + second + 21'(offset_c[part]);
          end
        end
      end
    end
  end

  // dump, stage 2: Z = sat16(round_15(1024 E + 1774 C)), registered ahead of the SRAM
  always_ff @(posedge clk) begin
    if (!refused) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        for (int part = 0; part < 2; part++) begin
          logic signed [33:0] e_wide;
          logic signed [33:0] c_wide;
          logic signed [33:0] total;
          e_wide = 34'(combine_e[antenna][part]);
          c_wide = 34'(combine_c[antenna][part]);
          total  = (e_wide <<< 10) + (c_wide <<< 11) - (c_wide <<< 8) - (c_wide <<< 4) - (c_wide <<< 1) + 34'sd16384;
          if (total[33:30] != {4{total[33]}}) begin
            dump_data[32 * antenna + 16 * part +: 16] <= total[33] ? 16'h8000 : 16'h7fff;
          end else begin
            dump_data[32 * antenna + 16 * part +: 16] <= total[30:15];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
      out_estimate  <= 1'b0;
      out_residual  <= 1'b0;
    end else if (!refused) begin
      combine_valid <= issuing;
      out_estimate  <= combine_valid && symbol_reference;
      out_residual  <= combine_valid && !symbol_reference;
    end
  end

  always_ff @(posedge clk) begin
    if (!refused) begin
      combine_bin <= issue_bin;
      out_bin     <= combine_bin;
      out_address <= (symbol_reference ? {1'b0, reference_base} : data_base) + 8'(combine_bin);
    end
  end

  assign dump_estimate_write   = out_estimate;
  assign dump_estimate_address = out_address[6:0];
  assign dump_residual_write   = out_residual;
  assign dump_residual_address = out_address;

endmodule
