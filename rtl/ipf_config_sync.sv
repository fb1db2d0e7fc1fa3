module ipf_config_sync (
  input  logic       apb_clk,
  input  logic       apb_reset,
  input  logic       send,
  input  logic       clear,
  input  logic       enable,
  input  logic [5:0] distance,
  output logic       busy,
  output logic       fill_dropped,
  input  logic       clk,
  input  logic       core_reset,
  input  logic       fill_drop,
  output logic       config_valid,
  output logic       config_enable,
  output logic [5:0] config_distance
);

  logic       send_pending;
  logic       clear_pending;
  logic       request;
  logic       word_enable;
  logic [5:0] word_distance;
  logic       word_clear;
  logic       acknowledge_synced;
  logic       acknowledge_previous;
  logic       need_synced;
  logic       idle;
  logic       start;

  logic       request_synced;
  logic       acknowledge;
  logic       capture;
  logic       need;
  logic       fill_dropped_sticky;

  // apb side
  // A new request waits until the acknowledge has read low at two successive
  // edges. After an APB reset that cut a request short, the core still
  // answers that request within one APB cycle, and this keeps its late
  // acknowledge from being taken for the new one.
  assign idle = ~request & ~acknowledge_synced & ~acknowledge_previous;
  assign start = idle & (send_pending | need_synced);

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      send_pending <= 1'b1;
      clear_pending <= 1'b0;
      request <= 1'b0;
      acknowledge_previous <= 1'b1;
    end else begin
      acknowledge_previous <= acknowledge_synced;

      if (start) begin
        send_pending <= send;
        clear_pending <= clear;
      end else begin
        send_pending <= send_pending | send;
        clear_pending <= clear_pending | clear;
      end

      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  // The word has no reset so that it never changes under a request that the
  // core may still be sampling.
  always_ff @(posedge apb_clk) begin
    if (start) begin
      word_enable <= enable;
      word_distance <= distance;
      word_clear <= clear_pending;
    end
  end

  assign busy = send_pending | need_synced | request | acknowledge_synced | acknowledge_previous;

  ipf_sync u_acknowledge_sync (
    .clk(apb_clk),
    .d  (acknowledge),
    .q  (acknowledge_synced)
  );

  ipf_sync u_need_sync (
    .clk(apb_clk),
    .d  (need),
    .q  (need_synced)
  );

  ipf_sync u_fill_dropped_sync (
    .clk(apb_clk),
    .d  (fill_dropped_sticky),
    .q  (fill_dropped)
  );

  // core side
  ipf_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_synced)
  );

  assign capture = request_synced & ~acknowledge;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
      need <= 1'b1;
      config_valid <= 1'b0;
      config_enable <= 1'b0;
      config_distance <= 6'd32;
    end else begin
      acknowledge <= request_synced;
      if (capture) begin
        need <= 1'b0;
        config_valid <= 1'b1;
        config_enable <= word_enable;
        config_distance <= word_distance;
      end
    end
  end

  // a drop at the edge of a clear stays recorded
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_dropped_sticky <= 1'b0;
    end else if (fill_drop) begin
      fill_dropped_sticky <= 1'b1;
    end else if (capture && word_clear) begin
      fill_dropped_sticky <= 1'b0;
    end
  end

endmodule
