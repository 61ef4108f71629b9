`timescale 1ns/1ps

module scan_shift_tb;

  reg        clock = 1'b0;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  fwd_engine dut (
    .core_clk      (clock),
    .pclk          (clock),
    .core_rst_n    (1'b0),
    .presetn       (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (64'd0),
    .s_axis_tkeep  (8'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .s_apb_psel    (1'b0),
    .s_apb_penable (1'b0),
    .s_apb_pwrite  (1'b0),
    .s_apb_paddr   (12'd0),
    .s_apb_pwdata  (32'd0),
    .s_apb_prdata  (),
    .s_apb_pready  (),
    .s_apb_pslverr ()
  );

  // one prbs-23 per chain, seeded apart so that a swap of two chains shows
  reg [22:0] prbs [0:7];
  integer chain;
  integer cycle;
  integer cycles;
  integer settled = 0;
  integer log_file;
  reg [8*256-1:0] log_name;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("log=%s", log_name)) begin
      $display("usage: +cycles=N +log=FILE");
      $fatal(1);
    end
    for (chain = 0; chain < 8; chain = chain + 1)
      prbs[chain] = 23'h5a5a5 * (chain + 1) + 23'h1234;
    log_file = $fopen(log_name, "w");

    // both clocks rise at 5 ns into each 10 ns cycle; scan_in changes and
    // scan_out is read while the clocks are low. Every register starts
    // unknown, so a known scan_out means a flushed chain, and the run ends once
    // all eight have been known for 320 cycles.
    for (cycle = 0; cycle < cycles && settled < 320; cycle = cycle + 1) begin
      for (chain = 0; chain < 8; chain = chain + 1) begin
        scan_in[chain] = prbs[chain][22];
        prbs[chain] = {prbs[chain][21:0], prbs[chain][22] ^ prbs[chain][17]};
      end
      #3;
      $fdisplay(log_file, "%b %b", scan_in, scan_out);
      settled = (^scan_out === 1'bx) ? 0 : settled + 1;
      #2 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(log_file);
    $finish;
  end

endmodule
