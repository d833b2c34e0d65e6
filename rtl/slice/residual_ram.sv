module residual_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  output logic [127:0] write_data_q
);

  logic       enable_q;
  logic       write_q;
  logic [7:0] address_q;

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

  fakeram_256x128 u_sram (
    .rd_out  (read_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (enable_q)
  );

endmodule
