// radio_trigger bench harness

  // Register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_DELAY = 12'h008;
  localparam logic [11:0] REG_MU = 12'h00C;
  localparam logic [11:0] REG_SETTLE = 12'h010;
  localparam logic [11:0] REG_PFLOOR = 12'h014;
  localparam logic [11:0] REG_MFLOOR = 12'h018;
  localparam logic [11:0] REG_THRESH = 12'h01C;
  localparam logic [11:0] REG_WINDOW = 12'h020;
  localparam logic [11:0] REG_DEADTIME = 12'h024;
  localparam logic [11:0] REG_PRETRIG = 12'h028;
  localparam logic [11:0] REG_LOST = 12'h02C;
  localparam logic [11:0] REG_MBIST = 12'h030;
  localparam logic [11:0] REG_COEF_A = 12'h040;
  localparam logic [11:0] REG_COEF_B = 12'h060;

  // Control values and status bits
  localparam logic [31:0] CTRL_ENABLE = 32'h0000_0001;
  localparam logic [31:0] CTRL_SYNC_START = 32'h0000_0002;
  localparam logic [31:0] CTRL_ADAPT = 32'h0000_0004;
  localparam logic [31:0] CTRL_MBIST_START = 32'h0000_0100;
  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_000C;
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_SETTLED = 1;
  localparam int STATUS_MBIST_BUSY = 2;
  localparam int STATUS_MBIST_DONE = 3;
  localparam int STATUS_MBIST_FAIL = 4;
  localparam int STATUS_PPS_SEEN = 5;
  localparam int STATUS_BANK0_FROZEN = 6;
  localparam int STATUS_BANK1_FROZEN = 7;

  localparam int APB_TIMEOUT = 40;

  // Ports
  // The including bench declares sample_rst_n, apb_rst_n and readout_ready ahead of this file,
  // with the start values that its runs need.
  logic        sample_clk = 1'b0;
  logic [11:0] adc_a_sample0 = '0;
  logic [11:0] adc_a_sample1 = '0;
  logic [11:0] adc_b_sample0 = '0;
  logic [11:0] adc_b_sample1 = '0;
  logic        trig_out;
  logic [31:0] readout_data;
  logic        readout_valid;
  logic        readout_last;
  logic        apb_clk = 1'b0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        pps_in = 1'b0;
  logic        test_mode = 1'b0;
  logic        test_scan_en = 1'b0;
  logic [3:0]  test_scan_in = '0;
  logic [3:0]  test_scan_out;
  logic        test_mbist_en = 1'b0;
  logic        test_mbist_done;
  logic        test_mbist_fail;

  radio_trigger dut (
    .sample_clk      (sample_clk),
    .sample_rst_n    (sample_rst_n),
    .adc_a_sample0   (adc_a_sample0),
    .adc_a_sample1   (adc_a_sample1),
    .adc_b_sample0   (adc_b_sample0),
    .adc_b_sample1   (adc_b_sample1),
    .trig_out        (trig_out),
    .readout_data    (readout_data),
    .readout_valid   (readout_valid),
    .readout_last    (readout_last),
    .readout_ready   (readout_ready),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .pps_in          (pps_in),
    .test_mode       (test_mode),
    .test_scan_en    (test_scan_en),
    .test_scan_in    (test_scan_in),
    .test_scan_out   (test_scan_out),
    .test_mbist_en   (test_mbist_en),
    .test_mbist_done (test_mbist_done),
    .test_mbist_fail (test_mbist_fail)
  );

  // Clocks
  real sample_period = 8.333;

  initial begin
    void'($value$plusargs("period_ns=%f", sample_period));
    forever #(sample_period / 2.0) sample_clk = ~sample_clk;
  end

  initial begin
    #3.1;
    forever #10.0 apb_clk = ~apb_clk;
  end

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  // One APB transfer, entered at a falling apb_clk edge
  // Errors go to the task fail(message), which each including bench supplies.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit completed);
    int waited;
    completed = 0;
    error = 0;
    read_data = '0;
    if (!apb_rst_n) return;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge apb_clk);
    if (!apb_rst_n) return;
    apb_enable = 1'b1;
    waited = 0;
    forever begin
      if (!apb_rst_n) return;
      if (apb_ready) begin
        read_data = apb_rdata;
        error = apb_slverr;
        completed = 1;
        if ($isunknown(apb_slverr)) begin
          fail($sformatf("apb_slverr unknown for %s of 0x%03h", access_name(write), address));
        end
        @(negedge apb_clk);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        return;
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("apb_ready never rose for %s of 0x%03h", access_name(write), address));
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        return;
      end
      @(negedge apb_clk);
    end
  endtask

  task automatic apb_write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit completed;
    @(negedge apb_clk);
    apb_transfer(1'b1, address, data, ignored, error, completed);
    if (completed && error) fail($sformatf("write of 0x%08h to 0x%03h ended with apb_slverr", data, address));
  endtask

  task automatic apb_read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit completed;
    @(negedge apb_clk);
    apb_transfer(1'b0, address, '0, data, error, completed);
    if (completed && error) fail($sformatf("read of 0x%03h ended with apb_slverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read_register(address, data);
    if (data !== expected) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data,
                                          expected));
  endtask
