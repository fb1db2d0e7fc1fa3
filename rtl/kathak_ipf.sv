module kathak_ipf #(
  parameter int FILTER_DEPTH = 96
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enq_valid,
  output logic         enq_ready,
  input  logic [39:0]  enq_line,
  input  logic [5:0]   enq_id,
  input  logic         enq_flush,
  input  logic         ret_valid,
  input  logic [5:0]   ret_id,
  input  logic         tagw_valid,
  input  logic [7:0]   tagw_set,
  input  logic [2:0]   tagw_way,
  input  logic [31:0]  tagw_tag,
  input  logic         fetch_req_valid,
  input  logic [39:0]  fetch_req_line,
  input  logic         fetch_req_half,
  output logic         fetch_rsp_valid,
  output logic         fetch_rsp_hit,
  output logic         fetch_rsp_error,
  output logic [255:0] fetch_rsp_data,
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [39:0]  l2_req_line,
  output logic [3:0]   l2_req_id,
  input  logic         l2_fill_valid,
  input  logic [3:0]   l2_fill_id,
  input  logic         l2_fill_beat,
  input  logic         l2_fill_error,
  input  logic [255:0] l2_fill_data,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // core reset
  logic core_reset;

  always_ff @(posedge clk)
    core_reset <= ~rst_n;

  // port valids
  logic enq_take;
  logic enq_valid_q;
  logic enq_flush_q;
  logic ret_valid_q;
  logic tagw_valid_q;
  logic fetch_req_valid_q;
  logic fill_valid_q;

  assign enq_take = enq_valid & enq_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enq_valid_q <= 1'b0;
      enq_flush_q <= 1'b0;
      ret_valid_q <= 1'b0;
      tagw_valid_q <= 1'b0;
      fetch_req_valid_q <= 1'b0;
      fill_valid_q <= 1'b0;
    end
    else begin
      enq_valid_q <= enq_take;
      enq_flush_q <= enq_flush;
      ret_valid_q <= ret_valid;
      tagw_valid_q <= tagw_valid;
      fetch_req_valid_q <= fetch_req_valid;
      fill_valid_q <= l2_fill_valid;
    end
  end

  // port data
  logic [5:0]   ret_id_q;
  logic [39:0]  enq_line_q;
  logic [5:0]   enq_id_q;
  logic [7:0]   tagw_set_q;
  logic [2:0]   tagw_way_q;
  logic [31:0]  tagw_tag_q;
  logic [39:0]  fetch_req_line_q;
  logic         fetch_req_half_q;
  logic [3:0]   fill_id_q;
  logic         fill_beat_q;
  logic         fill_error_q;
  logic [255:0] fill_data_q;
  logic         enq_clk;
  logic         tagw_clk;
  logic         fetch_req_clk;
  logic         fill_clk;

  always_ff @(posedge clk)
    ret_id_q <= ret_id;

  ipf_clock_gate u_enq_gate (
    .clk         (clk),
    .enable      (enq_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (enq_clk)
  );

  always_ff @(posedge enq_clk) begin
    enq_line_q <= enq_line;
    enq_id_q <= enq_id;
  end

  ipf_clock_gate u_tagw_gate (
    .clk         (clk),
    .enable      (tagw_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (tagw_clk)
  );

  always_ff @(posedge tagw_clk) begin
    tagw_set_q <= tagw_set;
    tagw_way_q <= tagw_way;
    tagw_tag_q <= tagw_tag;
  end

  ipf_clock_gate u_fetch_req_gate (
    .clk         (clk),
    .enable      (fetch_req_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (fetch_req_clk)
  );

  always_ff @(posedge fetch_req_clk) begin
    fetch_req_line_q <= fetch_req_line;
    fetch_req_half_q <= fetch_req_half;
  end

  ipf_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (l2_fill_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_id_q <= l2_fill_id;
    fill_beat_q <= l2_fill_beat;
    fill_error_q <= l2_fill_error;
    fill_data_q <= l2_fill_data;
  end

  // enqueue ready
  // enq_ready takes rst_n, enq_valid and enq_flush from the pins through one
  // gate, so that it is high in the first cycle after the core reset and
  // exactly 32 entries are taken. A return frees its entries one edge later.
  logic queue_full_next;
  logic queue_almost_full_next;

  always_ff @(posedge clk)
    enq_ready <= rst_n & (enq_flush | ~(queue_full_next | (enq_take & queue_almost_full_next)));

  // probe path clock
  logic probe_clk;
  logic queue_busy;
  logic tag_copy_busy;
  logic filter_busy;
  logic miss_busy;
  logic probe_enable;

  assign probe_enable = core_reset | enq_valid_q | enq_flush_q | ret_valid_q | tagw_valid_q | fill_valid_q
                      | queue_busy | tag_copy_busy | filter_busy | miss_busy;

  ipf_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (probe_enable),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  // configuration
  logic       config_valid;
  logic       config_enable;
  logic [5:0] config_distance;
  logic       fill_drop;

  ipf_apb_regs u_apb (
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .core_reset      (core_reset),
    .fill_drop       (fill_drop),
    .config_valid    (config_valid),
    .config_enable   (config_enable),
    .config_distance (config_distance)
  );

  // shadow queue
  logic        tag_write_busy;
  logic        probe_valid;
  logic [39:0] probe_line;
  logic        probe_hit;
  logic        probe_miss;
  logic [39:0] probe_miss_line;
  logic        filter_pass;
  logic [39:0] filter_pass_line;
  logic        filter_drop;
  logic [4:0]  miss_free_count;

  ipf_shadow_queue u_queue (
    .clk              (probe_clk),
    .test_enable      (scan_en),
    .reset            (core_reset),
    .enqueue_valid    (enq_valid_q),
    .enqueue_line     (enq_line_q),
    .enqueue_id       (enq_id_q),
    .flush            (enq_flush_q),
    .return_valid     (ret_valid_q),
    .return_id        (ret_id_q),
    .full_next        (queue_full_next),
    .almost_full_next (queue_almost_full_next),
    .engine_enable    (config_valid & config_enable),
    .distance         (config_distance),
    .free_count       (miss_free_count),
    .tag_write_busy   (tag_write_busy),
    .probe_hit        (probe_hit),
    .filter_drop      (filter_drop),
    .filter_pass      (filter_pass),
    .probe_valid      (probe_valid),
    .probe_line       (probe_line),
    .busy             (queue_busy)
  );

  // tag copy
  ipf_tag_copy u_tags (
    .clk         (probe_clk),
    .test_enable (scan_en),
    .reset       (core_reset),
    .write_valid (tagw_valid_q),
    .write_set   (tagw_set_q),
    .write_way   (tagw_way_q),
    .write_tag   (tagw_tag_q),
    .write_busy  (tag_write_busy),
    .probe_valid (probe_valid),
    .probe_line  (probe_line),
    .hit_valid   (probe_hit),
    .miss_valid  (probe_miss),
    .miss_line   (probe_miss_line),
    .busy        (tag_copy_busy)
  );

  // request filter
  ipf_request_filter #(
    .DEPTH (FILTER_DEPTH)
  ) u_filter (
    .clk         (probe_clk),
    .test_enable (scan_en),
    .reset       (core_reset),
    .miss_valid  (probe_miss),
    .miss_line   (probe_miss_line),
    .pass_valid  (filter_pass),
    .pass_line   (filter_pass_line),
    .drop_valid  (filter_drop),
    .busy        (filter_busy)
  );

  // miss table
  logic        alloc_valid;
  logic [39:0] alloc_line;
  logic [5:0]  alloc_slot;
  logic        fill_write;
  logic [5:0]  fill_slot;
  logic        fill_half;
  logic        fill_last;
  logic        fill_line_error;

  ipf_miss_table u_miss (
    .clk             (probe_clk),
    .test_enable     (scan_en),
    .reset           (core_reset),
    .request_valid   (filter_pass),
    .request_line    (filter_pass_line),
    .free_count      (miss_free_count),
    .busy            (miss_busy),
    .l2_req_valid    (l2_req_valid),
    .l2_req_line     (l2_req_line),
    .l2_req_id       (l2_req_id),
    .l2_req_ready    (l2_req_ready),
    .fill_valid      (fill_valid_q),
    .fill_id         (fill_id_q),
    .fill_beat       (fill_beat_q),
    .fill_error      (fill_error_q),
    .alloc_valid     (alloc_valid),
    .alloc_line      (alloc_line),
    .alloc_slot      (alloc_slot),
    .fill_write      (fill_write),
    .fill_slot       (fill_slot),
    .fill_half       (fill_half),
    .fill_last       (fill_last),
    .fill_line_error (fill_line_error),
    .fill_drop       (fill_drop)
  );

  // prefetch buffer
  ipf_prefetch_buffer u_buffer (
    .clk             (clk),
    .test_enable     (scan_en),
    .reset           (core_reset),
    .alloc_valid     (alloc_valid),
    .alloc_line      (alloc_line),
    .alloc_slot      (alloc_slot),
    .fill_write      (fill_write),
    .fill_slot       (fill_slot),
    .fill_half       (fill_half),
    .fill_last       (fill_last),
    .fill_line_error (fill_line_error),
    .fill_data       (fill_data_q),
    .lookup_valid    (fetch_req_valid_q),
    .lookup_line     (fetch_req_line_q),
    .lookup_half     (fetch_req_half_q),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_hit   (fetch_rsp_hit),
    .fetch_rsp_error (fetch_rsp_error),
    .fetch_rsp_data  (fetch_rsp_data)
  );

endmodule
