`timescale 1ns/1ps

module fwd_engine_xcheck;

  localparam real CORE_PERIOD = 1.25;
  localparam real APB_PERIOD = 5.0;
  localparam integer RESET_CYCLES = 4;
  localparam integer CHECK_CYCLES = 1600;

  reg core_clk = 1'b0;
  reg pclk = 1'b0;
  reg core_rst_n = 1'b0;
  reg presetn = 1'b0;

  reg        psel = 1'b0;
  reg        penable = 1'b0;
  reg [11:0] paddr = 12'd0;

  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
  wire [31:0] s_apb_prdata;
  wire        s_apb_pready;
  wire        s_apb_pslverr;
  wire [7:0]  scan_out;

  fwd_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tkeep  (8'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_apb_psel    (psel),
    .s_apb_penable (penable),
    .s_apb_pwrite  (1'b0),
    .s_apb_paddr   (paddr),
    .s_apb_pwdata  (32'd0),
    .s_apb_prdata  (s_apb_prdata),
    .s_apb_pready  (s_apb_pready),
    .s_apb_pslverr (s_apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // clocks, pclk offset so that no edges coincide
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  // resets held for the minimum number of cycles from time zero
  initial #(RESET_CYCLES * CORE_PERIOD) core_rst_n = 1'b1;
  initial #(RESET_CYCLES * APB_PERIOD + 0.3) presetn = 1'b1;

  // Outputs are sampled mid-cycle after each domain's release. scan_out is left
  // out because in the final netlist it is the last flip-flop of a chain, which
  // can be a data register without reset.
  integer errors = 0;
  integer core_samples = 0;
  integer apb_samples = 0;

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      core_samples = core_samples + 1;
      if ((^{s_axis_tready, m_axis_tvalid, m_axis_tlast}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("%0.3f ns: s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b",
                   $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast);
      end
    end
  end

  always @(negedge pclk) begin
    if (presetn) begin
      apb_samples = apb_samples + 1;
      if ((^{s_apb_pready, s_apb_pslverr}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("%0.3f ns: s_apb_pready=%b s_apb_pslverr=%b",
                   $realtime, s_apb_pready, s_apb_pslverr);
      end
    end
  end

  // reads of an immediate register, a snapshot register and an unmapped address
  task apb_read(input [11:0] address);
    integer wait_cycles;
    begin
      @(posedge pclk);
      psel <= 1'b1;
      paddr <= address;
      @(posedge pclk);
      penable <= 1'b1;
      wait_cycles = 0;
      @(posedge pclk);
      while (s_apb_pready !== 1'b1 && wait_cycles < 64) begin
        wait_cycles = wait_cycles + 1;
        @(posedge pclk);
      end
      if (s_apb_pready !== 1'b1) begin
        errors = errors + 1;
        $display("read of 0x%03h never completed", address);
      end
      psel <= 1'b0;
      penable <= 1'b0;
    end
  endtask

  initial begin
    wait (presetn && core_rst_n);
    repeat (8) @(posedge pclk);
    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'hffc);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    $display("%0d core samples, %0d apb samples, %0d unknown", core_samples, apb_samples, errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
