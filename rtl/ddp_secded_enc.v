// SEC-DED encoder (64,57)
module ddp_secded_enc (
  input  [56:0] data,
  output [63:0] code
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

  wire [5:0]  check;
  wire [56:0] parity_select;

  // Form the check bits
  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : g_check
      localparam [56:0] MASK = check_mask(k[2:0]);
      assign check[k] = ^(data & MASK);
    end
  endgenerate

  // The overall parity covers the check bits too. Fold them in here so that
  // it is one XOR tree over the data. A data bit counts when its position has
  // an even number of ones.
  genvar i;
  generate
    for (i = 0; i < 57; i = i + 1) begin : g_parity
      localparam [5:0] POSITION = data_position(i);
      assign parity_select[i] = data[i] & (~^POSITION);
    end
  endgenerate

  assign code[56:0] = data;
  assign code[62:57] = check;
  assign code[63] = ^parity_select;

endmodule
