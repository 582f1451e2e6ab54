// Window offset and range
module ddp_slice_window (
  input  [31:0] seq,
  input  [31:0] base,
  input  [15:0] seq_end,
  input  [15:0] seq_last,
  input  [15:0] seq_prior,
  input  [31:0] pb_minus_seq,
  output [14:0] first,
  output [14:0] last,
  output [15:0] end_offset,
  output [14:0] prior,
  output        outside,
  output [31:0] pb_base
);

  // Offsets into the window
  wire [31:0] offset = seq - base;
  wire [15:0] last_offset = seq_last - base[15:0];
  wire [15:0] prior_offset = seq_prior - base[15:0];

  assign first = offset[14:0];
  assign last = last_offset[14:0];
  assign prior = prior_offset[14:0];
  assign end_offset = seq_end - base[15:0];

  // The low 16 bits of the last offset are exact once the first offset is
  // below 32 KB, because a segment is at most 9216 bytes long.
  assign outside = (|offset[31:15]) | last_offset[15];

  // Packet-buffer address of window offset 0
  assign pb_base = pb_minus_seq + base;

endmodule
