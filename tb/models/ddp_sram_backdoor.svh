// SRAM error backdoor
`ifndef DDP_SRAM_BACKDOOR
`define DDP_SRAM_BACKDOOR

// The bench names an SRAM, a word and the bits to invert, then advances
// requests. The SRAM model that the name fits inverts the bits and counts a
// hit.
package ddp_sram_backdoor;
  string target = "";
  int unsigned address = 0;
  bit [63:0] flips = '0;
  int unsigned requests = 0;
  int unsigned hits = 0;

  // The target names the partition instance, then the SRAM inside it. A
  // netlist escapes the flattened names inside a partition, and the
  // sign-off's gate-level simulation puts u_ in front of every macro
  // instance. The partition therefore only has to appear in the path, and
  // the SRAM name has to end it.
  function automatic bit is_target(string path);
    string plain;
    string partition;
    string sram;
    int split;
    int start;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ")
        plain = {plain, string'(path[i])};
    end
    split = -1;
    for (int i = target.len() - 1; i >= 0; i--) begin
      if (target[i] == ".")
        split = i;
    end
    if (split < 1)
      return 0;
    partition = target.substr(0, split);
    sram = target.substr(split + 1, target.len() - 1);
    start = plain.len() - sram.len();
    if (start < 1 || plain.substr(start, plain.len() - 1) != sram)
      return 0;
    if (plain[start - 1] != "." && plain[start - 1] != "_")
      return 0;
    for (int i = 0; i + partition.len() <= start; i++) begin
      if (plain.substr(i, i + partition.len() - 1) == partition && (i == 0 || plain[i - 1] == "." || plain[i - 1] == "_"))
        return 1;
    end
    return 0;
  endfunction
endpackage

`endif
