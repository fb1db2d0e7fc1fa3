`timescale 1ps/1ps
`include "power_ports.svh"

module port_replay;

  // ports of the netlist
  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         rst_n;
  logic         enq_valid;
  logic [39:0]  enq_line;
  logic [5:0]   enq_id;
  logic         enq_flush;
  logic         ret_valid;
  logic [5:0]   ret_id;
  logic         tagw_valid;
  logic [7:0]   tagw_set;
  logic [2:0]   tagw_way;
  logic [31:0]  tagw_tag;
  logic         fetch_req_valid;
  logic [39:0]  fetch_req_line;
  logic         fetch_req_half;
  logic         l2_req_ready;
  logic         l2_fill_valid;
  logic [3:0]   l2_fill_id;
  logic         l2_fill_beat;
  logic         l2_fill_error;
  logic [255:0] l2_fill_data;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire          enq_ready;
  wire          fetch_rsp_valid;
  wire          fetch_rsp_hit;
  wire          fetch_rsp_error;
  wire [255:0]  fetch_rsp_data;
  wire          l2_req_valid;
  wire [39:0]   l2_req_line;
  wire [3:0]    l2_req_id;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [7:0]    scan_out;

  kathak_ipf dut (.*);

  // recorded stimulus, with the recorded core outputs compared on the way
  // Data inputs change by nonblocking assignment, so a flop clocked in the
  // same step takes the old value, as it did in the recorded run, where every
  // input changed after a clock edge.
  string ports_file;
  integer file;
  string kind;
  longint at_ps;
  logic clock_value;
  logic apb_clock_value;
  logic [`POWER_INPUT_BITS-1:0] inputs;
  logic [`POWER_OUTPUT_BITS-1:0] expected;
  int compared = 0;
  int mismatched = 0;

  initial begin
    if (!$value$plusargs("replay_ports=%s", ports_file))
      $fatal(1, "port_replay: +replay_ports=FILE is needed");
    file = $fopen(ports_file, "r");
    if (file == 0)
      $fatal(1, "port_replay: cannot read %s", ports_file);
    while ($fscanf(file, "%s %d", kind, at_ps) == 2) begin
      if (at_ps > $time)
        #(at_ps - $time);
      if (kind == "i") begin
        void'($fscanf(file, "%b %b %h", clock_value, apb_clock_value, inputs));
        `POWER_INPUTS(port_replay) <= inputs;
        clk = clock_value;
        apb_pclk = apb_clock_value;
      end
      else begin
        void'($fscanf(file, "%h", expected));
        compared++;
        if (`POWER_OUTPUTS(port_replay) !== expected) begin
          mismatched++;
          if (mismatched <= 10)
            $display("REPLAY mismatch at %0d ps: %h, recorded %h", $time, `POWER_OUTPUTS(port_replay), expected);
        end
      end
    end
    finish();
  end

  // one window of activity a run
  string vcd_file;
  real start_ns;
  real end_ns;

  initial begin
    if ($value$plusargs("power_vcd=%s", vcd_file)) begin
      if (!$value$plusargs("power_start_ns=%f", start_ns) || !$value$plusargs("power_end_ns=%f", end_ns))
        $fatal(1, "port_replay: +power_vcd needs +power_start_ns and +power_end_ns");
      $dumpfile(vcd_file);
      #(longint'(start_ns * 1000.0));
      $dumpvars(0, dut);
      #(longint'((end_ns - start_ns) * 1000.0));
      $dumpflush;
      $display("REPLAY window %0.3f to %0.3f ns in %s", start_ns, end_ns, vcd_file);
      finish();
    end
  end

  function automatic void finish();
    $display("REPLAY compared %0d mismatched %0d", compared, mismatched);
    $finish;
  endfunction

endmodule
