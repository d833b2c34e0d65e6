module estimate_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [6:0]  address_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q  <= enable & write;
    end
  end

  // address and data load every cycle, since the SRAM looks at them only while enabled
  always_ff @(posedge clk) begin
    address_q    <= address;
    write_data_q <= write_data;
  end

  fakeram7_128x64 u_sram (
    .rd_out  (read_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (enable_q)
  );

endmodule
