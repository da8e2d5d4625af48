module sgc_clock_gate (input logic clk, input logic enable, input logic scan_en, output logic gclk);
  assign gclk = 1'b0;
endmodule
