module despreader (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          start_pass,
  input  logic          start_estimate,
  input  logic [3:0]    symbols,
  input  logic          format,
  input  logic [55:0]   offsets,
  input  logic [2:0]    users,
  input  logic [15:0]   user_shift,
  input  logic [11:0]   user_cover,
  input  logic          advance,
  input  logic          pass_emitted,
  output logic          busy,

  input  logic [1791:0] store,
  output logic          ref_load,
  output logic [2:0]    ref_load_position,
  output logic          data_load,
  output logic [2:0]    data_load_position,

  output logic          estimate_read,
  output logic [6:0]    estimate_address,
  output logic          residual_read,
  output logic [7:0]    residual_address,

  output logic          stat_valid,
  output logic          stat_first,
  output logic          stat_last,
  output logic [19:0]   stat_sr1_i,
  output logic [19:0]   stat_sr1_q,
  output logic [19:0]   stat_sd1_i,
  output logic [19:0]   stat_sd1_q,
  output logic [19:0]   stat_sr2_i,
  output logic [19:0]   stat_sr2_q,
  output logic [19:0]   stat_sd2_i,
  output logic [19:0]   stat_sd2_q,
  output logic          stat_has_second,
  output logic [6:0]    stat_candidate1,
  output logic [6:0]    stat_candidate2,
  output logic          stat_last_slot,
  output logic          stat_pass_end,

  output logic          estimate_valid,
  output logic [1:0]    estimate_user,
  output logic [1:0]    estimate_antenna,
  output logic [31:0]   estimate_value
);

  // a stream word of symbol r sits at position r while r < N/2, the middle symbol of an even N at 3,
  // and symbol N - r at 3 + r, so pairs (r, N - r) meet at fixed positions r and 3 + r

  logic        estimate_mode;
  logic [2:0]  reference_count;
  logic [2:0]  data_count;
  logic [2:0]  cover_count;
  logic        pair_mode;
  logic [3:0]  unit_count;
  logic [2:0]  slot_count;

  logic        fill_pending;
  logic [3:0]  fill_unit;
  logic [3:0]  fill_column;
  logic [6:0]  ref_landed;
  logic [6:0]  data_landed;
  logic [1:0]  ref_pipe_valid;
  logic [2:0]  ref_pipe_symbol [2];
  logic [1:0]  data_pipe_valid;
  logic [2:0]  data_pipe_symbol [2];
  logic [6:0]  ref_in_flight;
  logic [6:0]  data_in_flight;
  logic [6:0]  ref_needed;
  logic [6:0]  data_needed;
  logic        ref_pick_valid;
  logic [2:0]  ref_pick;
  logic        data_pick_valid;
  logic [2:0]  data_pick;
  logic        fill_complete;
  logic        may_request;
  logic        released;
  logic        released_now;

  logic        compute_running;
  logic [3:0]  compute_unit;
  logic [3:0]  compute_column;
  logic [2:0]  slot;
  logic [1:0]  antenna;
  logic        reading;
  logic        last_read;
  logic [4:0]  reads_left;
  logic [2:0]  cover1;
  logic [2:0]  cover2;
  logic        has_second;
  logic        draining;
  logic        emitted;

  // stage 1 and 2 registers, per stream (0 reference, 1 data)
  logic        s1_valid;
  logic        s1_estimate;
  logic [1:0]  s1_antenna;
  logic [1:0]  s1_user;
  logic        s1_has_second;
  logic [6:0]  s1_candidate1;
  logic [6:0]  s1_candidate2;
  logic        s1_last_slot;
  logic        s1_pass_end;
  logic        s1_negate_q [2];
  logic signed [24:0] s1_ta_i_low  [2];
  logic signed [25:0] s1_ta_i_high [2];
  logic signed [24:0] s1_ta_q_low  [2];
  logic signed [25:0] s1_ta_q_high [2];
  logic signed [24:0] s1_b1_low    [2];
  logic signed [25:0] s1_b1_high   [2];
  logic signed [24:0] s1_b2_low    [2];
  logic signed [25:0] s1_b2_high   [2];
  logic signed [16:0] s1_base_i    [2];
  logic signed [16:0] s1_base_q    [2];

  logic        s2_valid;
  logic        s2_estimate;
  logic [1:0]  s2_antenna;
  logic [1:0]  s2_user;
  logic signed [19:0] s2_out1_i [2];
  logic signed [19:0] s2_out1_q [2];
  logic signed [19:0] s2_out2_i [2];
  logic signed [19:0] s2_out2_q [2];

  logic        h_valid;
  logic [1:0]  h_user;
  logic [1:0]  h_antenna;
  logic signed [26:0] h_i_low;
  logic signed [26:0] h_i_high;
  logic signed [26:0] h_q_low;
  logic signed [26:0] h_q_high;

  function automatic logic [1:0] pair_count(input logic [2:0] length);
    case (length)
      3'd3, 3'd4: pair_count = 2'd1;
      3'd5, 3'd6: pair_count = 2'd2;
      3'd7:       pair_count = 2'd3;
      default:    pair_count = 2'd0;
    endcase
  endfunction

  function automatic logic [2:0] position_of(input logic [2:0] length, input logic [2:0] symbol);
    logic [2:0] half;
    half = length >> 1;
    if (!length[0] && symbol == half) begin
      position_of = 3'd3;
    end else if (symbol <= 3'(pair_count(length))) begin
      position_of = symbol;
    end else begin
      position_of = 3'd3 + (length - symbol);
    end
  endfunction

  function automatic logic [6:0] position_mask(input logic [2:0] length);
    logic [1:0] pairs;
    pairs         = pair_count(length);
    position_mask = 7'd0;
    if (length != 3'd0) begin
      position_mask[0] = 1'b1;
    end
    for (int r = 1; r <= 3; r++) begin
      if (2'(r) <= pairs) begin
        position_mask[r]     = 1'b1;
        position_mask[3 + r] = 1'b1;
      end
    end
    if (length != 3'd0 && !length[0]) begin
      position_mask[3] = 1'b1;
    end
  endfunction

  // per pair r = 1 to 3: alpha = cos and beta = sin of the cover phase (length 4: the real
  // Walsh signs, beta acting on I); alpha also carries whether beta is imaginary and the middle
  // symbol's sign. Two tables keep each below the synthesis memory limit.
  function automatic logic [40:0] cover_alpha(input logic [2:0] length, input logic [2:0] cover_index);
    case ({length, cover_index})
      6'o10: cover_alpha = {1'b1, 1'b0, 13'h0000, 13'h0000, 13'h0000};
      6'o20: cover_alpha = {1'b1, 1'b0, 13'h0000, 13'h0000, 13'h0000};
      6'o21: cover_alpha = {1'b1, 1'b1, 13'h0000, 13'h0000, 13'h0000};
      6'o30: cover_alpha = {1'b1, 1'b0, 13'h0800, 13'h0000, 13'h0000};
      6'o31: cover_alpha = {1'b1, 1'b0, 13'h1c00, 13'h0000, 13'h0000};
      6'o32: cover_alpha = {1'b1, 1'b0, 13'h1c00, 13'h0000, 13'h0000};
      6'o40: cover_alpha = {1'b0, 1'b0, 13'h0800, 13'h0000, 13'h0000};
      6'o41: cover_alpha = {1'b0, 1'b0, 13'h1800, 13'h0000, 13'h0000};
      6'o42: cover_alpha = {1'b0, 1'b1, 13'h0000, 13'h0000, 13'h0000};
      6'o43: cover_alpha = {1'b0, 1'b1, 13'h0000, 13'h0000, 13'h0000};
      6'o50: cover_alpha = {1'b1, 1'b0, 13'h0800, 13'h0800, 13'h0000};
      6'o51: cover_alpha = {1'b1, 1'b0, 13'h0279, 13'h1987, 13'h0000};
      6'o52: cover_alpha = {1'b1, 1'b0, 13'h1987, 13'h0279, 13'h0000};
      6'o53: cover_alpha = {1'b1, 1'b0, 13'h1987, 13'h0279, 13'h0000};
      6'o54: cover_alpha = {1'b1, 1'b0, 13'h0279, 13'h1987, 13'h0000};
      6'o60: cover_alpha = {1'b1, 1'b0, 13'h0800, 13'h0800, 13'h0000};
      6'o61: cover_alpha = {1'b1, 1'b1, 13'h0400, 13'h1c00, 13'h0000};
      6'o62: cover_alpha = {1'b1, 1'b0, 13'h1c00, 13'h1c00, 13'h0000};
      6'o63: cover_alpha = {1'b1, 1'b1, 13'h1800, 13'h0800, 13'h0000};
      6'o64: cover_alpha = {1'b1, 1'b0, 13'h1c00, 13'h1c00, 13'h0000};
      6'o65: cover_alpha = {1'b1, 1'b1, 13'h0400, 13'h1c00, 13'h0000};
      6'o70: cover_alpha = {1'b1, 1'b0, 13'h0800, 13'h0800, 13'h0800};
      6'o71: cover_alpha = {1'b1, 1'b0, 13'h04fd, 13'h1e38, 13'h18cb};
      6'o72: cover_alpha = {1'b1, 1'b0, 13'h1e38, 13'h18cb, 13'h04fd};
      6'o73: cover_alpha = {1'b1, 1'b0, 13'h18cb, 13'h04fd, 13'h1e38};
      6'o74: cover_alpha = {1'b1, 1'b0, 13'h18cb, 13'h04fd, 13'h1e38};
      6'o75: cover_alpha = {1'b1, 1'b0, 13'h1e38, 13'h18cb, 13'h04fd};
      6'o76: cover_alpha = {1'b1, 1'b0, 13'h04fd, 13'h1e38, 13'h18cb};
      default: cover_alpha = {1'b1, 1'b0, 13'h0800, 13'h0000, 13'h0000};
    endcase
  endfunction

  function automatic logic [38:0] cover_beta(input logic [2:0] length, input logic [2:0] cover_index);
    case ({length, cover_index})
      6'o10: cover_beta = {13'h0000, 13'h0000, 13'h0000};
      6'o20: cover_beta = {13'h0000, 13'h0000, 13'h0000};
      6'o21: cover_beta = {13'h0000, 13'h0000, 13'h0000};
      6'o30: cover_beta = {13'h0000, 13'h0000, 13'h0000};
      6'o31: cover_beta = {13'h06ee, 13'h0000, 13'h0000};
      6'o32: cover_beta = {13'h1912, 13'h0000, 13'h0000};
      6'o40: cover_beta = {13'h0000, 13'h0000, 13'h0000};
      6'o41: cover_beta = {13'h0000, 13'h0000, 13'h0000};
      6'o42: cover_beta = {13'h0800, 13'h0000, 13'h0000};
      6'o43: cover_beta = {13'h1800, 13'h0000, 13'h0000};
      6'o50: cover_beta = {13'h0000, 13'h0000, 13'h0000};
      6'o51: cover_beta = {13'h079c, 13'h04b4, 13'h0000};
      6'o52: cover_beta = {13'h04b4, 13'h1864, 13'h0000};
      6'o53: cover_beta = {13'h1b4c, 13'h079c, 13'h0000};
      6'o54: cover_beta = {13'h1864, 13'h1b4c, 13'h0000};
      6'o60: cover_beta = {13'h0000, 13'h0000, 13'h0000};
      6'o61: cover_beta = {13'h06ee, 13'h06ee, 13'h0000};
      6'o62: cover_beta = {13'h06ee, 13'h1912, 13'h0000};
      6'o63: cover_beta = {13'h0000, 13'h0000, 13'h0000};
      6'o64: cover_beta = {13'h1912, 13'h06ee, 13'h0000};
      6'o65: cover_beta = {13'h1912, 13'h1912, 13'h0000};
      6'o70: cover_beta = {13'h0000, 13'h0000, 13'h0000};
      6'o71: cover_beta = {13'h0641, 13'h07cd, 13'h0379};
      6'o72: cover_beta = {13'h07cd, 13'h1c87, 13'h19bf};
      6'o73: cover_beta = {13'h0379, 13'h19bf, 13'h07cd};
      6'o74: cover_beta = {13'h1c87, 13'h0641, 13'h1833};
      6'o75: cover_beta = {13'h1833, 13'h0379, 13'h0641};
      6'o76: cover_beta = {13'h19bf, 13'h1833, 13'h1c87};
      default: cover_beta = {13'h0000, 13'h0000, 13'h0000};
    endcase
  endfunction

  function automatic logic [13:0] estimate_scale(input logic [2:0] length);
    case (length)
      3'd1:    estimate_scale = 14'd15447;
      3'd2:    estimate_scale = 14'd7723;
      3'd3:    estimate_scale = 14'd5149;
      3'd4:    estimate_scale = 14'd3862;
      3'd5:    estimate_scale = 14'd3089;
      3'd6:    estimate_scale = 14'd2574;
      default: estimate_scale = 14'd2207;
    endcase
  endfunction

  // job and unit constants
  always_comb begin
    reference_count = format ? 3'((symbols + 4'd1) >> 1) : 3'(symbols);
    data_count      = format ? 3'(symbols >> 1) : 3'd0;
    cover_count     = format ? data_count : 3'd1;
    pair_mode       = format && reference_count == data_count && !estimate_mode;
    unit_count      = estimate_mode ? 4'(users) : 4'd12;
    if (estimate_mode) begin
      slot_count = 3'd1;
    end else if (pair_mode) begin
      slot_count = 3'(reference_count >> 1) + 3'd1;
    end else begin
      slot_count = cover_count;
    end
  end

  assign fill_column    = estimate_mode ? user_shift[4 * fill_unit[1:0] +: 4] : fill_unit;
  assign compute_column = estimate_mode ? user_shift[4 * compute_unit[1:0] +: 4] : compute_unit;

  // fill: reference words from the estimate store, data words from the residual store
  always_comb begin
    ref_in_flight  = '0;
    data_in_flight = '0;
    for (int stage = 0; stage < 2; stage++) begin
      if (ref_pipe_valid[stage]) begin
        ref_in_flight[ref_pipe_symbol[stage]] = 1'b1;
      end
      if (data_pipe_valid[stage]) begin
        data_in_flight[data_pipe_symbol[stage]] = 1'b1;
      end
    end
    ref_needed  = 7'((8'd1 << reference_count) - 8'd1);
    data_needed = (estimate_mode || !format) ? 7'd0 : 7'((8'd1 << data_count) - 8'd1);
  end

  always_comb begin
    logic [6:0] ref_open;
    logic [6:0] data_open;
    ref_open        = ref_needed & ~ref_landed & ~ref_in_flight;
    data_open       = data_needed & ~data_landed & ~data_in_flight;
    ref_pick_valid  = 1'b0;
    ref_pick        = '0;
    data_pick_valid = 1'b0;
    data_pick       = '0;
    for (int r = 6; r >= 0; r--) begin
      if (ref_open[r]) begin
        ref_pick_valid = 1'b1;
        ref_pick       = 3'(r);
      end
      if (data_open[r]) begin
        data_pick_valid = 1'b1;
        data_pick       = 3'(r);
      end
    end
  end

  assign reads_left   = {3'(slot_count - 3'd1 - slot), 2'd0} + {3'd0, ~antenna} + 5'd1;
  assign may_request  = busy && fill_pending && (released || (compute_running && reads_left <= 5'd3));
  assign reading      = compute_running && advance;
  assign last_read    = reading && reads_left == 5'd1;
  assign released_now = released || last_read;

  always_comb begin
    logic [3:0] reference_symbol;
    logic [3:0] data_symbol;
    logic [4:0] reference_sum;
    logic [4:0] data_sum;
    logic [3:0] reference_bin;
    logic [3:0] data_bin;
    reference_symbol = format ? {ref_pick, 1'b0} : {1'b0, ref_pick};
    data_symbol      = {data_pick, 1'b1};
    reference_sum    = {1'b0, fill_column} + {1'b0, offsets[4 * reference_symbol +: 4]};
    data_sum         = {1'b0, fill_column} + {1'b0, offsets[4 * data_symbol +: 4]};
    reference_bin    = 4'((reference_sum >= 5'd12) ? reference_sum - 5'd12 : reference_sum);
    data_bin         = 4'((data_sum >= 5'd12) ? data_sum - 5'd12 : data_sum);
    estimate_read    = may_request && ref_pick_valid;
    estimate_address = 7'(ref_pick) * 7'd12 + {3'd0, reference_bin};
    residual_read    = may_request && data_pick_valid;
    residual_address = 8'd168 + 8'(data_pick) * 8'd12 + {4'd0, data_bin};
  end

  always_comb begin
    logic [6:0] ref_now;
    logic [6:0] data_now;
    ref_now  = ref_landed | ~ref_needed;
    data_now = data_landed | ~data_needed;
    if (ref_load) begin
      ref_now[ref_pipe_symbol[1]] = 1'b1;
    end
    if (data_load) begin
      data_now[data_pipe_symbol[1]] = 1'b1;
    end
    fill_complete = ref_now == 7'h7f && data_now == 7'h7f;
  end

  // landing: the raw SRAM word is written into the store once the compute no longer needs it
  assign ref_load           = ref_pipe_valid[1] && released_now;
  assign ref_load_position  = position_of(reference_count, ref_pipe_symbol[1]);
  assign data_load          = data_pipe_valid[1] && released_now;
  assign data_load_position = position_of(data_count, data_pipe_symbol[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_pipe_valid  <= '0;
      data_pipe_valid <= '0;
    end else begin
      ref_pipe_valid  <= {ref_pipe_valid[0], estimate_read};
      data_pipe_valid <= {data_pipe_valid[0], residual_read};
    end
  end

  always_ff @(posedge clk) begin
    ref_pipe_symbol[0]  <= ref_pick;
    ref_pipe_symbol[1]  <= ref_pipe_symbol[0];
    data_pipe_symbol[0] <= data_pick;
    data_pipe_symbol[1] <= data_pipe_symbol[0];
  end

  // unit sequencing
  always_comb begin
    if (estimate_mode) begin
      cover1     = user_cover[3 * compute_unit[1:0] +: 3];
      cover2     = '0;
      has_second = 1'b0;
    end else if (pair_mode && reference_count == 3'd4) begin
      cover1     = slot;
      cover2     = 3'd3;
      has_second = slot == 3'd2;
    end else if (pair_mode) begin
      cover1     = slot;
      cover2     = reference_count - slot;
      has_second = slot != 3'd0 && slot < reference_count - slot;
    end else begin
      cover1     = slot;
      cover2     = '0;
      has_second = 1'b0;
    end
  end

  assign draining = s1_valid || s2_valid || h_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      estimate_mode   <= 1'b0;
      fill_pending    <= 1'b0;
      fill_unit       <= '0;
      ref_landed      <= '0;
      data_landed     <= '0;
      released        <= 1'b1;
      compute_running <= 1'b0;
      compute_unit    <= '0;
      slot            <= '0;
      antenna         <= '0;
      emitted         <= 1'b0;
    end else if (start_pass || start_estimate) begin
      emitted         <= 1'b0;
      busy            <= !(start_estimate && users == 3'd0);
      estimate_mode   <= start_estimate;
      fill_pending    <= !(start_estimate && users == 3'd0);
      fill_unit       <= '0;
      ref_landed      <= '0;
      data_landed     <= '0;
      released        <= 1'b1;
      compute_running <= 1'b0;
      compute_unit    <= '0;
      slot            <= '0;
      antenna         <= '0;
    end else if (busy) begin
      if (ref_load) begin
        ref_landed[ref_pipe_symbol[1]] <= 1'b1;
      end
      if (data_load) begin
        data_landed[data_pipe_symbol[1]] <= 1'b1;
      end
      if (reading) begin
        antenna <= antenna + 2'd1;
        if (antenna == 2'd3) begin
          slot <= slot + 3'd1;
        end
        if (last_read) begin
          compute_running <= 1'b0;
          released        <= 1'b1;
        end
      end
      if (fill_pending && fill_complete && released_now && (!compute_running || last_read)) begin
        compute_running <= 1'b1;
        compute_unit    <= fill_unit;
        slot            <= '0;
        antenna         <= '0;
        released        <= 1'b0;
        fill_unit       <= fill_unit + 4'd1;
        fill_pending    <= fill_unit + 4'd1 < unit_count;
        ref_landed      <= '0;
        data_landed     <= '0;
      end
      if (pass_emitted) begin
        emitted <= 1'b1;
      end
      if (!fill_pending && !compute_running && !draining && (estimate_mode || emitted || pass_emitted)) begin
        busy <= 1'b0;
      end
    end
  end

  // stage 1: fold the pairs and form the split products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_estimate   <= estimate_mode;
      s1_antenna    <= antenna;
      s1_user       <= compute_unit[1:0];
      s1_has_second <= has_second;
      s1_candidate1 <= 7'(compute_column) * 7'd7 + 7'(cover1);
      s1_candidate2 <= 7'(compute_column) * 7'd7 + 7'(cover2);
      s1_last_slot  <= slot == slot_count - 3'd1;
      s1_pass_end   <= slot == slot_count - 3'd1 && compute_unit == 4'd11;
      for (int stream = 0; stream < 2; stream++) begin
        logic [2:0]         length;
        logic [6:0]         mask;
        logic [40:0]        alpha_constants;
        logic [38:0]        beta_constants;
        logic               imaginary;
        logic               middle_negative;
        logic signed [12:0] alpha [3];
        logic signed [12:0] beta  [3];
        logic signed [15:0] x_i   [7];
        logic signed [15:0] x_q   [7];
        logic signed [16:0] p_i   [3];
        logic signed [16:0] p_q   [3];
        logic signed [16:0] q_i   [3];
        logic signed [16:0] q_q   [3];
        logic signed [24:0] ta_i_low;
        logic signed [25:0] ta_i_high;
        logic signed [24:0] ta_q_low;
        logic signed [25:0] ta_q_high;
        logic signed [24:0] b1_low;
        logic signed [25:0] b1_high;
        logic signed [24:0] b2_low;
        logic signed [25:0] b2_high;
        if (stream == 0) begin
          length = reference_count;
        end else begin
          length = (estimate_mode || !format) ? 3'd0 : data_count;
        end
        mask            = position_mask(length);
        alpha_constants = cover_alpha(length, cover1);
        beta_constants  = cover_beta(length, cover1);
        imaginary       = alpha_constants[40];
        middle_negative = alpha_constants[39];
        alpha[0]        = alpha_constants[38:26];
        alpha[1]        = alpha_constants[25:13];
        alpha[2]        = alpha_constants[12:0];
        beta[0]         = beta_constants[38:26];
        beta[1]         = beta_constants[25:13];
        beta[2]         = beta_constants[12:0];
        for (int position = 0; position < 7; position++) begin
          logic [31:0] field;
          field          = store[128 * (7 * stream + position) + 32 * antenna +: 32];
          x_i[position]  = mask[position] ? field[15:0] : 16'sd0;
          x_q[position]  = mask[position] ? field[31:16] : 16'sd0;
        end
        ta_i_low  = '0;
        ta_i_high = '0;
        ta_q_low  = '0;
        ta_q_high = '0;
        b1_low    = '0;
        b1_high   = '0;
        b2_low    = '0;
        b2_high   = '0;
        for (int r = 0; r < 3; r++) begin
          logic signed [6:0]  alpha_high;
          logic signed [7:0]  alpha_low;
          logic signed [6:0]  beta_high;
          logic signed [7:0]  beta_low;
          logic signed [16:0] b1_operand;
          logic signed [16:0] b2_operand;
          p_i[r]     = 17'(x_i[r + 1]) + 17'(x_i[r + 4]);
          p_q[r]     = 17'(x_q[r + 1]) + 17'(x_q[r + 4]);
          q_i[r]     = 17'(x_i[r + 1]) - 17'(x_i[r + 4]);
          q_q[r]     = 17'(x_q[r + 1]) - 17'(x_q[r + 4]);
          alpha_high = alpha[r][12:6];
          alpha_low  = {2'b00, alpha[r][5:0]};
          beta_high  = beta[r][12:6];
          beta_low   = {2'b00, beta[r][5:0]};
          b1_operand = imaginary ? q_q[r] : q_i[r];
          b2_operand = imaginary ? q_i[r] : q_q[r];
          ta_i_low   = ta_i_low + 25'(p_i[r] * alpha_low);
          ta_q_low   = ta_q_low + 25'(p_q[r] * alpha_low);
          ta_i_high  = ta_i_high + 26'(p_i[r] * alpha_high);
          ta_q_high  = ta_q_high + 26'(p_q[r] * alpha_high);
          b1_low     = b1_low + 25'(b1_operand * beta_low);
          b1_high    = b1_high + 26'(b1_operand * beta_high);
          b2_low     = b2_low + 25'(b2_operand * beta_low);
          b2_high    = b2_high + 26'(b2_operand * beta_high);
        end
        s1_ta_i_low[stream]  <= ta_i_low;
        s1_ta_i_high[stream] <= ta_i_high;
        s1_ta_q_low[stream]  <= ta_q_low;
        s1_ta_q_high[stream] <= ta_q_high;
        s1_b1_low[stream]    <= b1_low;
        s1_b1_high[stream]   <= b1_high;
        s1_b2_low[stream]    <= b2_low;
        s1_b2_high[stream]   <= b2_high;
        s1_negate_q[stream]  <= imaginary;
        if (length[0] || length == 3'd0) begin
          s1_base_i[stream] <= 17'(x_i[0]);
          s1_base_q[stream] <= 17'(x_q[0]);
        end else if (middle_negative) begin
          s1_base_i[stream] <= 17'(x_i[0]) - 17'(x_i[3]);
          s1_base_q[stream] <= 17'(x_q[0]) - 17'(x_q[3]);
        end else begin
          s1_base_i[stream] <= 17'(x_i[0]) + 17'(x_i[3]);
          s1_base_q[stream] <= 17'(x_q[0]) + 17'(x_q[3]);
        end
      end
    end
  end

  // stage 2: SR = round_11(base + T_alpha +- T_beta)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_estimate     <= s1_estimate;
      s2_antenna      <= s1_antenna;
      s2_user         <= s1_user;
      stat_first      <= s1_antenna == 2'd0;
      stat_last       <= s1_antenna == 2'd3;
      stat_has_second <= s1_has_second;
      stat_candidate1 <= s1_candidate1;
      stat_candidate2 <= s1_candidate2;
      stat_last_slot  <= s1_last_slot;
      stat_pass_end   <= s1_pass_end;
      // each output is one multi-operand sum; a subtracted term is inverted and the two carries added back
      for (int stream = 0; stream < 2; stream++) begin
        logic signed [32:0] common_q;
        logic signed [32:0] b1_high;
        logic signed [32:0] b1_low;
        logic signed [32:0] b2_high;
        logic signed [32:0] b2_low;
        logic               negate;
        negate  = s1_negate_q[stream];
        b1_high = 33'(s1_b1_high[stream]) <<< 6;
        b1_low  = 33'(s1_b1_low[stream]);
        b2_high = 33'(s1_b2_high[stream]) <<< 6;
        b2_low  = 33'(s1_b2_low[stream]);
        common_q = (33'(s1_base_q[stream]) <<< 11) + (33'(s1_ta_q_high[stream]) <<< 6) + 33'(s1_ta_q_low[stream]) + 33'sd1024;
        s2_out1_i[stream] <= 20'(((33'(s1_base_i[stream]) <<< 11) + (33'(s1_ta_i_high[stream]) <<< 6) + 33'(s1_ta_i_low[stream])
                                 + b1_high + b1_low + 33'sd1024) >>> 11);
        s2_out2_i[stream] <= 20'(((33'(s1_base_i[stream]) <<< 11) + (33'(s1_ta_i_high[stream]) <<< 6) + 33'(s1_ta_i_low[stream])
                                 + ~b1_high + ~b1_low + 33'sd1026) >>> 11);
        if (negate) begin
          s2_out1_q[stream] <= 20'((common_q + ~b2_high + ~b2_low + 33'sd2) >>> 11);
          s2_out2_q[stream] <= 20'((common_q + b2_high + b2_low) >>> 11);
        end else begin
          s2_out1_q[stream] <= 20'((common_q + b2_high + b2_low) >>> 11);
          s2_out2_q[stream] <= 20'((common_q + ~b2_high + ~b2_low + 33'sd2) >>> 11);
        end
      end
    end
  end

  assign stat_valid = s2_valid && !s2_estimate;
  assign stat_sr1_i = s2_out1_i[0];
  assign stat_sr1_q = s2_out1_q[0];
  assign stat_sd1_i = s2_out1_i[1];
  assign stat_sd1_q = s2_out1_q[1];
  assign stat_sr2_i = s2_out2_i[0];
  assign stat_sr2_q = s2_out2_q[0];
  assign stat_sd2_i = s2_out2_i[1];
  assign stat_sd2_q = s2_out2_q[1];

  // estimates: H = sat16(round_14(SR K[n_R]))
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= s2_valid && s2_estimate;
    end
  end

  always_ff @(posedge clk) begin
    logic [13:0]        scale;
    logic signed [7:0]  scale_high;
    logic signed [7:0]  scale_low;
    scale      = estimate_scale(reference_count);
    scale_high = {1'b0, scale[13:7]};
    scale_low  = {1'b0, scale[6:0]};
    h_user    <= s2_user;
    h_antenna <= s2_antenna;
    h_i_low   <= 27'(s2_out1_i[0] * scale_low);
    h_i_high  <= 27'(s2_out1_i[0] * scale_high);
    h_q_low   <= 27'(s2_out1_q[0] * scale_low);
    h_q_high  <= 27'(s2_out1_q[0] * scale_high);
  end

  always_comb begin
    logic signed [35:0] product_i;
    logic signed [35:0] product_q;
    logic signed [21:0] rounded_i;
    logic signed [21:0] rounded_q;
    product_i = (36'(h_i_high) <<< 7) + 36'(h_i_low) + 36'sd8192;
    product_q = (36'(h_q_high) <<< 7) + 36'(h_q_low) + 36'sd8192;
    rounded_i = 22'(product_i >>> 14);
    rounded_q = 22'(product_q >>> 14);
    estimate_valid   = h_valid;
    estimate_user    = h_user;
    estimate_antenna = h_antenna;
    if (rounded_i > 22'sd32767) begin
      estimate_value[15:0] = 16'h7fff;
    end else if (rounded_i < -22'sd32768) begin
      estimate_value[15:0] = 16'h8000;
    end else begin
      estimate_value[15:0] = rounded_i[15:0];
    end
    if (rounded_q > 22'sd32767) begin
      estimate_value[31:16] = 16'h7fff;
    end else if (rounded_q < -22'sd32768) begin
      estimate_value[31:16] = 16'h8000;
    end else begin
      estimate_value[31:16] = rounded_q[15:0];
    end
  end

endmodule
