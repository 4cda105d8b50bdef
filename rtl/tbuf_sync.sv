// Synchronizer

module tbuf_sync #(
  parameter int STAGES      = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] sync_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sync_stage <= {STAGES{RESET_VALUE}};
    end else begin
      sync_stage <= {sync_stage[STAGES-2:0], data_in};
    end
  end

  assign data_out = sync_stage[STAGES-1];

endmodule
