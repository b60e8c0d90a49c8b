// Four-state check of the control outputs after both resets from an X start
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS  = 10.937;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real RESET_MIN_NS   = 160.0;
  localparam int  IDLE_CYCLES    = 400;
  localparam int  APB_TIMEOUT    = 400;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Every input starts unknown
  logic        rst_n;
  logic        presetn;
  logic        eq_valid;
  logic [61:0] eq_data;
  logic        dm_ready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic        bist_start;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  wire         eq_ready;
  wire         dm_valid;
  wire  [41:0] dm_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         bist_done;
  wire         bist_fail;
  wire  [7:0]  scan_out;

  ici dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .eq_valid(eq_valid),
    .eq_ready(eq_ready),
    .eq_data(eq_data),
    .dm_valid(dm_valid),
    .dm_ready(dm_ready),
    .dm_data(dm_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int  errors = 0;
  int  wrong_registers = 0;
  bit  checking = 1'b0;

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("four state: %0.3f ns: %s", $realtime, message);
  endtask

  // Control outputs, at every change and at every edge of their clock
  always @(eq_ready or dm_valid or bist_done or bist_fail or scan_out)
    if (checking && $isunknown({eq_ready, dm_valid, bist_done, bist_fail, scan_out}))
      report($sformatf("eq_ready %b, dm_valid %b, bist_done %b, bist_fail %b, scan_out %b",
                       eq_ready, dm_valid, bist_done, bist_fail, scan_out));

  always @(apb_pready or apb_pslverr)
    if (checking && $isunknown({apb_pready, apb_pslverr}))
      report($sformatf("apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));

  always @(posedge clk)
    if (checking) begin
      if ($isunknown({eq_ready, dm_valid, bist_done, bist_fail, scan_out}))
        report($sformatf("at a clk edge: eq_ready %b, dm_valid %b, bist_done %b, bist_fail %b, scan_out %b",
                         eq_ready, dm_valid, bist_done, bist_fail, scan_out));
      if (dm_valid === 1'b1 && $isunknown(dm_data))
        report($sformatf("dm_data %h while dm_valid is high", dm_data));
    end

  always @(posedge pclk)
    if (checking) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        report($sformatf("at a pclk edge: apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && $isunknown(apb_prdata))
        report($sformatf("apb_prdata %h at the end of a read", apb_prdata));
    end

  task automatic read_register(input string name, input logic [11:0] address,
                               output logic [31:0] data, output logic error);
    int waits;
    #4.0;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge pclk);
    #4.0;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        report($sformatf("the %s read was never answered", name));
        break;
      end
    end
    data = apb_prdata;
    error = apb_pslverr;
    $display("four state: %s read %h, PSLVERR %b, %0d wait states", name, apb_prdata, apb_pslverr, waits);
    #4.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    logic        error;
    logic [11:0] address;
    logic [31:0] expected;

    // Both resets at their minimum length, inputs idle from the same time
    #5.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    eq_valid = 1'b0;
    eq_data = '0;
    dm_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    bist_start = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    if ($isunknown({eq_ready, dm_valid, bist_done, bist_fail, scan_out, apb_pready, apb_pslverr}))
      report("a control output is unknown as the resets end");

    // Idle, then one read of STATUS through the register handshake
    repeat (IDLE_CYCLES)
      @(posedge pclk);
    read_register("STATUS", STATUS_ADDRESS, data, error);

    // Registers whose reset value the runner gives
    for (int i = 0; $value$plusargs($sformatf("read_address%0d=%%h", i), address); i++) begin
      if (!$value$plusargs($sformatf("read_value%0d=%%h", i), expected)) begin
        report($sformatf("no +read_value%0d", i));
        break;
      end
      @(posedge pclk);
      read_register($sformatf("register %h", address), address, data, error);
      if (error !== 1'b0 || data !== expected) begin
        wrong_registers++;
        report($sformatf("register %h reads %h with PSLVERR %b after reset, expected %h", address, data, error, expected));
      end
    end
    repeat (50)
      @(posedge pclk);

    $display("four state: eq_ready %b, dm_valid %b, bist_done %b, bist_fail %b, apb_pready %b, apb_pslverr %b, scan_out %b at %0.0f ns",
             eq_ready, dm_valid, bist_done, bist_fail, apb_pready, apb_pslverr, scan_out, $realtime);
    if (errors == 0)
      $display("FOUR STATE PASS");
    else begin
      $display("four state: %0d unknown control outputs", errors - wrong_registers);
      if (wrong_registers > 0)
        $display("four state: %0d registers with a wrong value after reset", wrong_registers);
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
