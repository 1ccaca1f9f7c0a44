module ldec_crc32 (
  input  logic [31:0] crc,
  input  logic [7:0]  data,
  output logic [31:0] crc_next
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // reflected, least significant bit first
  always_comb begin
    crc_next = crc;
    for (int i = 0; i < 8; i++)
      crc_next = (crc_next >> 1) ^ (POLYNOMIAL & {32{crc_next[0] ^ data[i]}});
  end

endmodule
