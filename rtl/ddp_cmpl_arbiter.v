// Four-way round-robin arbiter
module ddp_cmpl_arbiter (
  input            clk,
  input            rst_n,
  input      [3:0] request,
  output reg [3:0] grant,
  output     [1:0] grant_index
);

  reg  [1:0] first;
  reg  [3:0] rotated;
  wire [3:0] pick;

  // Rotate so that the first candidate sits at bit 0
  always @* begin
    case (first)
      2'd0: rotated = request;
      2'd1: rotated = {request[0], request[3:1]};
      2'd2: rotated = {request[1:0], request[3:2]};
      default: rotated = {request[2:0], request[3]};
    endcase
  end

  // Take the lowest request
  assign pick[0] = rotated[0];
  assign pick[1] = rotated[1] & ~rotated[0];
  assign pick[2] = rotated[2] & ~(|rotated[1:0]);
  assign pick[3] = rotated[3] & ~(|rotated[2:0]);

  // Rotate back
  always @* begin
    case (first)
      2'd0: grant = pick;
      2'd1: grant = {pick[2:0], pick[3]};
      2'd2: grant = {pick[1:0], pick[3:2]};
      default: grant = {pick[0], pick[3:1]};
    endcase
  end

  assign grant_index[0] = grant[1] | grant[3];
  assign grant_index[1] = grant[2] | grant[3];

  // Start after the last winner
  always @(posedge clk) begin
    if (!rst_n)
      first <= 2'd0;
    else if (|request)
      first <= grant_index + 2'd1;
  end

endmodule
