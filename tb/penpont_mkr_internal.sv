package penpont_mkr_internal;

  localparam int GATES = 5;
  localparam int GATE_ROOT = 0;
  localparam int GATE_A = 1;
  localparam int GATE_F = 2;
  localparam int GATE_T = 3;
  localparam int GATE_MEM = 4;
  localparam string GATE_NAME [GATES] = '{"root", "A", "F", "T", "mem"};
  localparam string GATE_INSTANCE [GATES] = '{".u_gate_root.", ".u_gate_a.", ".u_gate_f.", ".u_gate_t.", ".u_mem_gate."};

  int gate_probes [GATES] = '{default: 0};
  longint gate_edges [GATES] = '{default: 0};

  int overlap_probes = 0;
  longint overlap_writes = 0;
  logic [6:0] overlap_address = '0;
  logic [63:0] overlap_data = '0;

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

endpackage

module penpont_mkr_gate_probe (
  input wire GCLK
);

  import penpont_mkr_internal::*;

  int gate = -1;

  initial begin
    for (int g = 0; g < GATES; g++) if (path_has($sformatf("%m"), GATE_INSTANCE[g])) gate = g;
    if (gate >= 0) gate_probes[gate]++;
  end

  always @(posedge GCLK) if (gate >= 0) gate_edges[gate]++;

endmodule

module penpont_mkr_overlap_probe (
  input wire        wclk,
  input wire        wen_in,
  input wire [6:0]  waddr_in,
  input wire [63:0] wdata_in
);

  import penpont_mkr_internal::*;

  bit overlap = 1'b0;

  initial begin
    overlap = path_has($sformatf("%m"), ".u_overlap.");
    if (overlap) overlap_probes++;
  end

  always @(posedge wclk) begin
    if (overlap && wen_in === 1'b1) begin
      overlap_writes++;
      overlap_address = waddr_in;
      overlap_data = wdata_in;
    end
  end

endmodule

// The kit cell and the macro keep their instance names in the RTL and in the mutant netlist, so the probes
// attach in both. This file belongs to the [[extra_bench]] alone, because the design's bench must not reach
// inside the design.
bind ICGx2_ASAP7_75t_R penpont_mkr_gate_probe u_gate_probe (.GCLK(GCLK));
bind fakeregfile_128x64 penpont_mkr_overlap_probe u_overlap_probe (.wclk(wclk), .wen_in(wen_in),
    .waddr_in(waddr_in), .wdata_in(wdata_in));
