module axi_regs (
  input  logic        axi_aclk,
  input  logic        axi_rst_n,
  input  logic        port_rst_n,

  // AXI4-Lite slave
  // byte lanes of the address are not decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // core domain state, read as it stands
  input  logic        core_rst_n,
  input  logic [1:0]  power_state,
  input  logic        power_good,
  input  logic        unmute_pending,
  input  logic [2:0]  queued,
  input  logic [31:0] noise,
  input  logic        power_lost_event,

  // register contents for the core
  output logic        enable,
  output logic        enable_next,
  output logic        mute_toggle,
  output logic        unmute_toggle,
  output logic [7:0]  threshold,
  output logic [31:0] noise_floor,

  // offset table, one row read by the descriptor queue
  input  logic [19:0] lookup_select,
  output logic [55:0] lookup_row,
  output logic        table_toggle,
  output logic [4:0]  last_write_slot,
  output logic        last_write_high,
  output logic [31:0] last_write_data
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_THRESHOLD = 10'h003;
  localparam logic [9:0] WORD_NOISE_FLOOR = 10'h004;
  localparam logic [9:0] WORD_NOISE = 10'h005;
  localparam logic [9:0] WORD_OFFSET = 10'h040;
  localparam int SLOTS = 20;

  // offset table, 14 four-bit offsets per slot
  logic [31:0] offset_low  [SLOTS];
  logic [23:0] offset_high [SLOTS];

  logic        core_in_reset;
  logic        power_lost;
  logic [2:0]  data_reset_n;

  // write channel state
  logic        aw_ready_q;
  logic        aw_held;
  logic [9:0]  aw_word;
  logic        aw_control;
  logic        w_ready_q;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        b_valid_q;
  logic        aw_fire;
  logic        w_fire;
  logic        b_fire;
  logic        commit;
  logic        incoming_control;
  logic        incoming_blocked;
  logic        held_blocked;
  logic        table_word;
  logic [4:0]  table_slot;
  logic        table_high;

  // read channel state
  logic        ar_ready_q;
  logic        ar_held;
  logic [9:0]  ar_word;
  logic        r_valid_q;
  logic        ar_fire;
  logic        r_fire;
  logic [31:0] read_value;
  logic [9:0]  read_word;
  logic        read_table_word;
  logic [4:0]  read_table_slot;

  // handshake outputs
  // The gates take a copy of the synchronizer that loads nothing else, so that the copy
  // can stand by the pins. A core reset holds CONTROL writes off only through the ready
  // registers, because the register file does not reset with the core, and a gate that
  // closed between edges let the master and the write channel disagree on a transfer.
  assign s_axi_awready = aw_ready_q && port_rst_n;
  assign s_axi_wready = w_ready_q && port_rst_n;
  assign s_axi_bvalid = b_valid_q && port_rst_n;
  assign s_axi_arready = ar_ready_q && port_rst_n;
  assign s_axi_rvalid = r_valid_q && port_rst_n;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire = s_axi_wvalid && s_axi_wready;
  assign b_fire = s_axi_bvalid && s_axi_bready;
  assign ar_fire = s_axi_arvalid && s_axi_arready;
  assign r_fire = s_axi_rvalid && s_axi_rready;

  assign core_in_reset = !core_rst_n;

  // CONTROL writes wait for the core, so the ready of each channel is raised only once
  // the address is known. awready rises an edge after awvalid at the earliest, and the
  // address is then held until the transfer, so the port takes the decode registered at
  // that edge, and awaddr has no path to awready.
  assign incoming_blocked = s_axi_awaddr[11:2] == WORD_CONTROL && core_in_reset;
  assign held_blocked = aw_control && core_in_reset;
  // a read being captured has the read port, so the read returns the value
  // before a write that meets it
  assign commit = aw_held && w_held && !b_valid_q && !ar_held;

  always_ff @(posedge axi_aclk) begin
    if (!axi_rst_n) begin
      aw_ready_q <= 1'b0;
      aw_held <= 1'b0;
      w_ready_q <= 1'b0;
      w_held <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      aw_ready_q <= !aw_fire && !aw_held && s_axi_awvalid && !incoming_blocked;
      w_ready_q <= !w_fire && !w_held && s_axi_wvalid && aw_held && !held_blocked;
      if (aw_fire) begin
        aw_held <= 1'b1;
      end else if (b_fire) begin
        aw_held <= 1'b0;
      end
      if (w_fire) begin
        w_held <= 1'b1;
      end else if (b_fire) begin
        w_held <= 1'b0;
      end
      if (commit) begin
        b_valid_q <= 1'b1;
      end else if (b_fire) begin
        b_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_aclk) begin
    incoming_control <= s_axi_awaddr[11:2] == WORD_CONTROL;
    if (aw_fire) begin
      aw_word <= s_axi_awaddr[11:2];
      aw_control <= incoming_control;
    end
    if (w_fire) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  // register writes
  assign table_word = aw_word >= WORD_OFFSET && aw_word < WORD_OFFSET + 10'(2 * SLOTS);
  assign table_slot = 5'((aw_word - WORD_OFFSET) >> 1);
  assign table_high = aw_word[0];

  always_ff @(posedge axi_aclk) begin
    if (!axi_rst_n) begin
      enable <= 1'b0;
      mute_toggle <= 1'b0;
      unmute_toggle <= 1'b0;
    end else if (commit) begin
      if (aw_word == WORD_CONTROL && w_strb[0]) begin
        enable <= w_data[0];
      end
      if (aw_word == WORD_CONTROL && w_strb[1] && w_data[8] && !w_data[9]) begin
        mute_toggle <= !mute_toggle;
      end
      if (aw_word == WORD_CONTROL && w_strb[1] && w_data[9] && !w_data[8]) begin
        unmute_toggle <= !unmute_toggle;
      end
    end
  end

  // The values that a descriptor copies clear on the fourth edge in reset. An AXI reset
  // closes desc_ready only through enable, so the core can still accept a descriptor on
  // the clk edge after the first edge in reset and reads its offset row two cycles later.
  // The third stage covers an enable that takes the reset an edge after the first stage
  // does. A write that meets the first edge in reset is still dropped.
  always_ff @(posedge axi_aclk) begin
    data_reset_n <= {data_reset_n[1:0], axi_rst_n};
  end

  always_ff @(posedge axi_aclk) begin
    if (!data_reset_n[2]) begin
      threshold <= 8'h40;
      noise_floor <= 32'd0;
      table_toggle <= 1'b0;
      last_write_slot <= 5'd0;
      last_write_high <= 1'b0;
      last_write_data <= 32'd0;
      for (int s = 0; s < SLOTS; s++) begin
        offset_low[s] <= 32'd0;
        offset_high[s] <= 24'd0;
      end
    end else if (commit && axi_rst_n) begin
      if (aw_word == WORD_THRESHOLD && w_strb[0]) begin
        threshold <= w_data[7:0];
      end
      for (int b = 0; b < 4; b++) begin
        if (aw_word == WORD_NOISE_FLOOR && w_strb[b]) begin
          noise_floor[8*b +: 8] <= w_data[8*b +: 8];
        end
        if (table_word && !table_high && w_strb[b]) begin
          offset_low[table_slot][8*b +: 8] <= w_data[8*b +: 8];
        end
      end
      for (int b = 0; b < 3; b++) begin
        if (table_word && table_high && w_strb[b]) begin
          offset_high[table_slot][8*b +: 8] <= w_data[8*b +: 8];
        end
      end

      // old contents of the word, through the read port
      if (table_word) begin
        table_toggle <= !table_toggle;
        last_write_slot <= table_slot;
        last_write_high <= table_high;
        last_write_data <= read_value;
      end
    end
  end

  // CONTROL.enable as the next axi_aclk edge leaves it, for the descriptor
  // port's ready register
  assign enable_next = commit && aw_control && w_strb[0] ? w_data[0] : enable;

  // power_lost is sticky here, set by a core pulse held over one axi_aclk edge
  always_ff @(posedge axi_aclk) begin
    if (!axi_rst_n) begin
      power_lost <= 1'b0;
    end else if (power_lost_event) begin
      power_lost <= 1'b1;
    end else if (commit && aw_word == WORD_STATUS && w_strb[0] && w_data[3]) begin
      power_lost <= 1'b0;
    end
  end

  // row lookup for the descriptor queue, by a one-hot select
  always_comb begin
    lookup_row = 56'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      lookup_row = lookup_row | ({offset_high[slot], offset_low[slot]} & {56{lookup_select[slot]}});
    end
  end

  // read channel
  always_ff @(posedge axi_aclk) begin
    if (!axi_rst_n) begin
      ar_ready_q <= 1'b0;
      ar_held <= 1'b0;
      r_valid_q <= 1'b0;
      s_axi_rdata <= 32'd0;
    end else begin
      ar_ready_q <= !ar_fire && !ar_held && !r_valid_q;
      if (ar_fire) begin
        ar_held <= 1'b1;
      end else if (ar_held) begin
        ar_held <= 1'b0;
      end
      if (ar_held) begin
        r_valid_q <= 1'b1;
        s_axi_rdata <= read_value;
      end else if (r_fire) begin
        r_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (ar_fire) begin
      ar_word <= s_axi_araddr[11:2];
    end
  end

  assign read_word = ar_held ? ar_word : aw_word;
  assign read_table_word = read_word >= WORD_OFFSET && read_word < WORD_OFFSET + 10'(2 * SLOTS);
  assign read_table_slot = 5'((read_word - WORD_OFFSET) >> 1);

  always_comb begin
    read_value = 32'd0;
    if (read_table_word && read_word[0]) begin
      read_value = {8'd0, offset_high[read_table_slot]};
    end else if (read_table_word) begin
      read_value = offset_low[read_table_slot];
    end else begin
      case (read_word)
        WORD_ID: read_value = 32'h5055_4343;
        WORD_CONTROL: read_value = {31'd0, enable};
        WORD_STATUS: read_value = {21'd0, queued, 2'd0, core_in_reset, unmute_pending, power_lost, power_good, power_state};
        WORD_THRESHOLD: read_value = {24'd0, threshold};
        WORD_NOISE_FLOOR: read_value = noise_floor;
        WORD_NOISE: read_value = noise;
        default: read_value = 32'd0;
      endcase
    end
  end

endmodule
