// Flow residency and error flags
module ddp_slice_flow_state (
  input        clk,
  input        rst_n,
  input  [6:0] read_flow,
  output       read_resident,
  output       read_error,
  input        update,
  input  [6:0] update_flow,
  input        update_residency,
  input        residency_value,
  input        error_value
);

  reg [127:0] resident;
  reg [127:0] error;

  assign read_resident = resident[read_flow];
  assign read_error = error[read_flow];

  // Apply at most one update per cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      resident <= 128'd0;
      error <= 128'd0;
    end else if (update) begin
      if (update_residency)
        resident[update_flow] <= residency_value;
      error[update_flow] <= error_value;
    end
  end

endmodule
