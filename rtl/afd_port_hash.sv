// CRC-8 set index and CRC-32 tag of the five-tuple.
module afd_port_hash
  import afd_pkg::*;
(
  input  logic [TUPLE_BITS-1:0] tuple,
  output logic [SET_BITS-1:0]   set_index,
  output logic [TAG_BITS-1:0]   tag,
  output logic [1:0]            start_way
);

  localparam int HASH_BITS = TAG_BITS + 2;

  // XOR MATRICES
  // Both CRCs start from zero, so each output bit is the parity of a fixed
  // subset of the tuple bits. The subsets are built here from the serial
  // definition, which leaves a balanced parity tree for each bit.
  typedef logic [TUPLE_BITS-1:0] mask_t;

  function automatic mask_t crc_mask(input int width, input logic [31:0] poly, input logic [4:0] out_bit);
    mask_t mask;
    for (int column = 0; column < TUPLE_BITS; column++) begin
      logic [31:0] crc;
      crc = '0;
      for (int i = TUPLE_BITS - 1; i >= 0; i--) begin
        logic feedback;
        feedback = crc[width-1] ^ (i == column);
        crc = crc << 1;
        if (feedback) begin
          crc = crc ^ poly;
        end
      end
      mask[column] = crc[out_bit];
    end
    return mask;
  endfunction

  // PARITIES
  for (genvar out_bit = 0; out_bit < SET_BITS; out_bit++) begin : g_set
    localparam mask_t MASK = crc_mask(SET_BITS, {24'b0, SET_CRC_POLY}, 5'(out_bit));
    assign set_index[out_bit] = ^(tuple & MASK);
  end

  logic [HASH_BITS-1:0] tag_crc;

  for (genvar out_bit = 0; out_bit < HASH_BITS; out_bit++) begin : g_tag
    localparam mask_t MASK = crc_mask(32, TAG_CRC_POLY, 5'(out_bit));
    assign tag_crc[out_bit] = ^(tuple & MASK);
  end

  assign tag = tag_crc[TAG_BITS-1:0];
  assign start_way = tag_crc[HASH_BITS-1:TAG_BITS];

endmodule
