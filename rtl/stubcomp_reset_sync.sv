// -----------------------------------------------------------------------------
// stubcomp_reset_sync.sv
// Two-flop reset synchronizer with test bypass
// -----------------------------------------------------------------------------

module stubcomp_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic sync_stage1;
  logic sync_stage2;

  if (ASYNC_ASSERT) begin : gen_async_assert

    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        sync_stage1 <= 1'b0;
        sync_stage2 <= 1'b0;
      end else begin
        sync_stage1 <= 1'b1;
        sync_stage2 <= sync_stage1;
      end
    end

  end else begin : gen_sync_assert

    // Assertion and release both take two edges, so the reset never
    // changes a register between clock edges.
    always_ff @(posedge clk) begin
      sync_stage1 <= rst_in_n;
      sync_stage2 <= sync_stage1;
    end

  end

  stubcomp_reset_mux u_reset_mux (
    .functional_rst_n (sync_stage2),
    .test_rst_n       (rst_in_n),
    .test_mode        (test_mode),
    .rst_out_n        (rst_out_n)
  );

endmodule
