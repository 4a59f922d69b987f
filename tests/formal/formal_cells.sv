// ============================================================================
// formal_cells.sv  Clock gate and SRAM models for formal runs
// ============================================================================

// Latch open while CLK is low, as the kit's posedge precontrol gate
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// The read data of both SRAMs is driven from the check by hierarchical
// assignment, so the two copies of the design read the same word.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] read_data;

  assign rd_out = read_data;

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] read_data;

  assign rd_out = read_data;

endmodule
