module ccm_tb_stable
  import ccm_tb_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter string NAME = "channel"
) (
  input logic             clk,
  input logic             rst_n,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] payload
);

  bit waiting = 0;
  logic [WIDTH-1:0] held = '0;

  // a sender keeps valid and its payload until the transfer; no transfer in test mode
  always @(posedge clk) begin
    if (!rst_n || !checking || !core_functional) begin
      waiting = 0;
    end else begin
      if ($isunknown(valid))
        fail($sformatf("%s valid is unknown", NAME));
      else if (waiting && !valid)
        fail($sformatf("%s valid fell before the transfer", NAME));
      else if (waiting && payload !== held)
        fail($sformatf("%s payload changed from %h to %h before the transfer", NAME, held, payload));
      else if (valid && $isunknown(payload))
        fail($sformatf("%s payload %h is unknown while valid", NAME, payload));
      waiting = valid === 1'b1 && ready !== 1'b1;
      held = payload;
    end
  end

endmodule
