module estimate_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dump_write,
  input  logic [6:0]   dump_address,
  input  logic [127:0] dump_data,
  input  logic         read,
  input  logic [6:0]   read_address,
  output logic [127:0] read_word
);

  logic       enable;
  logic [6:0] address;

  assign enable  = dump_write | read;
  assign address = ({7{dump_write}} & dump_address) | ({7{read && !dump_write}} & read_address);

  // antennas 0 and 1
  estimate_ram u_low (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (enable),
    .write      (dump_write),
    .address    (address),
    .write_data (dump_data[63:0]),
    .read_data  (read_word[63:0])
  );

  // antennas 2 and 3
  estimate_ram u_high (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (enable),
    .write      (dump_write),
    .address    (address),
    .write_data (dump_data[127:64]),
    .read_data  (read_word[127:64])
  );

endmodule
