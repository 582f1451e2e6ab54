// SEC-DED decoder (64,57)
module ddp_secded_dec (
  input  [63:0] code,
  output [56:0] data,
  output        fixed,
  output        failed
);

  // Hamming position of a data bit, skipping powers of two
  function [5:0] data_position;
    input integer index;
    integer position;
    integer count;
    begin
      data_position = 6'd0;
      count = 0;
      for (position = 3; position < 64; position = position + 1) begin
        if ((position & (position - 1)) != 0) begin
          if (count == index)
            data_position = position[5:0];
          count = count + 1;
        end
      end
    end
  endfunction

  // Data bits covered by one check bit
  function [56:0] check_mask;
    input [2:0] check_index;
    integer index;
    reg [5:0] position;
    begin
      for (index = 0; index < 57; index = index + 1) begin
        position = data_position(index);
        check_mask[index] = position[check_index];
      end
    end
  endfunction

  wire [5:0] syndrome;
  wire       parity_error;

  // Recompute the check bits
  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : g_syndrome
      localparam [56:0] MASK = check_mask(k[2:0]);
      assign syndrome[k] = code[57 + k] ^ (^(code[56:0] & MASK));
    end
  endgenerate

  assign parity_error = ^code;

  // Flip the data bit that the syndrome names
  genvar i;
  generate
    for (i = 0; i < 57; i = i + 1) begin : g_correct
      localparam [5:0] POSITION = data_position(i);
      assign data[i] = code[i] ^ (parity_error & (syndrome == POSITION));
    end
  endgenerate

  // An odd number of flipped bits is taken as one error, which may also sit in
  // a check bit or the parity bit. An even number with a syndrome is two.
  assign fixed = parity_error;
  assign failed = ~parity_error & (|syndrome);

endmodule
