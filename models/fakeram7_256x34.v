module fakeram7_256x34 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input         clk;
  input         ce_in;
  input         we_in;
  input  [7:0]  addr_in;
  input  [33:0] wd_in;
  output [33:0] rd_out;

  reg [33:0] memory [0:255];
  reg [33:0] read_word;

  // a write cycle also reads, and returns the word stored before the write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      read_word <= memory[addr_in];
    end
  end

  assign rd_out = read_word;

endmodule
