// clock edges seen by each macro, for testbenches that check the SRAM clock gates at the block's ports
package fakeram7_clock_edges;

  int     instances = 0;
  string  names [0:31];
  longint edges [0:31];

  function automatic int enroll(string name);
    int slot;
    slot = instances;
    if (slot < 32) begin
      names[slot] = name;
      instances = slot + 1;
    end
    return slot;
  endfunction

  function automatic longint count(int slot);
    edges[slot] = edges[slot] + 1;
    return edges[slot];
  endfunction

endpackage

module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [255:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [255:0] mem [0:255];

  // a write replaces the whole word; a read gives the old word after the edge and holds it
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

  int edge_slot = 32;
  longint edge_count;

  initial
    edge_slot = fakeram7_clock_edges::enroll($sformatf("%m"));

  always @(posedge clk)
    if (edge_slot < 32)
      edge_count = fakeram7_clock_edges::count(edge_slot);

endmodule
