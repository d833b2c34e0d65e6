module residual_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_select,
  input  logic         fill_write,
  input  logic [7:0]   fill_address,
  input  logic [127:0] fill_data,

  input  logic         process_select,

  input  logic         regen_read,
  input  logic         regen_write,
  input  logic [7:0]   regen_address,
  input  logic [127:0] regen_data,

  input  logic         dump_write,
  input  logic [7:0]   dump_address,
  input  logic [127:0] dump_data,
  output logic         dump_grant,

  input  logic         feed_read,
  input  logic [7:0]   feed_address,
  output logic         feed_grant,

  input  logic         despread_read,
  input  logic [7:0]   despread_address,

  output logic [127:0] read_word,
  output logic [127:0] read_word_q,
  output logic [127:0] write_word_q
);

  logic         process_enable;
  logic         process_write;
  logic [7:0]   process_address;
  logic [127:0] process_data;

  logic         ram_enable  [2];
  logic         ram_write   [2];
  logic [7:0]   ram_address [2];
  logic [127:0] ram_data    [2];
  logic [127:0] ram_read    [2];
  logic [127:0] ram_written [2];

  logic [1:0]   read_pipe;
  logic [1:0]   select_pipe;

  // processing port, fixed priority
  always_comb begin
    dump_grant      = 1'b0;
    feed_grant      = 1'b0;
    process_enable  = 1'b1;
    process_write   = 1'b0;
    process_address = despread_address;
    process_data    = regen_data;
    if (regen_read || regen_write) begin
      process_write   = regen_write;
      process_address = regen_address;
    end else if (dump_write) begin
      dump_grant      = 1'b1;
      process_write   = 1'b1;
      process_address = dump_address;
      process_data    = dump_data;
    end else if (feed_read) begin
      feed_grant      = 1'b1;
      process_address = feed_address;
    end else if (!despread_read) begin
      process_enable  = 1'b0;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_ram
    always_comb begin
      if (fill_write && fill_select == index[0]) begin
        ram_enable[index]  = 1'b1;
        ram_write[index]   = 1'b1;
        ram_address[index] = fill_address;
        ram_data[index]    = fill_data;
      end else begin
        ram_enable[index]  = process_enable && process_select == index[0];
        ram_write[index]   = process_write;
        ram_address[index] = process_address;
        ram_data[index]    = process_data;
      end
    end

    residual_ram u_ram (
      .clk          (clk),
      .rst_n        (rst_n),
      .enable       (ram_enable[index]),
      .write        (ram_write[index]),
      .address      (ram_address[index]),
      .write_data   (ram_data[index]),
      .read_data    (ram_read[index]),
      .write_data_q (ram_written[index])
    );
  end

  // landing of processing reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= 2'b00;
    end else begin
      read_pipe <= {read_pipe[0], process_enable & ~process_write};
    end
  end

  always_ff @(posedge clk) begin
    select_pipe <= {select_pipe[0], process_select};
  end

  assign read_word    = ram_read[select_pipe[1]];
  assign write_word_q = ram_written[select_pipe[0]];

  always_ff @(posedge clk) begin
    if (read_pipe[1]) begin
      read_word_q <= read_word;
    end
  end

endmodule
