// Interval list merge
module ddp_slice_merge #(
  parameter HOLES = 4
) (
  input  [16+31*HOLES-1:0] recent_list,
  input  [16+31*HOLES-1:0] other_list,
  input                    select_recent,
  input  [14:0]            seg_first,
  input  [14:0]            seg_last,
  input  [15:0]            seg_end,
  input  [14:0]            seg_prior,
  output [16+31*HOLES-1:0] list_out,
  output                   in_order,
  output                   overlap,
  output                   full
);

  localparam LIST_BITS = 16 + 31 * HOLES;
  localparam COMPARE_BITS = 2 + 5 * HOLES;

  // Compare both candidate lists straight from their flops and choose the
  // results afterwards. The wide list select then runs beside the
  // comparators and not in front of them.
  wire [COMPARE_BITS-1:0] recent_compare;
  wire [COMPARE_BITS-1:0] other_compare;

  ddp_slice_compare #(
    .HOLES (HOLES)
  ) u_recent (
    .list_in         (recent_list),
    .seg_first       (seg_first),
    .seg_last        (seg_last),
    .seg_end         (seg_end),
    .seg_prior       (seg_prior),
    .at_rcv_nxt      (recent_compare[0]),
    .below_rcv_nxt   (recent_compare[1]),
    .starts_by_first (recent_compare[2+0*HOLES +: HOLES]),
    .covers_first    (recent_compare[2+1*HOLES +: HOLES]),
    .starts_by_end   (recent_compare[2+2*HOLES +: HOLES]),
    .reaches_last    (recent_compare[2+3*HOLES +: HOLES]),
    .reaches_prior   (recent_compare[2+4*HOLES +: HOLES])
  );

  ddp_slice_compare #(
    .HOLES (HOLES)
  ) u_other (
    .list_in         (other_list),
    .seg_first       (seg_first),
    .seg_last        (seg_last),
    .seg_end         (seg_end),
    .seg_prior       (seg_prior),
    .at_rcv_nxt      (other_compare[0]),
    .below_rcv_nxt   (other_compare[1]),
    .starts_by_first (other_compare[2+0*HOLES +: HOLES]),
    .covers_first    (other_compare[2+1*HOLES +: HOLES]),
    .starts_by_end   (other_compare[2+2*HOLES +: HOLES]),
    .reaches_last    (other_compare[2+3*HOLES +: HOLES]),
    .reaches_prior   (other_compare[2+4*HOLES +: HOLES])
  );

  wire [COMPARE_BITS-1:0] compare = select_recent ? recent_compare : other_compare;
  wire [LIST_BITS-1:0]    list_in = select_recent ? recent_list : other_list;

  wire             at_rcv_nxt = compare[0];
  wire             below = compare[1];
  wire [HOLES-1:0] starts_by_first = compare[2+0*HOLES +: HOLES];
  wire [HOLES-1:0] covers_first = compare[2+1*HOLES +: HOLES];
  wire [HOLES-1:0] starts_by_end = compare[2+2*HOLES +: HOLES];
  wire [HOLES-1:0] reaches_last = compare[2+3*HOLES +: HOLES];
  wire [HOLES-1:0] reaches_prior = compare[2+4*HOLES +: HOLES];

  // The list holds rcv_nxt in [15:0], then one 31-bit slot per hole with
  // valid, first and last from the low end.
  wire [15:0]         rcv_nxt = list_in[15:0];
  wire [HOLES-1:0]    slot_valid;
  wire [15*HOLES-1:0] slot_first;
  wire [15*HOLES-1:0] slot_last;
  wire [16*HOLES-1:0] slot_end;

  genvar i;
  generate
    for (i = 0; i < HOLES; i = i + 1) begin : g_slot
      localparam LSB = 16 + 31 * i;
      wire [14:0] last = list_in[LSB+16 +: 15];

      assign slot_valid[i] = list_in[LSB];
      assign slot_first[15*i +: 15] = list_in[LSB+1 +: 15];
      assign slot_last[15*i +: 15] = last;
      assign slot_end[16*i +: 16] = {1'b0, last} + 16'd1;
    end
  endgenerate

  // Classify the segment
  wire [HOLES-1:0] holding = slot_valid & starts_by_first & covers_first;
  wire [HOLES-1:0] straddle = slot_valid & starts_by_end & reaches_last;
  wire [HOLES-1:0] joined = slot_valid & starts_by_end & reaches_prior;
  wire [HOLES-1:0] head = joined & starts_by_first;
  wire [HOLES-1:0] free = ~slot_valid;

  assign in_order = at_rcv_nxt;
  assign overlap = below | (|holding);
  assign full = ~in_order & ~(|joined) & ~(|free);

  // Keep the lowest joined slot, else the lowest free one
  wire [HOLES-1:0] joined_lowest = joined & (~joined + 1'b1);
  wire [HOLES-1:0] free_lowest = free & (~free + 1'b1);
  wire [HOLES-1:0] target = (|joined) ? joined_lowest : free_lowest;

  // Every joined slot and the lowest free slot take the new bounds, and
  // only the valid bits follow the exact target. A joined slot other than
  // the target is freed and its bounds do not matter. This keeps the
  // priority logic off the wide data path.
  wire [HOLES-1:0] written = joined | free_lowest;

  // Gather the joined ends, each from one slot at most
  reg [14:0] head_first;
  reg [14:0] straddle_last;
  reg [15:0] straddle_end;
  integer k;
  always @* begin
    head_first = 15'd0;
    straddle_last = 15'd0;
    straddle_end = 16'd0;
    for (k = 0; k < HOLES; k = k + 1) begin
      head_first = head_first | ({15{head[k]}} & slot_first[15*k +: 15]);
      straddle_last = straddle_last | ({15{straddle[k]}} & slot_last[15*k +: 15]);
      straddle_end = straddle_end | ({16{straddle[k]}} & slot_end[16*k +: 16]);
    end
  end

  wire [14:0] interval_first = (|head) ? head_first : seg_first;
  wire [14:0] interval_last = (|straddle) ? straddle_last : seg_last;
  wire [15:0] advanced = (|straddle) ? straddle_end : seg_end;

  // Build the new list
  assign list_out[15:0] = in_order ? advanced : rcv_nxt;

  generate
    for (i = 0; i < HOLES; i = i + 1) begin : g_update
      localparam LSB = 16 + 31 * i;
      wire take = ~in_order & written[i];

      assign list_out[LSB] = in_order ? (slot_valid[i] & ~starts_by_end[i]) : (target[i] | (slot_valid[i] & ~joined[i]));
      assign list_out[LSB+1 +: 15] = take ? interval_first : slot_first[15*i +: 15];
      assign list_out[LSB+16 +: 15] = take ? interval_last : slot_last[15*i +: 15];
    end
  endgenerate

endmodule
