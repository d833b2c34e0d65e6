module regenerator #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [3:0]   symbols,
  input  logic         format,
  input  logic [55:0]  offsets,
  input  logic [23:0]  phase_code,
  input  logic [2:0]   users,
  input  logic [15:0]  user_shift,
  input  logic [11:0]  user_cover,
  input  logic [19:0]  user_phase,

  input  logic         estimate_valid,
  input  logic [1:0]   estimate_user,
  input  logic [1:0]   estimate_antenna,
  input  logic [31:0]  estimate_value,

  input  logic [3:0]   correlator_symbol,

  output logic         regen_read,
  output logic         regen_write,
  output logic [7:0]   regen_address,
  output logic [127:0] regen_data,
  input  logic [127:0] read_word_q,
  output logic         write_reserved,

  output logic         corrected_valid,
  output logic [3:0]   corrected_symbol,
  output logic [3:0]   corrected_index,

  output logic         busy
);

  localparam int MAP = 16;

  logic [31:0]  estimate [4][4];

  logic [4:0]   pairs;
  logic [3:0]   period;
  logic [3:0]   spacing;
  logic [2:0]   reference_count;
  logic [2:0]   data_count;

  logic         deciding;
  logic         all_decided;
  logic [3:0]   next_symbol;
  logic [3:0]   next_index;
  logic [3:0]   gap;
  logic [MAP-1:0] read_map;
  logic [MAP-1:0] write_map;
  logic [MAP-1:0] port_map;
  logic [7:0]   ring [4];
  logic [1:0]   ring_decide;
  logic [1:0]   ring_read;
  logic [1:0]   ring_write;
  logic [1:0]   words_open;

  logic         lane_busy;
  logic [3:0]   lane_cycle;
  logic         lane_data;
  logic [3:0]   lane_index;

  logic         stage1_valid [LANES];
  logic         stage1_first [LANES];
  logic [1:0]   stage1_antenna [LANES];
  logic [4:0]   stage1_phase [LANES];
  logic signed [22:0] stage1_gi_low [LANES];
  logic signed [23:0] stage1_gi_high [LANES];
  logic signed [22:0] stage1_gq_low [LANES];
  logic signed [23:0] stage1_gq_high [LANES];

  logic         stageg_valid [LANES];
  logic         stageg_first [LANES];
  logic [1:0]   stageg_antenna [LANES];
  logic [4:0]   stageg_phase [LANES];
  logic signed [16:0] stageg_g_i [LANES];
  logic signed [16:0] stageg_g_q [LANES];

  logic         stage2_valid [LANES];
  logic         stage2_first [LANES];
  logic [1:0]   stage2_antenna [LANES];
  logic signed [24:0] stage2_xi_low [LANES];
  logic signed [25:0] stage2_xi_high [LANES];
  logic signed [24:0] stage2_xq_low [LANES];
  logic signed [25:0] stage2_xq_high [LANES];

  logic [25:0]  symbol_cover [4];
  logic [3:0]   symbol_shift [4];

  logic signed [31:0] sum_i [4];
  logic signed [31:0] sum_q [4];

  // cover value W_N[phi], (cos, sin) times 2048
  function automatic logic [25:0] cover_value(input logic [2:0] length, input logic [2:0] phi);
    logic signed [12:0] c;
    logic signed [12:0] s;
    c = 13'sd2048;
    s = 13'sd0;
    case (length)
      3'd2: if (phi == 3'd1) c = -13'sd2048;
      3'd3: case (phi)
              3'd1: {c, s} = {-13'sd1024, 13'sd1774};
              3'd2: {c, s} = {-13'sd1024, -13'sd1774};
              default: ;
            endcase
      3'd4: case (phi)
              3'd1: {c, s} = {13'sd0, 13'sd2048};
              3'd2: {c, s} = {-13'sd2048, 13'sd0};
              3'd3: {c, s} = {13'sd0, -13'sd2048};
              default: ;
            endcase
      3'd5: case (phi)
              3'd1: {c, s} = {13'sd633, 13'sd1948};
              3'd2: {c, s} = {-13'sd1657, 13'sd1204};
              3'd3: {c, s} = {-13'sd1657, -13'sd1204};
              3'd4: {c, s} = {13'sd633, -13'sd1948};
              default: ;
            endcase
      3'd6: case (phi)
              3'd1: {c, s} = {13'sd1024, 13'sd1774};
              3'd2: {c, s} = {-13'sd1024, 13'sd1774};
              3'd3: {c, s} = {-13'sd2048, 13'sd0};
              3'd4: {c, s} = {-13'sd1024, -13'sd1774};
              3'd5: {c, s} = {13'sd1024, -13'sd1774};
              default: ;
            endcase
      3'd7: case (phi)
              3'd1: {c, s} = {13'sd1277, 13'sd1601};
              3'd2: {c, s} = {-13'sd456, 13'sd1997};
              3'd3: {c, s} = {-13'sd1845, 13'sd889};
              3'd4: {c, s} = {-13'sd1845, -13'sd889};
              3'd5: {c, s} = {-13'sd456, -13'sd1997};
              3'd6: {c, s} = {13'sd1277, -13'sd1601};
              default: ;
            endcase
      default: ;
    endcase
    cover_value = {c, s};
  endfunction

  // phase of cover i at position t among length symbols
  function automatic logic [2:0] cover_phase(input logic [2:0] length, input logic [2:0] cover_index, input logic [2:0] position);
    logic [5:0] product;
    if (length == 3'd4) begin
      case (cover_index)
        3'd1:    cover_phase = position[0] ? 3'd2 : 3'd0;
        3'd2:    cover_phase = position[1] ? 3'd2 : 3'd0;
        3'd3:    cover_phase = (position[0] ^ position[1]) ? 3'd2 : 3'd0;
        default: cover_phase = 3'd0;
      endcase
    end else begin
      product     = 6'(cover_index) * 6'(position);
      cover_phase = 3'(product % 6'(length));
    end
  endfunction

  function automatic logic [25:0] phase_value(input logic [4:0] q);
    logic signed [12:0] table_c [24];
    logic [4:0] q_sin;
    table_c = '{13'sd2048, 13'sd1978, 13'sd1774, 13'sd1448, 13'sd1024, 13'sd530, 13'sd0, -13'sd530,
                -13'sd1024, -13'sd1448, -13'sd1774, -13'sd1978, -13'sd2048, -13'sd1978, -13'sd1774, -13'sd1448,
                -13'sd1024, -13'sd530, 13'sd0, 13'sd530, 13'sd1024, 13'sd1448, 13'sd1774, 13'sd1978};
    q_sin = (q >= 5'd6) ? q - 5'd6 : q + 5'd18;
    phase_value = {table_c[q], table_c[q_sin]};
  endfunction

  // pass constants
  always_comb begin
    pairs = 5'(users) * 5'd4;
    if (users > 3'd4) begin
      pairs = 5'd16;
    end
    period = 4'(({1'b0, pairs} + 6'(LANES - 1)) / 6'(LANES));
    if (period == 4'd0) begin
      period = 4'd1;
    end
    spacing = (period < 4'd2) ? 4'd2 : period;
    reference_count = format ? 3'((symbols + 4'd1) >> 1) : 3'(symbols);
    data_count      = format ? 3'(symbols >> 1) : 3'd0;
  end

  // estimates of the users in this pass
  always_ff @(posedge clk) begin
    if (estimate_valid) begin
      estimate[estimate_user][estimate_antenna] <= estimate_value;
    end
  end

  // word decisions: one word every spacing cycles, reads and writes never on one port cycle
  assign port_map = read_map | write_map;
  assign deciding = busy && !all_decided && gap == 4'd0 && words_open != 2'd3
                    && next_symbol <= correlator_symbol + 4'd1
                    && !port_map[period + 4'd1] && !port_map[period + 4'd4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      all_decided <= 1'b0;
      next_symbol <= '0;
      next_index  <= '0;
      gap         <= '0;
      read_map    <= '0;
      write_map   <= '0;
      ring_decide <= '0;
      ring_read   <= '0;
      ring_write  <= '0;
      words_open  <= '0;
      lane_busy   <= 1'b0;
      lane_cycle  <= '0;
    end else if (start) begin
      busy        <= 1'b1;
      all_decided <= 1'b0;
      next_symbol <= '0;
      next_index  <= '0;
      gap         <= '0;
      read_map    <= '0;
      write_map   <= '0;
      ring_decide <= '0;
      ring_read   <= '0;
      ring_write  <= '0;
      words_open  <= '0;
      lane_busy   <= 1'b0;
      lane_cycle  <= '0;
    end else begin
      read_map  <= (read_map >> 1) | (deciding ? (MAP'(1) << period) : '0);
      write_map <= (write_map >> 1) | (deciding ? (MAP'(1) << (period + 4'd3)) : '0);
      if (deciding) begin
        gap         <= spacing - 4'd1;
        ring_decide <= ring_decide + 2'd1;
        lane_busy   <= 1'b1;
        lane_cycle  <= '0;
        lane_data   <= format && next_symbol[0];
        lane_index  <= next_index;
        if (next_index == 4'd11) begin
          next_index  <= '0;
          next_symbol <= next_symbol + 4'd1;
          if (next_symbol == symbols - 4'd1) begin
            all_decided <= 1'b1;
          end
        end else begin
          next_index <= next_index + 4'd1;
        end
      end else begin
        if (gap != 4'd0) begin
          gap <= gap - 4'd1;
        end
        if (lane_busy) begin
          if (lane_cycle == period - 4'd1) begin
            lane_busy <= 1'b0;
          end else begin
            lane_cycle <= lane_cycle + 4'd1;
          end
        end
      end
      if (read_map[0]) begin
        ring_read <= ring_read + 2'd1;
      end
      if (write_map[0]) begin
        ring_write <= ring_write + 2'd1;
        if (all_decided && words_open == 2'd1 && !deciding) begin
          busy <= 1'b0;
        end
      end
      words_open <= words_open + 2'(deciding) - 2'(write_map[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (deciding) begin
      ring[ring_decide] <= {next_symbol, next_index};
    end
  end

  // cover value and bin of every user for the symbol of the word being decided
  always_ff @(posedge clk) begin
    if (deciding) begin
      for (int user = 0; user < 4; user++) begin
        logic [2:0] length;
        logic [2:0] position;
        position = 3'(next_symbol >> 1);
        length   = next_symbol[0] ? data_count : reference_count;
        if (format) begin
          symbol_cover[user] <= cover_value(length, cover_phase(length, user_cover[3 * user +: 3], position));
        end else begin
          symbol_cover[user] <= {13'sd2048, 13'sd0};
        end
        symbol_shift[user] <= 4'((5'(user_shift[4 * user +: 4]) + 5'(offsets[4 * next_symbol +: 4])) % 5'd12);
      end
    end
  end

  assign regen_read     = busy && read_map[0];
  assign regen_write    = busy && write_map[0];
  assign regen_address  = read_map[0] ? 8'(ring[ring_read][7:4]) * 8'd12 + 8'(ring[ring_read][3:0])
                                      : 8'(ring[ring_write][7:4]) * 8'd12 + 8'(ring[ring_write][3:0]);
  assign write_reserved = busy && write_map[2];

  assign corrected_valid  = regen_write;
  assign corrected_symbol = ring[ring_write][7:4];
  assign corrected_index  = ring[ring_write][3:0];

  // lanes: G = round_11(H W), then x = G P[q]
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0]  pair;
    logic [1:0]  user;
    logic [1:0]  antenna;
    logic        valid;
    logic [4:0]  data_phase;
    logic        data_symbol;
    logic [25:0] w;
    logic [3:0]  bin_shift;
    logic [4:0]  code_term;
    logic [7:0]  product;
    logic [6:0]  q_sum;
    logic [4:0]  q;
    logic signed [15:0] h_i;
    logic signed [15:0] h_q;
    logic signed [12:0] w_c;
    logic signed [12:0] w_s;

    always_comb begin
      pair      = 5'(lane_cycle * LANES + lane);
      valid     = lane_busy && pair < pairs;
      user      = pair[3:2];
      antenna   = pair[1:0];
      data_phase  = user_phase[5 * user +: 5];
      data_symbol = lane_data;
      w           = symbol_cover[user];
      w_c         = w[25:13];
      w_s         = w[12:0];
      h_i         = estimate[user][antenna][15:0];
      h_q         = estimate[user][antenna][31:16];
      bin_shift   = symbol_shift[user];
      product   = 8'(bin_shift) * 8'(lane_index);
      code_term = 5'd21 - 5'd6 * 5'(phase_code[2 * lane_index +: 2]);
      q_sum     = {2'd0, code_term} + {2'd0, 4'(product % 8'd12), 1'b0} + (data_symbol ? {2'd0, data_phase} : 7'd0);
      q         = 5'(q_sum % 7'd24);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage1_valid[lane] <= 1'b0;
        stageg_valid[lane] <= 1'b0;
        stage2_valid[lane] <= 1'b0;
      end else begin
        stage1_valid[lane] <= valid;
        stageg_valid[lane] <= stage1_valid[lane];
        stage2_valid[lane] <= stageg_valid[lane];
      end
    end

    always_ff @(posedge clk) begin
      logic signed [6:0] w_c_high;
      logic signed [6:0] w_s_high;
      logic signed [6:0] w_c_low;
      logic signed [6:0] w_s_low;
      w_c_high = w_c[12:6];
      w_s_high = w_s[12:6];
      w_c_low  = {1'b0, w_c[5:0]};
      w_s_low  = {1'b0, w_s[5:0]};
      stage1_first[lane]   <= user == 2'd0;
      stage1_antenna[lane] <= antenna;
      stage1_phase[lane]   <= q;
      stage1_gi_low[lane]  <= 23'(h_i * w_c_low) - 23'(h_q * w_s_low);
      stage1_gq_low[lane]  <= 23'(h_i * w_s_low) + 23'(h_q * w_c_low);
      stage1_gi_high[lane] <= 24'(h_i * w_c_high) - 24'(h_q * w_s_high);
      stage1_gq_high[lane] <= 24'(h_i * w_s_high) + 24'(h_q * w_c_high);
    end

    always_ff @(posedge clk) begin
      logic signed [30:0] g_raw_i;
      logic signed [30:0] g_raw_q;
      g_raw_i = (31'(stage1_gi_high[lane]) <<< 6) + 31'(stage1_gi_low[lane]) + 31'sd1024;
      g_raw_q = (31'(stage1_gq_high[lane]) <<< 6) + 31'(stage1_gq_low[lane]) + 31'sd1024;
      stageg_first[lane]   <= stage1_first[lane];
      stageg_antenna[lane] <= stage1_antenna[lane];
      stageg_phase[lane]   <= stage1_phase[lane];
      stageg_g_i[lane]     <= 17'(g_raw_i >>> 11);
      stageg_g_q[lane]     <= 17'(g_raw_q >>> 11);
    end

    always_ff @(posedge clk) begin
      logic [25:0]        p;
      logic signed [12:0] p_c;
      logic signed [12:0] p_s;
      logic signed [6:0]  p_c_high;
      logic signed [6:0]  p_s_high;
      logic signed [6:0]  p_c_low;
      logic signed [6:0]  p_s_low;
      logic signed [16:0] g_i;
      logic signed [16:0] g_q;
      g_i      = stageg_g_i[lane];
      g_q      = stageg_g_q[lane];
      p        = phase_value(stageg_phase[lane]);
      p_c      = p[25:13];
      p_s      = p[12:0];
      p_c_high = p_c[12:6];
      p_s_high = p_s[12:6];
      p_c_low  = {1'b0, p_c[5:0]};
      p_s_low  = {1'b0, p_s[5:0]};
      stage2_first[lane]   <= stageg_first[lane];
      stage2_antenna[lane] <= stageg_antenna[lane];
      stage2_xi_low[lane]  <= 25'(g_i * p_c_low) - 25'(g_q * p_s_low);
      stage2_xq_low[lane]  <= 25'(g_i * p_s_low) + 25'(g_q * p_c_low);
      stage2_xi_high[lane] <= 26'(g_i * p_c_high) - 26'(g_q * p_s_high);
      stage2_xq_high[lane] <= 26'(g_i * p_s_high) + 26'(g_q * p_c_high);
    end
  end

  // sum over users per antenna
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (stage2_valid[lane]) begin
        logic signed [31:0] running_i;
        logic signed [31:0] running_q;
        running_i = stage2_first[lane] ? 32'sd0 : sum_i[stage2_antenna[lane]];
        running_q = stage2_first[lane] ? 32'sd0 : sum_q[stage2_antenna[lane]];
        sum_i[stage2_antenna[lane]] <= running_i + (32'(stage2_xi_high[lane]) <<< 6) + 32'(stage2_xi_low[lane]);
        sum_q[stage2_antenna[lane]] <= running_q + (32'(stage2_xq_high[lane]) <<< 6) + 32'(stage2_xq_low[lane]);
      end
    end
  end

  // subtract, saturate and write back
  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      logic signed [21:0] rounded_i;
      logic signed [21:0] rounded_q;
      logic signed [21:0] new_i;
      logic signed [21:0] new_q;
      rounded_i = (users == 3'd0) ? 22'sd0 : 22'((sum_i[antenna] + 32'sd1024) >>> 11);
      rounded_q = (users == 3'd0) ? 22'sd0 : 22'((sum_q[antenna] + 32'sd1024) >>> 11);
      new_i = 22'($signed(read_word_q[32 * antenna +: 16])) - rounded_i;
      new_q = 22'($signed(read_word_q[32 * antenna + 16 +: 16])) - rounded_q;
      if (new_i > 22'sd32767) begin
        regen_data[32 * antenna +: 16] = 16'h7fff;
      end else if (new_i < -22'sd32768) begin
        regen_data[32 * antenna +: 16] = 16'h8000;
      end else begin
        regen_data[32 * antenna +: 16] = new_i[15:0];
      end
      if (new_q > 22'sd32767) begin
        regen_data[32 * antenna + 16 +: 16] = 16'h7fff;
      end else if (new_q < -22'sd32768) begin
        regen_data[32 * antenna + 16 +: 16] = 16'h8000;
      end else begin
        regen_data[32 * antenna + 16 +: 16] = new_q[15:0];
      end
    end
  end

endmodule
