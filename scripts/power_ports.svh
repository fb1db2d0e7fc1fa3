// port order shared by the recorder and the replay
`define POWER_INPUT_BITS 463
`define POWER_OUTPUT_BITS 305

`define POWER_INPUTS(scope) { \
  scope.rst_n, scope.enq_valid, scope.enq_line, scope.enq_id, scope.enq_flush, \
  scope.ret_valid, scope.ret_id, scope.tagw_valid, scope.tagw_set, scope.tagw_way, \
  scope.tagw_tag, scope.fetch_req_valid, scope.fetch_req_line, scope.fetch_req_half, \
  scope.l2_req_ready, scope.l2_fill_valid, scope.l2_fill_id, scope.l2_fill_beat, \
  scope.l2_fill_error, scope.l2_fill_data, scope.apb_presetn, scope.apb_psel, \
  scope.apb_penable, scope.apb_pwrite, scope.apb_paddr, scope.apb_pwdata, \
  scope.scan_en, scope.scan_in}

// data outputs count only while their valid is high
`define POWER_OUTPUTS(scope) { \
  scope.enq_ready, scope.fetch_rsp_valid, \
  scope.fetch_rsp_valid ? {scope.fetch_rsp_hit, scope.fetch_rsp_error, scope.fetch_rsp_data} : 258'd0, \
  scope.l2_req_valid, \
  scope.l2_req_valid ? {scope.l2_req_line, scope.l2_req_id} : 44'd0}
