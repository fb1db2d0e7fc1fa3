module ipf_request_filter #(
  parameter int DEPTH = 96
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        reset,
  input  logic        miss_valid,
  input  logic [39:0] miss_line,
  output logic        pass_valid,
  output logic [39:0] pass_line,
  output logic        drop_valid,
  output logic        busy
);

  logic [39:0]      entry_line [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_match;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] insert_pointer;
  logic [DEPTH-1:0] insert_ready;
  logic             hit;
  logic             insert;

  // compare against every entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_match[i] = entry_valid[i] && (entry_line[i] == miss_line);
    end
  end

  assign hit = |entry_match;
  assign insert = miss_valid && !hit;

  // insert at the pointer
  // The pointer and miss_valid are both registered, so insert_ready settles
  // while the compare runs and only the hit is left for the gate enables.
  assign insert_ready = insert_pointer & {DEPTH{miss_valid}};
  assign entry_write = insert_ready & {DEPTH{!hit}};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [39:0] line;
    logic        valid;

    ipf_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write[i] || reset),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= miss_line;
      valid <= !reset;
    end

    assign entry_line[i] = line;
    assign entry_valid[i] = valid;
  end

  // round-robin pointer
  logic pointer_clk;

  ipf_clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     (insert || reset),
    .test_enable(test_enable),
    .gated_clk  (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      insert_pointer <= DEPTH'(1);
    end
    else begin
      insert_pointer <= {insert_pointer[DEPTH-2:0], insert_pointer[DEPTH-1]};
    end
  end

  // result registers
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_valid <= 1'b0;
      drop_valid <= 1'b0;
    end
    else begin
      pass_valid <= insert;
      drop_valid <= miss_valid && hit;
    end
  end

  logic pass_line_clk;

  ipf_clock_gate u_pass_line_gate (
    .clk        (clk),
    .enable     (miss_valid || reset),
    .test_enable(test_enable),
    .gated_clk  (pass_line_clk)
  );

  always_ff @(posedge pass_line_clk) begin
    pass_line <= miss_line;
  end

  // The result registers are cleared at the edge after a check, so the
  // root gate has to stay open while either of them is set.
  assign busy = miss_valid || pass_valid || drop_valid;

  // invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((insert_pointer != '0) && ((insert_pointer & (insert_pointer - 1'b1)) == '0));
      assert (!(pass_valid && drop_valid));
    end
  end

endmodule
