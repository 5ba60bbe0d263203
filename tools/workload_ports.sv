// -----------------------------------------------------------------------------
// workload_ports.sv   Port dump of the bench's device under test
// -----------------------------------------------------------------------------

// Compiled as a second top beside the locked bench. The ports are named one by
// one, because a dump of the whole top scope also holds its wide internal
// buses.
module workload_ports;

  string path;

  initial begin
    if (!$value$plusargs("ports_vcd=%s", path))
      path = "workload_ports.vcd";
    $dumpfile(path);
    $dumpvars(0,
      cir_tracker_tb.dut.clk,         cir_tracker_tb.dut.rst_n,
      cir_tracker_tb.dut.aclk,        cir_tracker_tb.dut.aresetn,
      cir_tracker_tb.dut.smp_valid,   cir_tracker_tb.dut.smp_data,
      cir_tracker_tb.dut.smp_seg,     cir_tracker_tb.dut.smp_field,
      cir_tracker_tb.dut.dec_valid,   cir_tracker_tb.dut.dec_data,
      cir_tracker_tb.dut.dec_seg,     cir_tracker_tb.dut.dec_field,
      cir_tracker_tb.dut.est_valid,   cir_tracker_tb.dut.est_ready,
      cir_tracker_tb.dut.est_first,   cir_tracker_tb.dut.est_last,
      cir_tracker_tb.dut.est_data,
      cir_tracker_tb.dut.pt_in,       cir_tracker_tb.dut.pt_out,
      cir_tracker_tb.dut.axi_awvalid, cir_tracker_tb.dut.axi_awready,
      cir_tracker_tb.dut.axi_awaddr,  cir_tracker_tb.dut.axi_awprot,
      cir_tracker_tb.dut.axi_wvalid,  cir_tracker_tb.dut.axi_wready,
      cir_tracker_tb.dut.axi_wdata,   cir_tracker_tb.dut.axi_wstrb,
      cir_tracker_tb.dut.axi_bvalid,  cir_tracker_tb.dut.axi_bready,
      cir_tracker_tb.dut.axi_bresp,
      cir_tracker_tb.dut.axi_arvalid, cir_tracker_tb.dut.axi_arready,
      cir_tracker_tb.dut.axi_araddr,  cir_tracker_tb.dut.axi_arprot,
      cir_tracker_tb.dut.axi_rvalid,  cir_tracker_tb.dut.axi_rready,
      cir_tracker_tb.dut.axi_rdata,   cir_tracker_tb.dut.axi_rresp,
      cir_tracker_tb.dut.scan_en,     cir_tracker_tb.dut.test_mode,
      cir_tracker_tb.dut.scan_in,     cir_tracker_tb.dut.scan_out);
  end

endmodule
