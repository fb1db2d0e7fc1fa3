`timescale 1ps/1ps
`include "power_ports.svh"

module port_recorder;

  integer file = 0;
  string name;
  wire [`POWER_INPUT_BITS-1:0] inputs = `POWER_INPUTS(kathak_ipf_tb);
  bit out_of_reset = 0;

  initial begin
    if ($value$plusargs("record_ports=%s", name)) begin
      file = $fopen(name, "w");
      if (file == 0)
        $fatal(1, "port_recorder: cannot write %s", name);
    end
  end

  // every change of a clock or an input
  always @(kathak_ipf_tb.clk or kathak_ipf_tb.apb_pclk or inputs) begin
    if (file != 0)
      $fwrite(file, "i %0d %b %b %h\n", $time, kathak_ipf_tb.clk, kathak_ipf_tb.apb_pclk, inputs);
  end

  // core outputs 100 ps after each falling edge once the core reset has ended
  always @(posedge kathak_ipf_tb.clk)
    out_of_reset <= kathak_ipf_tb.rst_n;

  always @(negedge kathak_ipf_tb.clk) begin
    if (file != 0 && out_of_reset) begin
      #100;
      $fwrite(file, "o %0d %h\n", $time, `POWER_OUTPUTS(kathak_ipf_tb));
    end
  end

  final begin
    if (file != 0)
      $fclose(file);
  end

endmodule

bind kathak_ipf_tb port_recorder u_port_recorder ();
