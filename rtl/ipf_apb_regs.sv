module ipf_apb_regs (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        fill_drop,
  output logic        config_valid,
  output logic        config_enable,
  output logic [5:0]  config_distance
);

  localparam logic [9:0] CONTROL_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;

  logic        presetn_q;
  logic        apb_reset;
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [9:0]  word_address_q;
  logic        pwdata_bit0_q;
  logic [5:0]  pwdata_distance_q;

  logic        access;
  logic        control_selected;
  logic        status_selected;
  logic        control_write;
  logic        status_clear;
  logic [5:0]  written_distance;

  logic        enable;
  logic [5:0]  distance;
  logic        busy;
  logic        fill_dropped;

  // port registers
  always_ff @(posedge apb_pclk) begin
    presetn_q <= apb_presetn;
  end

  assign apb_reset = ~presetn_q;

  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
    pwrite_q <= apb_pwrite;
    word_address_q <= apb_paddr[11:2];
    pwdata_bit0_q <= apb_pwdata[0];
    pwdata_distance_q <= apb_pwdata[13:8];
  end

  // The setup phase is held in the port registers during the access phase,
  // so a transfer completes at the edge after its setup phase was captured.
  // Read data and the slave error are decoded from those registers because
  // zero wait states leave no cycle to register them.
  assign access = psel_q & ~penable_q;
  assign control_selected = word_address_q == CONTROL_WORD;
  assign status_selected = word_address_q == STATUS_WORD;

  assign apb_pready = presetn_q;
  assign apb_pslverr = access & ~control_selected & ~status_selected;

  always_comb begin
    apb_prdata = '0;
    if (access && !pwrite_q) begin
      if (control_selected) begin
        apb_prdata[0] = enable;
        apb_prdata[13:8] = distance;
      end
      if (status_selected) begin
        apb_prdata[0] = fill_dropped;
        apb_prdata[1] = busy;
      end
    end
  end

  // control register
  assign control_write = access & pwrite_q & control_selected;
  assign status_clear = access & pwrite_q & status_selected & pwdata_bit0_q;

  always_comb begin
    if (pwdata_distance_q == 6'd0) begin
      written_distance = 6'd1;
    end else if (pwdata_distance_q > 6'd32) begin
      written_distance = 6'd32;
    end else begin
      written_distance = pwdata_distance_q;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      enable <= 1'b1;
      distance <= 6'd32;
    end else if (control_write) begin
      enable <= pwdata_bit0_q;
      distance <= written_distance;
    end
  end

  ipf_config_sync u_config_sync (
    .apb_clk        (apb_pclk),
    .apb_reset      (apb_reset),
    .send           (control_write | status_clear),
    .clear          (status_clear),
    .enable         (enable),
    .distance       (distance),
    .busy           (busy),
    .fill_dropped   (fill_dropped),
    .clk            (clk),
    .core_reset     (core_reset),
    .fill_drop      (fill_drop),
    .config_valid   (config_valid),
    .config_enable  (config_enable),
    .config_distance(config_distance)
  );

endmodule
