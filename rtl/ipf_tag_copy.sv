module ipf_tag_copy (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        reset,
  input  logic        write_valid,
  input  logic [7:0]  write_set,
  input  logic [2:0]  write_way,
  input  logic [31:0] write_tag,
  output logic        write_busy,
  input  logic        probe_valid,
  input  logic [39:0] probe_line,
  output logic        hit_valid,
  output logic        miss_valid,
  output logic [39:0] miss_line,
  output logic        busy
);

  // write relay beside the macros
  logic        relay_valid;
  logic [7:0]  relay_set;
  logic [2:0]  relay_way;
  logic [31:0] relay_tag;
  logic        relay_parity;
  logic        relay_clk;

  ipf_clock_gate u_relay_gate (
    .clk         (clk),
    .enable      (write_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (relay_clk)
  );

  always_ff @(posedge relay_clk) begin
    relay_set <= write_set;
    relay_way <= write_way;
    relay_tag <= write_tag;
    relay_parity <= ^write_tag;
  end

  always_ff @(posedge clk) begin
    if (reset)
      relay_valid <= 1'b0;
    else
      relay_valid <= write_valid;
  end

  // a write takes the macros in the cycle it leaves the relay
  assign write_busy = relay_valid;

  // set initialized flags
  logic [255:0] set_ready;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (reset)
        set_ready[i] <= 1'b0;
      else if (relay_valid && relay_set == 8'(i))
        set_ready[i] <= 1'b1;
    end
  end

  // ways and macros
  logic        first_write;
  logic        probe_take;
  logic [7:0]  address;
  logic [7:0]  way_write;
  logic [33:0] read_data [8];

  assign first_write = ~set_ready[relay_set];
  assign probe_take = probe_valid & ~relay_valid;
  assign address = relay_valid ? relay_set : probe_line[7:0];

  for (genvar way = 0; way < 8; way++) begin : g_way
    logic addressed;

    assign addressed = relay_way == 3'(way);
    assign way_write[way] = relay_valid & (first_write | addressed);

    // the other seven ways of a first write are cleared with correct parity
    ipf_sram_tag u_macro (
      .clk        (clk),
      .select     (way_write[way] | probe_take),
      .write      (way_write[way]),
      .address    (address),
      .write_data ({relay_parity ^ addressed, addressed, relay_tag}),
      .read_data  (read_data[way])
    );
  end

  // probe line held for the compare
  logic        compare_valid;
  logic [39:0] compare_line;
  logic        compare_clk;

  ipf_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (probe_take | reset),
    .test_enable (test_enable),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk)
    compare_line <= probe_line;

  always_ff @(posedge clk) begin
    if (reset)
      compare_valid <= 1'b0;
    else
      compare_valid <= probe_take;
  end

  // compare, a way with bad parity counts as invalid
  logic [7:0] way_hit;
  logic       hit;

  always_comb begin
    for (int way = 0; way < 8; way++)
      way_hit[way] = read_data[way][32] & ~^read_data[way] & (read_data[way][31:0] == compare_line[39:8]);
    hit = set_ready[compare_line[7:0]] & |way_hit;
  end

  // result
  logic result_clk;

  ipf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (compare_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk)
    miss_line <= compare_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_valid <= 1'b0;
      miss_valid <= 1'b0;
    end
    else begin
      hit_valid <= compare_valid & hit;
      miss_valid <= compare_valid & ~hit;
    end
  end

  assign busy = relay_valid | probe_valid | compare_valid | hit_valid | miss_valid;

endmodule
