module reset_hold #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic sync_rst_n,
  output logic rst_n
);

  logic [1:0] hold_count;

  // four more cycles in reset, so that the other side of the fifo has cleared its
  // pointer and that pointer has passed its synchronizer before this side runs
  if (ASYNC_ASSERT) begin : g_async
    // a link clock may be stopped while its reset is asserted, so this side enters reset at
    // once and leaves it on its own clock
    always_ff @(posedge clk or negedge sync_rst_n) begin
      if (!sync_rst_n) begin
        hold_count <= 2'd0;
        rst_n <= 1'b0;
      end else begin
        if (hold_count != 2'd3) begin
          hold_count <= hold_count + 2'd1;
        end
        rst_n <= hold_count == 2'd3;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (!sync_rst_n) begin
        hold_count <= 2'd0;
        rst_n <= 1'b0;
      end else begin
        if (hold_count != 2'd3) begin
          hold_count <= hold_count + 2'd1;
        end
        rst_n <= hold_count == 2'd3;
      end
    end
  end

endmodule
