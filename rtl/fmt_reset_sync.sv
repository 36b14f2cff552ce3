// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module fmt_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // The tester drives the reset directly in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : held;

endmodule
