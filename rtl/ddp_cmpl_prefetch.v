// Completion prefetch buffer
module ddp_cmpl_prefetch (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         write,
  input  [57:0] write_word,
  output [2:0]  count,
  output        head_valid,
  output        second_valid,
  output [57:0] head_word,
  input         pop
);

  reg  [2:0]   fill;
  reg  [3:0]   write_select;
  reg  [3:0]   read_select;
  wire [231:0] word_flat;

  // Entries
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_entry
      wire       entry_clk;
      reg [57:0] word;

      ddp_clock_gate u_gate (
        .clk       (clk),
        .enable    (write & write_select[k]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= write_word;
      end

      assign word_flat[k*58 +: 58] = word;
    end
  endgenerate

  // Head of the buffer
  assign head_word = ({58{read_select[0]}} & word_flat[57:0])
                   | ({58{read_select[1]}} & word_flat[115:58])
                   | ({58{read_select[2]}} & word_flat[173:116])
                   | ({58{read_select[3]}} & word_flat[231:174]);
  assign head_valid = fill != 3'd0;
  assign second_valid = fill[2] | fill[1];
  assign count = fill;

  // Pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      fill <= 3'd0;
      write_select <= 4'b0001;
      read_select <= 4'b0001;
    end else begin
      fill <= fill + {2'b0, write} - {2'b0, pop};
      if (write)
        write_select <= {write_select[2:0], write_select[3]};
      if (pop)
        read_select <= {read_select[2:0], read_select[3]};
    end
  end

endmodule
