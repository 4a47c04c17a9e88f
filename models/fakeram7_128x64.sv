// Behavioural model of fakeram7_128x64

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] mem [128];

  // instance path, matched against the planted faults
  string path = $sformatf("%m");

  // write, or read the old word; rd_out holds while ce_in is low
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in] | sram_fault_pkg::stuck_mask(path, addr_in);
      end
    end
  end

endmodule
