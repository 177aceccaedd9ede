module rru_ingress_check (
  input  logic [39:0] header,
  input  logic [1:0]  slice,
  output logic        crc_ok,
  output logic        owned,
  output logic        format_ok
);

  logic [7:0] crc;
  logic [5:0] bytes;

  // crc-8, polynomial 0x07, most significant bit first
  always_comb begin
    crc = '0;
    for (int i = 31; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ header[i]}} & 8'h07);
    end
  end

  assign crc_ok = crc == header[39:32];
  assign owned = header[31:30] == slice;

  // 1 to 32 bytes, and a full cell unless last
  assign bytes = header[7:2];
  assign format_ok = bytes != 6'd0 && bytes <= 6'd32 && (header[8] || bytes == 6'd32);

endmodule
