module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [STAGES-1:0] reset_stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      reset_stage <= '0;
    end else begin
      reset_stage <= {reset_stage[STAGES-2:0], 1'b1};
    end
  end

  assign rst_n = scan_mode ? arst_n : reset_stage[STAGES-1];

endmodule
