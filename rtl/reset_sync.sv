// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_early,
  output logic rst
);

  logic rst_n_synced;

  // Synchronize the raw level, active low as it arrives
  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_synced)
  );

  assign rst_early = ~rst_n_synced;

  // Delay the domain reset one cycle behind the early reset
  always_ff @(posedge clk) begin
    rst <= ~rst_n_synced;
  end

endmodule
