// Interval list compare
module ddp_slice_compare #(
  parameter HOLES = 4
) (
  input  [16+31*HOLES-1:0] list_in,
  input  [14:0]            seg_first,
  input  [14:0]            seg_last,
  input  [15:0]            seg_end,
  input  [14:0]            seg_prior,
  output                   at_rcv_nxt,
  output                   below_rcv_nxt,
  output [HOLES-1:0]       starts_by_first,
  output [HOLES-1:0]       covers_first,
  output [HOLES-1:0]       starts_by_end,
  output [HOLES-1:0]       reaches_last,
  output [HOLES-1:0]       reaches_prior
);

  wire [15:0] rcv_nxt = list_in[15:0];

  assign at_rcv_nxt = {1'b0, seg_first} == rcv_nxt;
  assign below_rcv_nxt = {1'b0, seg_first} < rcv_nxt;

  // Compare every slot with the segment
  genvar i;
  generate
    for (i = 0; i < HOLES; i = i + 1) begin : g_slot
      localparam LSB = 16 + 31 * i;
      wire [14:0] first = list_in[LSB+1 +: 15];
      wire [14:0] last = list_in[LSB+16 +: 15];

      assign starts_by_first[i] = first <= seg_first;
      assign covers_first[i] = seg_first <= last;
      assign starts_by_end[i] = {1'b0, first} <= seg_end;
      assign reaches_last[i] = last >= seg_last;
      assign reaches_prior[i] = last >= seg_prior;
    end
  endgenerate

endmodule
