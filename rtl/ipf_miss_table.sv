module ipf_miss_table (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        reset,
  input  logic        request_valid,
  input  logic [39:0] request_line,
  output logic [4:0]  free_count,
  output logic        busy,
  output logic        l2_req_valid,
  output logic [39:0] l2_req_line,
  output logic [3:0]  l2_req_id,
  input  logic        l2_req_ready,
  input  logic        fill_valid,
  input  logic [3:0]  fill_id,
  input  logic        fill_beat,
  input  logic        fill_error,
  output logic        alloc_valid,
  output logic [39:0] alloc_line,
  input  logic [5:0]  alloc_slot,
  output logic        fill_write,
  output logic [5:0]  fill_slot,
  output logic        fill_half,
  output logic        fill_last,
  output logic        fill_line_error,
  output logic        fill_drop
);

  localparam int ENTRIES = 16;
  localparam int QUEUE_DEPTH = 4;
  localparam logic [4:0] CAPACITY = 5'(ENTRIES + QUEUE_DEPTH);

  // request queue
  logic [39:0] queue_line [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_empty;
  logic        queue_push;
  logic        queue_pop;

  // miss entries
  logic [39:0]        entry_line [ENTRIES];
  logic [5:0]         entry_slot [ENTRIES];
  logic [ENTRIES-1:0] entry_allocated;
  logic [ENTRIES-1:0] entry_outstanding;
  logic [ENTRIES-1:0] entry_beat0;
  logic [ENTRIES-1:0] entry_beat1;
  logic [ENTRIES-1:0] entry_error;

  // allocation
  logic [ENTRIES-1:0] free_select;
  logic [3:0]         free_index;
  logic               free_found;
  logic               allocate;
  logic [ENTRIES-1:0] entry_write;

  // request order, for entries allocated while the request register was held
  logic [3:0] order_id [ENTRIES];
  logic [4:0] order_head;
  logic [4:0] order_tail;
  logic       order_empty;
  logic       order_push;
  logic       order_pop;

  // request register
  logic       request_load;
  logic       request_next;
  logic       transfer;
  logic       sent_valid;
  logic [3:0] sent_id;

  // fill
  logic fill_outstanding;
  logic fill_beat_seen;
  logic fill_other_seen;

  // oldest line and lowest free entry
  assign queue_empty = (queue_count == 3'd0);
  assign alloc_line = queue_empty ? request_line : queue_line[queue_head];

  always_comb begin
    free_select = '0;
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_allocated[i]) begin
        free_select = '0;
        free_select[i] = 1'b1;
        free_index = 4'(i);
      end
    end
  end

  assign free_found = !(&entry_allocated);
  assign allocate = (request_valid || !queue_empty) && free_found;
  assign alloc_valid = allocate;
  assign entry_write = free_select & {ENTRIES{allocate}};

  // request queue update
  assign queue_push = request_valid && !(queue_empty && free_found);
  assign queue_pop = allocate && !queue_empty;

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    logic        slot_clk;
    logic [39:0] line;

    ipf_clock_gate u_gate (
      .clk        (clk),
      .enable     ((queue_push && (queue_tail == 2'(k))) || reset),
      .test_enable(test_enable),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line <= request_line;
    end

    assign queue_line[k] = line;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end
    else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // entry line and slot
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [39:0] line;
    logic [5:0]  slot;

    ipf_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write[e] || reset),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= alloc_line;
      slot <= alloc_slot;
    end

    assign entry_line[e] = line;
    assign entry_slot[e] = slot;
  end

  // request register and order
  // A request is loaded straight from the allocation when nothing older is
  // waiting, so an uncontended line reaches the port one edge after it
  // leaves the filter.
  assign transfer = l2_req_valid && l2_req_ready;
  assign request_load = !l2_req_valid || l2_req_ready;
  assign order_empty = (order_head == order_tail);
  assign order_pop = request_load && !order_empty;
  assign order_push = allocate && !(request_load && order_empty);
  assign request_next = !order_empty || allocate;

  // The slot at the tail is free whenever an entry is free, so it is written
  // on every allocation and l2_req_ready only decides whether the tail moves.
  always_ff @(posedge clk) begin
    if (allocate) begin
      order_id[order_tail[3:0]] <= free_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_head <= '0;
      order_tail <= '0;
    end
    else begin
      if (order_push) begin
        order_tail <= order_tail + 5'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_req_valid <= 1'b0;
    end
    else if (request_load) begin
      l2_req_valid <= request_next;
    end
  end

  logic request_clk;

  ipf_clock_gate u_request_gate (
    .clk        (clk),
    .enable     ((request_load && request_next) || reset),
    .test_enable(test_enable),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (order_empty) begin
      l2_req_line <= alloc_line;
    end
    else begin
      l2_req_line <= entry_line[order_id[order_head[3:0]]];
    end
  end

  always_ff @(posedge request_clk) begin
    if (reset) begin
      l2_req_id <= '0;
    end
    else if (order_empty) begin
      l2_req_id <= free_index;
    end
    else begin
      l2_req_id <= order_id[order_head[3:0]];
    end
  end

  // Beats sampled at the transfer edge must still be dropped, so an entry
  // counts as outstanding only from the edge after its transfer.
  always_ff @(posedge clk) begin
    if (reset) begin
      sent_valid <= 1'b0;
    end
    else begin
      sent_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    sent_id <= l2_req_id;
  end

  // fill matching
  assign fill_outstanding = entry_outstanding[fill_id];
  assign fill_beat_seen = fill_beat ? entry_beat1[fill_id] : entry_beat0[fill_id];
  assign fill_other_seen = fill_beat ? entry_beat0[fill_id] : entry_beat1[fill_id];

  assign fill_write = fill_valid && fill_outstanding && !fill_beat_seen;
  assign fill_drop = fill_valid && !fill_write;
  assign fill_last = fill_write && fill_other_seen;
  assign fill_slot = entry_slot[fill_id];
  assign fill_half = fill_beat;
  assign fill_line_error = fill_error || entry_error[fill_id];

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_allocated <= '0;
      entry_outstanding <= '0;
      entry_beat0 <= '0;
      entry_beat1 <= '0;
      entry_error <= '0;
    end
    else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_write[e]) begin
          entry_allocated[e] <= 1'b1;
          entry_beat0[e] <= 1'b0;
          entry_beat1[e] <= 1'b0;
          entry_error[e] <= 1'b0;
        end
        if (sent_valid && (sent_id == 4'(e))) begin
          entry_outstanding[e] <= 1'b1;
        end
        if (fill_write && (fill_id == 4'(e))) begin
          if (fill_beat) begin
            entry_beat1[e] <= 1'b1;
          end
          else begin
            entry_beat0[e] <= 1'b1;
          end
          entry_error[e] <= entry_error[e] || fill_error;
          if (fill_last) begin
            entry_allocated[e] <= 1'b0;
            entry_outstanding[e] <= 1'b0;
          end
        end
      end
    end
  end

  // free count
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= CAPACITY;
    end
    else begin
      free_count <= free_count - 5'(request_valid) + 5'(fill_last);
    end
  end

  assign busy = request_valid || !queue_empty || (|entry_allocated);

  // invariants
  logic [4:0] free_entries;

  always_comb begin
    free_entries = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_entries = free_entries + 5'(!entry_allocated[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (free_count == free_entries + 5'(QUEUE_DEPTH) - 5'(queue_count));
      assert (!(queue_push && !queue_pop && (queue_count == 3'(QUEUE_DEPTH))));
      assert (5'(order_tail - order_head) < 5'(ENTRIES));
      assert ((entry_outstanding & ~entry_allocated) == '0);
      assert (!(l2_req_valid && !entry_allocated[l2_req_id]));
    end
  end

endmodule
