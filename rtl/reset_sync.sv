// Reset synchronizer, released on clock edges and asserted either at once or on clock edges.
module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  output logic memory_enable,   // low one edge before rst_n_sync and until one edge before its release
  output logic rst_n_sync
);

  logic meta;

  // A domain with SRAMs takes both edges on the clock. Its SRAM enables fall one
  // edge before its registers clear, so that the clears never move an enabled
  // macro input near a clock edge.
  if (ASYNC_ASSERT) begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta       <= 1'b0;
        rst_n_sync <= 1'b0;
      end else begin
        meta       <= 1'b1;
        rst_n_sync <= meta;
      end
    end

    assign memory_enable = rst_n_sync;
  end else begin : g_sync_assert
    always_ff @(posedge clk) begin
      meta          <= rst_n;
      memory_enable <= meta;
      rst_n_sync    <= memory_enable;
    end
  end

endmodule
