module ldec_block_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_enable,
  input  logic [8:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [8:0]   read_address,
  output logic [255:0] read_data
);

  genvar k;
  generate
    for (k = 0; k < 8; k++) begin : g_bank
      ldec_sram_512x32 u_sram (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[32*k +: 32]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[32*k +: 32])
      );
    end
  endgenerate

endmodule
