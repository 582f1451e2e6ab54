// Port register with skid entry
module ddp_cmpl_skid #(
  parameter WIDTH = 64
) (
  input                  clk,
  input                  rst_n,
  input                  scan_en,
  input                  load,
  input      [WIDTH-1:0] load_data,
  output                 room,
  output reg             out_valid,
  input                  out_ready,
  output reg [WIDTH-1:0] out_data
);

  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;
  wire            skid_clk;
  wire            out_take;

  // out_ready arrives late in the cycle, so it only selects the next state
  // of the port register and of the skid entry.
  assign out_take = ~out_valid | out_ready;
  assign room = ~skid_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_take)
        out_valid <= skid_valid | load;
      skid_valid <= ~out_take & (skid_valid | load);
    end
  end

  always @(posedge clk) begin
    if (out_take)
      out_data <= skid_valid ? skid_data : load_data;
  end

  // Capture every loaded word; it only counts when the port register is busy
  ddp_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= load_data;
  end

endmodule
