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

  // V'' entry (antenna a, group k1 = k mod 3, b2) sits at 576 k1 + 36 (4 a + b2), I then Q, 18 bits each

  logic        dumping;
  logic [11:0] accumulated;
  logic [2:0]  started;
  logic [11:0] wanted;
  logic [11:0] missed;
  logic [2:0]  feed_valid_pipe;
  logic [3:0]  feed_index_pipe [3];
  logic [11:0] in_flight;
  logic [11:0] requestable;
  logic        feed_pick_valid;
  logic [3:0]  feed_pick;

  logic         corrected_valid_q;
  logic [3:0]   corrected_symbol_q;
  logic [3:0]   corrected_index_q;
  logic         word_valid;
  logic [3:0]   word_index;
  logic [127:0] word_value;
  logic         word_accept;
  logic         word_miss;
  logic [1:0]   word_group;
  logic [1:0]   word_k2;
  logic [1:0]   word_code;
  logic [575:0] group_next;
  logic [575:0] group_now;

  logic [3:0]  dump_bin;
  logic        dump_issue;
  logic        stage_valid;
  logic [3:0]  stage_bin;
  logic        stage_stall;
  logic        stage_done;
  logic signed [21:0] stage_e1 [4][2];
  logic signed [20:0] stage_c  [4][2];
  logic [3:0]  reference_index;
  logic [3:0]  data_index;
  logic        symbol_is_reference;

  function automatic logic [1:0] code_at(input logic [23:0] codes, input int k);
    code_at = codes[2 * k +: 2];
  endfunction

  // feed requests
  always_comb begin
    in_flight = '0;
    for (int stage = 0; stage < 3; stage++) begin
      if (feed_valid_pipe[stage]) begin
        in_flight[feed_index_pipe[stage]] = 1'b1;
      end
    end
  end

  assign requestable = wanted & ~accumulated & ~in_flight;

  always_comb begin
    feed_pick_valid = 1'b0;
    feed_pick       = '0;
    for (int k = 11; k >= 0; k--) begin
      if (requestable[k]) begin
        feed_pick_valid = 1'b1;
        feed_pick       = 4'(k);
      end
    end
  end

  // a feed word must not land together with a corrected word
  assign feed_read    = busy && !dumping && feed_pick_valid && !write_reserved;
  assign feed_address = 8'(symbol) * 8'd12 + 8'(feed_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid_pipe <= '0;
    end else begin
      feed_valid_pipe <= {feed_valid_pipe[1:0], feed_read & feed_grant};
    end
  end

  always_ff @(posedge clk) begin
    feed_index_pipe[0] <= feed_pick;
    feed_index_pipe[1] <= feed_index_pipe[0];
    feed_index_pipe[2] <= feed_index_pipe[1];
  end

  // incoming words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_valid_q <= 1'b0;
    end else begin
      corrected_valid_q <= corrected_valid;
    end
  end

  always_ff @(posedge clk) begin
    corrected_symbol_q <= corrected_symbol;
    corrected_index_q  <= corrected_index;
  end

  always_comb begin
    word_valid = 1'b0;
    word_index = feed_index_pipe[2];
    word_value = read_word_q;
    word_miss  = 1'b0;
    if (feed_valid_pipe[2]) begin
      word_valid = 1'b1;
    end else if (corrected_valid_q) begin
      word_index = corrected_index_q;
      word_value = write_word_q;
      if (!dumping && corrected_symbol_q == symbol) begin
        word_valid = 1'b1;
      end else begin
        word_miss = 1'b1;
      end
    end
  end

  assign word_accept = busy && !dumping && word_valid;
  assign word_code   = phase_code[2 * word_index +: 2];

  always_comb begin
    word_group = 2'd0;
    word_k2    = 2'd0;
    case (word_index)
      4'd0:  {word_group, word_k2} = {2'd0, 2'd0};
      4'd1:  {word_group, word_k2} = {2'd1, 2'd3};
      4'd2:  {word_group, word_k2} = {2'd2, 2'd2};
      4'd3:  {word_group, word_k2} = {2'd0, 2'd1};
      4'd4:  {word_group, word_k2} = {2'd1, 2'd0};
      4'd5:  {word_group, word_k2} = {2'd2, 2'd3};
      4'd6:  {word_group, word_k2} = {2'd0, 2'd2};
      4'd7:  {word_group, word_k2} = {2'd1, 2'd1};
      4'd8:  {word_group, word_k2} = {2'd2, 2'd0};
      4'd9:  {word_group, word_k2} = {2'd0, 2'd3};
      4'd10: {word_group, word_k2} = {2'd1, 2'd2};
      4'd11: {word_group, word_k2} = {2'd2, 2'd1};
      default: {word_group, word_k2} = {2'd0, 2'd0};
    endcase
  end

  always_comb begin
    case (word_group)
      2'd1:    group_now = store[1151:576];
      2'd2:    group_now = store[1727:1152];
      default: group_now = store[575:0];
    endcase
  end

  // rotate by j^rho, negating by inversion; the dump adds the missing ones back
  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int b2 = 0; b2 < 4; b2++) begin
        logic [1:0]         rho;
        logic signed [15:0] y_i;
        logic signed [15:0] y_q;
        logic signed [15:0] term_i;
        logic signed [15:0] term_q;
        logic signed [17:0] old_i;
        logic signed [17:0] old_q;
        rho    = word_code - 2'(b2 * word_k2);
        y_i    = word_value[32 * antenna +: 16];
        y_q    = word_value[32 * antenna + 16 +: 16];
        case (rho)
          2'd0:    {term_i, term_q} = {y_i, y_q};
          2'd1:    {term_i, term_q} = {~y_q, y_i};
          2'd2:    {term_i, term_q} = {~y_i, ~y_q};
          default: {term_i, term_q} = {y_q, ~y_i};
        endcase
        old_i = group_now[36 * (4 * antenna + b2) +: 18];
        old_q = group_now[36 * (4 * antenna + b2) + 18 +: 18];
        if (started[word_group]) begin
          group_next[36 * (4 * antenna + b2) +: 18]      = old_i + 18'(term_i);
          group_next[36 * (4 * antenna + b2) + 18 +: 18] = old_q + 18'(term_q);
        end else begin
          group_next[36 * (4 * antenna + b2) +: 18]      = 18'(term_i);
          group_next[36 * (4 * antenna + b2) + 18 +: 18] = 18'(term_q);
        end
      end
    end
  end

  // shared store: bin sums while correlating, column words while despreading
  always_ff @(posedge clk) begin
    if (word_accept) begin
      case (word_group)
        2'd1:    store[1151:576]  <= group_next;
        2'd2:    store[1727:1152] <= group_next;
        default: store[575:0]     <= group_next;
      endcase
    end
    for (int position = 0; position < 7; position++) begin
      if (ref_load && ref_load_position == 3'(position)) begin
        store[128 * position +: 128] <= load_word_estimate;
      end
      if (data_load && data_load_position == 3'(position)) begin
        store[128 * (7 + position) +: 128] <= load_word_residual;
      end
    end
  end

  // pass sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      dumping     <= 1'b0;
      symbol      <= '0;
      accumulated <= '0;
      started     <= '0;
      wanted      <= '0;
      missed      <= '0;
      dump_bin    <= '0;
    end else begin
      if (start) begin
        busy        <= 1'b1;
        dumping     <= 1'b0;
        symbol      <= '0;
        accumulated <= '0;
        started     <= '0;
        wanted      <= cancel_mode ? 12'h000 : 12'hfff;
        missed      <= '0;
      end else if (busy) begin
        if (word_accept) begin
          accumulated[word_index] <= 1'b1;
          started[word_group]     <= 1'b1;
          if ((accumulated | (12'd1 << word_index)) == 12'hfff) begin
            dumping  <= 1'b1;
            dump_bin <= '0;
          end
        end
        if (word_miss) begin
          missed[word_index] <= 1'b1;
        end
        if (dump_issue) begin
          dump_bin <= dump_bin + 4'd1;
        end
        if (stage_done) begin
          dumping     <= 1'b0;
          accumulated <= '0;
          started     <= '0;
          if (symbol == symbols - 4'd1) begin
            busy <= 1'b0;
          end else begin
            symbol <= symbol + 4'd1;
            // words of the next symbol that came during the dump are read again
            wanted <= cancel_mode ? (missed | (word_miss ? (12'd1 << word_index) : 12'd0)) : 12'hfff;
            missed <= '0;
          end
        end
      end
    end
  end

  // dump, stage 1: linear combinations of the group sums per antenna, inversion counts added back
  assign dump_issue = dumping && dump_bin < 4'd12 && !stage_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (!stage_stall) begin
      stage_valid <= dump_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (dump_issue) begin
      logic [1:0] b1;
      logic [1:0] b2;
      logic [2:0] count_i [3];
      logic [2:0] count_q [3];
      b2 = dump_bin[1:0];
      b1 = 2'(dump_bin % 4'd3);
      stage_bin <= dump_bin;
      // inversion counts of the group sums, shared by the antennas
      for (int group = 0; group < 3; group++) begin
        count_i[group] = '0;
        count_q[group] = '0;
        for (int t = 0; t < 4; t++) begin
          int         k;
          logic [1:0] k2;
          logic [1:0] rho;
          k   = group + 3 * t;
          k2  = 2'((3 * k) % 4);
          rho = code_at(phase_code, k) - 2'(b2 * k2);
          count_i[group] = count_i[group] + 3'(rho == 2'd1 || rho == 2'd2);
          count_q[group] = count_q[group] + 3'(rho == 2'd2 || rho == 2'd3);
        end
      end
      for (int antenna = 0; antenna < 4; antenna++) begin
        logic signed [17:0] u_i [3];
        logic signed [17:0] u_q [3];
        logic signed [20:0] a_i;
        logic signed [20:0] a_q;
        logic signed [20:0] x_i;
        logic signed [20:0] x_q;
        logic signed [20:0] y_i;
        logic signed [20:0] y_q;
        for (int group = 0; group < 3; group++) begin
          u_i[group] = store[576 * group + 36 * (4 * antenna + 32'(b2)) +: 18];
          u_q[group] = store[576 * group + 36 * (4 * antenna + 32'(b2)) + 18 +: 18];
        end
        a_i = 21'(u_i[0]) - 21'(u_q[0]) + 21'(count_i[0]) - 21'(count_q[0]);
        a_q = 21'(u_i[0]) + 21'(u_q[0]) + 21'(count_i[0]) + 21'(count_q[0]);
        x_i = 21'(u_i[1]) + 21'(u_i[2]) - 21'(u_q[1]) - 21'(u_q[2])
              + 21'(count_i[1]) + 21'(count_i[2]) - 21'(count_q[1]) - 21'(count_q[2]);
        x_q = 21'(u_i[1]) + 21'(u_i[2]) + 21'(u_q[1]) + 21'(u_q[2])
              + 21'(count_i[1]) + 21'(count_i[2]) + 21'(count_q[1]) + 21'(count_q[2]);
        y_i = 21'(u_q[1]) - 21'(u_q[2]) + 21'(u_i[1]) - 21'(u_i[2])
              + 21'(count_q[1]) - 21'(count_q[2]) + 21'(count_i[1]) - 21'(count_i[2]);
        y_q = 21'(u_q[1]) - 21'(u_q[2]) - 21'(u_i[1]) + 21'(u_i[2])
              + 21'(count_q[1]) - 21'(count_q[2]) - 21'(count_i[1]) + 21'(count_i[2]);
        if (b1 == 2'd0) begin
          stage_e1[antenna][0] <= 22'(a_i) * 22'sd2 + 22'(x_i) * 22'sd2;
          stage_e1[antenna][1] <= 22'(a_q) * 22'sd2 + 22'(x_q) * 22'sd2;
          stage_c[antenna][0]  <= '0;
          stage_c[antenna][1]  <= '0;
        end else begin
          stage_e1[antenna][0] <= 22'(a_i) * 22'sd2 - 22'(x_i);
          stage_e1[antenna][1] <= 22'(a_q) * 22'sd2 - 22'(x_q);
          if (b1 == 2'd1) begin
            stage_c[antenna][0] <= y_i;
            stage_c[antenna][1] <= y_q;
          end else begin
            stage_c[antenna][0] <= -y_i;
            stage_c[antenna][1] <= -y_q;
          end
        end
      end
    end
  end

  // dump, stage 2: X = 1024 E1 + 1774 C, then Z = sat16(round_15(X))
  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [33:0] e1_wide;
        logic signed [33:0] c_wide;
        logic signed [33:0] total;
        logic signed [18:0] rounded;
        e1_wide = 34'(stage_e1[antenna][part]);
        c_wide  = 34'(stage_c[antenna][part]);
        total   = (e1_wide <<< 10) + (c_wide <<< 11) - (c_wide <<< 8) - (c_wide <<< 4) - (c_wide <<< 1) + 34'sd16384;
        rounded = 19'(total >>> 15);
        if (rounded > 19'sd32767) begin
          dump_data[32 * antenna + 16 * part +: 16] = 16'h7fff;
        end else if (rounded < -19'sd32768) begin
          dump_data[32 * antenna + 16 * part +: 16] = 16'h8000;
        end else begin
          dump_data[32 * antenna + 16 * part +: 16] = rounded[15:0];
        end
      end
    end
  end

  assign symbol_is_reference = !format || !symbol[0];
  assign reference_index     = format ? {1'b0, symbol[3:1]} : symbol;
  assign data_index          = {1'b0, symbol[3:1]};

  assign dump_estimate_write   = stage_valid && symbol_is_reference;
  assign dump_estimate_address = 7'(reference_index) * 7'd12 + 7'(stage_bin);
  assign dump_residual_write   = stage_valid && !symbol_is_reference;
  assign dump_residual_address = 8'd168 + 8'(data_index) * 8'd12 + 8'(stage_bin);

  assign stage_stall = stage_valid && !symbol_is_reference && !dump_residual_grant;
  assign stage_done  = stage_valid && !stage_stall && stage_bin == 4'd11;

endmodule
