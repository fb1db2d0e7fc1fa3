module ipf_shadow_queue (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        reset,
  input  logic        enqueue_valid,
  input  logic [39:0] enqueue_line,
  input  logic [5:0]  enqueue_id,
  input  logic        flush,
  input  logic        return_valid,
  input  logic [5:0]  return_id,
  output logic        full_next,
  output logic        almost_full_next,
  input  logic        engine_enable,
  input  logic [5:0]  distance,
  input  logic [4:0]  free_count,
  input  logic        tag_write_busy,
  input  logic        probe_hit,
  input  logic        filter_drop,
  input  logic        filter_pass,
  output logic        probe_valid,
  output logic [39:0] probe_line,
  output logic        busy
);

  // entries from first up to, not including, last
  function automatic logic [31:0] span(input logic [5:0] first, input logic [5:0] last);
    logic [31:0] from_first;
    logic [31:0] from_last;
    for (int i = 0; i < 32; i++) begin
      from_first[i] = 5'(i) >= first[4:0];
      from_last[i] = 5'(i) >= last[4:0];
    end
    if (first == last)
      span = '0;
    else if (first[4:0] == last[4:0])
      span = '1;
    else if (first[4:0] < last[4:0])
      span = from_first & ~from_last;
    else
      span = from_first | ~from_last;
  endfunction

  // lowest set bit, as a tree of pairs
  function automatic logic [4:0] first_set(input logic [31:0] bits);
    logic [4:0] index [32];
    logic [31:0] found;
    for (int i = 0; i < 32; i++) begin
      index[i] = '0;
      found[i] = bits[i];
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        index[i] = found[2 * i] ? index[2 * i] : (index[2 * i + 1] | (5'd1 << level));
        found[i] = found[2 * i] | found[2 * i + 1];
      end
    end
    first_set = index[0];
  endfunction

  // bit i is set when any bit below i is set
  function automatic logic [31:0] any_below(input logic [31:0] bits);
    logic [31:0] prefix;
    prefix = bits;
    for (int step = 1; step < 32; step = step * 2)
      prefix = prefix | (prefix << step);
    any_below = prefix << 1;
  endfunction

  logic [5:0]  head;
  logic [5:0]  tail;
  logic [5:0]  scan;
  logic [5:0]  entry_id [32];
  logic [31:0] same_line;
  logic [31:0] live;
  logic [31:0] scanned;
  logic [39:0] last_line;
  logic        previous_scanned;
  logic        pending;
  logic [4:0]  in_flight;

  // fetch id return
  // The new head is the entry after the oldest match. Its wrap bit flips when
  // the match lies below the head index or the index wraps past 31.
  logic [31:0] id_match;
  logic [31:0] from_head;
  logic [31:0] id_match_from_head;
  logic [31:0] older_match;
  logic        match_wrapped;
  logic [4:0]  oldest;
  logic        return_hit;
  logic        head_match;
  logic        removes_scan;
  logic [5:0]  head_after_return;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      id_match[i] = live[i] & (entry_id[i] == return_id);
      from_head[i] = 5'(i) >= head[4:0];
    end
    id_match_from_head = id_match & from_head;
    match_wrapped = ~|id_match_from_head;
    older_match = (from_head & any_below(id_match_from_head)) | (~from_head & ({32{~match_wrapped}} | any_below(id_match)));
    oldest = match_wrapped ? first_set(id_match) : first_set(id_match_from_head);
    return_hit = return_valid & ~flush & |id_match;
    head_match = return_valid & ~flush & live[head[4:0]] & (entry_id[head[4:0]] == return_id);
    head_after_return = {head[5] ^ match_wrapped ^ (oldest == 5'd31), oldest + 5'd1};
    removes_scan = return_hit & ~|(id_match & scanned);
  end

  // scan decision
  // The scan reads its entry before the return of the same edge is resolved.
  // When fetch returns the head entry under the scan pointer, which is the
  // case that keeps fetch level with the scan, the next entry is read instead,
  // so the scan can get ahead again. Any other return that removes the entry
  // read cancels its probe.
  logic        step_over;
  logic [31:0] at_scan;
  logic [31:0] id_bits [6];
  logic [5:0]  scan_id;
  logic [5:0]  scan_plus_one;
  logic [5:0]  scan_plus_two;
  logic [5:0]  scan_ahead;
  logic        open_at_scan;
  logic        open_past_scan;
  logic        merge_at_scan;
  logic        scan_open;
  logic        merge;
  logic        credit;
  logic        read_port_free;
  logic        issue;
  logic        advance;
  logic        cancel;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      at_scan[i] = scan[4:0] == 5'(i);
      for (int bit_index = 0; bit_index < 6; bit_index++)
        id_bits[bit_index][i] = entry_id[i][bit_index];
    end
    for (int bit_index = 0; bit_index < 6; bit_index++)
      scan_id[bit_index] = |(id_bits[bit_index] & at_scan);
    scan_plus_one = scan + 6'd1;
    scan_plus_two = scan + 6'd2;
    scan_ahead = scan - head;
    open_at_scan = (scan != tail) & (scan_ahead < distance);
    open_past_scan = scan_plus_one != tail;
    merge_at_scan = |(same_line & at_scan) & previous_scanned;
    step_over = return_valid & ~flush & (scan == head) & |(live & at_scan) & (scan_id == return_id);
    scan_open = ~reset & engine_enable & ~flush & (step_over ? open_past_scan : open_at_scan);
    merge = ~step_over & merge_at_scan;
    credit = free_count > in_flight;
    read_port_free = ~pending | ~tag_write_busy;
    issue = scan_open & ~merge & credit & read_port_free;
    advance = scan_open & (merge | (credit & read_port_free));
    cancel = removes_scan & ~step_over;
  end

  // pointers
  logic [5:0] head_next;
  logic [5:0] tail_next;
  logic [5:0] scan_advanced;
  logic [5:0] scan_held;
  logic [5:0] scan_next;

  always_comb begin
    tail_next = reset ? '0 : tail + {5'd0, enqueue_valid};
    if (reset)
      head_next = '0;
    else if (return_hit)
      head_next = head_after_return;
    else
      head_next = flush ? tail : head;
    scan_advanced = step_over ? scan_plus_two : scan_plus_one;
    if (flush)
      scan_held = tail;
    else
      scan_held = step_over ? scan_plus_one : scan;
    if (reset)
      scan_next = '0;
    else if (cancel)
      scan_next = head_after_return;
    else
      scan_next = advance ? scan_advanced : scan_held;
  end

  always_ff @(posedge clk) begin
    head <= head_next;
    tail <= tail_next;
    scan <= scan_next;
  end

  // live entries, and those behind the scan pointer
  logic [31:0] live_next;
  logic [31:0] scanned_next;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (reset)
        live_next[i] = 1'b0;
      else if (enqueue_valid && tail[4:0] == 5'(i))
        live_next[i] = 1'b1;
      else
        live_next[i] = live[i] & ~flush & ~(return_hit & ~older_match[i]);
      scanned_next[i] = live_next[i] & (scanned[i] | (advance & (step_over ? at_scan[(i + 31) % 32] : at_scan[i])));
    end
  end

  always_ff @(posedge clk) begin
    live <= live_next;
    scanned <= scanned_next;
  end

  // room after this edge, for enq_ready
  // A return that leaves 31 entries can only have removed the head entry, so
  // the head match stands in for the full count after the return.
  logic [5:0] count;
  logic [5:0] count_with_enqueue;

  always_comb begin
    count = tail - head;
    count_with_enqueue = count + {5'd0, enqueue_valid};
    full_next = 1'b0;
    almost_full_next = 1'b0;
    if (!reset && !flush) begin
      if (return_hit) begin
        almost_full_next = head_match & (count_with_enqueue == 6'd32);
      end
      else begin
        full_next = count_with_enqueue == 6'd32;
        almost_full_next = count_with_enqueue == 6'd31;
      end
    end
  end

  // line and id storage
  // verilator lint_off UNUSEDSIGNAL
  logic [45:0] read_data;
  // verilator lint_on UNUSEDSIGNAL

  ipf_sram_queue u_entries (
    .write_clk     (clk),
    .write         (enqueue_valid),
    .write_address (tail[4:0]),
    .write_data    ({enqueue_id, enqueue_line}),
    .read_clk      (clk),
    .read          (issue),
    .read_address  (step_over ? scan_plus_one[4:0] : scan[4:0]),
    .read_data     (read_data)
  );

  // returns match on the id flops, so the id half of the read word is not used
  assign probe_line = read_data[39:0];

  // same line as the previous entry
  // The bit needs no clearing on flush or reset, because a merge also needs
  // previous_scanned, which both of them clear.
  logic same_as_last;
  logic last_line_clk;

  assign same_as_last = enqueue_line == last_line;

  ipf_clock_gate u_last_line_gate (
    .clk         (clk),
    .enable      (enqueue_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (last_line_clk)
  );

  always_ff @(posedge last_line_clk)
    last_line <= enqueue_line;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (enqueue_valid && tail[4:0] == 5'(i)) begin
        entry_id[i] <= enqueue_id;
        same_line[i] <= same_as_last;
      end
    end
  end

  // a return that passes the scan pointer leaves its predecessor unscanned
  always_ff @(posedge clk) begin
    if (reset || flush || cancel)
      previous_scanned <= 1'b0;
    else if (advance)
      previous_scanned <= 1'b1;
    else if (step_over)
      previous_scanned <= 1'b0;
  end

  // The macro holds its read data until the next read, so a probe that meets a
  // tag write waits there and no read is issued until the tags have taken it.
  always_ff @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else
      pending <= (issue & ~cancel) | (pending & tag_write_busy);
  end

  assign probe_valid = pending;

  // probes in flight
  logic [4:0] in_flight_after;

  assign in_flight_after = in_flight - {4'd0, probe_hit} - {4'd0, filter_drop | filter_pass};

  always_ff @(posedge clk) begin
    if (reset)
      in_flight <= '0;
    else
      in_flight <= issue && !cancel ? in_flight_after + 5'd1 : in_flight_after;
  end

  assign busy = (scan != tail) | pending | (in_flight != '0);

  // invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (tail - head <= 6'd32);
      assert (live == span(head, tail));
      assert (scanned == span(head, scan));
      assert (full_next == (tail_next - head_next == 6'd32));
      assert (almost_full_next == (tail_next - head_next == 6'd31));
      assert (scan - head <= tail - head);
      assert (!(enqueue_valid && tail - head == 6'd32));
      assert (in_flight <= free_count);
      assert (!(filter_drop && filter_pass));
      assert ({1'b0, in_flight} + {5'd0, issue & ~cancel} >= {5'd0, probe_hit} + {5'd0, filter_drop} + {5'd0, filter_pass});
    end
  end

endmodule
