// Event trace of the datapath inside the lane testbench, bound in with
// +trace to follow a failing run cycle by cycle
module datapath_trace;
  bit enabled = 1'b0;
  longint count = 0;

  int dump_tag = -1;

  initial begin
    enabled = $test$plusargs("trace");
    void'($value$plusargs("dump_tag=%h", dump_tag));
  end

  always @(posedge dut.clk) begin
    if (dump_tag >= 0) begin
      if (dut.coef_write && dut.u_quant_result.tag == 6'(dump_tag)) $display("%0d level beat %0d %032h", count, dut.coef_write_beat, dut.coef_write_data);
      if (dut.inv_in_valid && dut.inv_in_cfg.tag == 6'(dump_tag)) $display("%0d ie in pass %0d kind %0d n %0d other %0d meta %h data %032h", count, dut.inv_in_cfg.pass, dut.inv_in_cfg.kind, dut.inv_in_cfg.n_log2, dut.inv_in_cfg.other_log2, dut.inv_in_meta, dut.inv_in_data);
      if (dut.inv_out_valid && dut.inv_out_meta[14:9] == 6'(dump_tag)) $display("%0d ie out beat %0d meta %h data %036h", count, dut.inv_out_beat, dut.inv_out_meta, dut.inv_out_data);
      if (dut.sse_valid && dut.sse_tag == 6'(dump_tag)) $display("%0d sse recon %032h residual %032h", count, dut.sse_recon, dut.sse_residual);
    end
  end

  always @(posedge dut.clk) begin
    count <= count + 1;
    if (enabled && dut.rst_n) begin
      if (dut.u_sequencer.header_grant) $display("%0d grant seq %0d size %0d mask %h block %0d cand %0d", count, dut.u_sequencer.alloc_seq, dut.header.size, dut.header.mask, dut.header.block, dut.header.candidate);
      if (dut.u_sequencer.fcol_issue) $display("%0d fcol seq %0d type %0d entry %0d region %0d slot %0d", count, dut.u_sequencer.fcol_seq, dut.u_sequencer.fcol_type, dut.u_sequencer.wr, dut.u_sequencer.fcol_region[2:0], dut.u_sequencer.alloc_slot);
      if (dut.u_sequencer.r_issue) $display("%0d irow entry %0d inv region %0d", count, dut.u_sequencer.ir, dut.u_sequencer.r_region[2:0]);
      if (dut.u_sequencer.c_issue) $display("%0d icol entry %0d", count, dut.u_sequencer.ic);
      if (dut.u_sequencer.r_skip) $display("%0d irow skip entry %0d", count, dut.u_sequencer.ir);
      if (dut.u_sequencer.c_skip) $display("%0d icol skip entry %0d", count, dut.u_sequencer.ic);
      if (dut.rows_done) $display("%0d rows done seq %0d", count, dut.rows_done_seq);
      if (dut.fcol_written) $display("%0d fcol written entry %0d", count, dut.fcol_written_entry);
      if (dut.irow_written) $display("%0d irow written entry %0d", count, dut.irow_written_entry);
      if (dut.done_valid) $display("%0d done tag %h cost %0d aborted %0d", count, dut.done_tag, dut.done_cost, dut.done_aborted);
      if (dut.sse_abort_valid) $display("%0d abort tag %h", count, dut.sse_abort_tag);
      if (dut.rate_valid && dut.rate_last) $display("%0d rate last tag %h", count, dut.rate_tag);
      if (dut.sse_valid && dut.sse_start) $display("%0d sse start tag %h", count, dut.sse_tag);
      if (dut.end_valid) $display("%0d end seq %0d abandon %0d error %0d", count, dut.end_seq, dut.end_abandon, dut.end_error);
      if (dut.ipass_done) $display("%0d inv pass done kind %0d entry %0d", count, dut.ipass_done_kind, dut.ipass_done_entry);
      if (dut.commit_accept) $display("%0d commit accepted into bank %0d (in use %b)", count, !dut.active_bank, dut.bank_in_use);
      if (dut.commit_pending && !dut.commit_accept && count % 64 == 0) $display("%0d commit pending, in use %b", count, dut.bank_in_use);
      if (dut.u_sequencer.header_grant) $display("%0d   header bank %0d active %0d", count, dut.header.bank, dut.active_bank);
      if (dut.result_valid) $display("%0d result block %0d cand %0d no_winner %0d type %0d cost %0d", count, dut.result.block, dut.result.candidate, dut.result.no_winner, dut.result.tx_type, dut.result.cost);
    end
  end
endmodule

bind rdo_lane_tb datapath_trace u_datapath_trace ();
