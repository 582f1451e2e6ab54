// SRAM error backdoor
`ifndef DDP_SRAM_BACKDOOR
`define DDP_SRAM_BACKDOOR

// The bench names an SRAM by the end of its instance path, a word and the
// bits to invert, then advances requests. The SRAM model that matches
// inverts the bits and counts a hit.
package ddp_sram_backdoor;
  string target = "";
  int unsigned address = 0;
  bit [63:0] flips = '0;
  int unsigned requests = 0;
  int unsigned hits = 0;

  // Match an instance path against the requested end, ignoring the escapes
  // that a netlist puts around flattened names
  function automatic bit is_target(string path);
    string plain;
    int start;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ")
        plain = {plain, string'(path[i])};
    end
    if (plain == target)
      return 1;
    start = plain.len() - target.len();
    if (target.len() == 0 || start < 1)
      return 0;
    return plain[start - 1] == "." && plain.substr(start, plain.len() - 1) == target;
  endfunction
endpackage

`endif
