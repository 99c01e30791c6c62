// Registered reset fan-out from the rst_n port to the top units and slices.
`default_nettype none

module cmm_reset (
  input  wire clk,
  input  wire rst_n,
  output wire tree_rst_n     // to the leaf register of every unit and slice
);

  // PORT REGISTER AND FAN-OUT STAGES
  reg port_rst_n;
  reg first_rst_n;
  reg second_rst_n;

  always @(posedge clk) begin
    port_rst_n <= rst_n;
    first_rst_n <= port_rst_n;
    second_rst_n <= first_rst_n;
  end

  assign tree_rst_n = second_rst_n;

endmodule

`default_nettype wire
