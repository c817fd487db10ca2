`timescale 1ps/1ps
// Synchronizer with crossing wire delays

// Stands in for rtl/rvc_sync.sv in the RX group reset bench. Each input bit
// reaches the first stage through its own transport delay, which the bench
// sets per instance in delay_ps.
module rvc_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  int delay_ps [WIDTH];
  logic [WIDTH-1:0] d_late;
  logic [STAGES-1:0][WIDTH-1:0] sync_stage;

  initial begin
    foreach (delay_ps[i]) delay_ps[i] = 50;
  end

  // delay each wire
  for (genvar i = 0; i < WIDTH; i++) begin : wire_delay
    always @(d[i]) begin
      d_late[i] <= #(delay_ps[i]) d[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= '0;
    end else begin
      sync_stage <= {sync_stage[STAGES-2:0], d_late};
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
