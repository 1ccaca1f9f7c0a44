module ldec_page_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [63:0] read_data
);

  ldec_sram_512x32 u_low (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[31:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[31:0])
  );

  ldec_sram_512x32 u_high (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:32]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:32])
  );

endmodule
