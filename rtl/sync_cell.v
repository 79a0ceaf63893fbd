// Two-stage synchronizer with an asynchronous clear.
`default_nettype none

module sync_cell (
  input  wire clk,
  input  wire clear_n,
  input  wire d,
  output wire q
);

  reg sync_stage1;
  reg sync_stage2;

  always @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule

`default_nettype wire
