// APB bridge

module apb_bridge (
  // APB domain
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [9:0]  apb_word,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Sample domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,
  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic        sample_running;
  logic        sample_ready;
  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        transfer_start;
  logic        write_hold;
  logic [9:0]  address_hold;
  logic [31:0] wdata_hold;
  logic [31:0] rdata_hold;
  logic        error_hold;
  logic        response_clk;

  // A transfer is taken on apb_sel alone, so apb_enable is not needed
  logic unused_enable;
  assign unused_enable = apb_enable;

  // Flag the sample domain out of reset
  // The APB side reads this state as data, so it is a register of the sample domain that passes a
  // synchronizer, and the responses never see the asynchronous reset itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_running <= 1'b0;
    end else begin
      sample_running <= 1'b1;
    end
  end

  // Pass the reset state and acknowledge into the APB domain
  // The synchronizers are never reset, so that after an APB reset they show the sample side's state
  // at once. A sample reset clears acknowledge, and its fall passes like any other.
  sync_2ff u_running_sync (
    .clk  (apb_clk),
    .rst_n(1'b1),
    .d    (sample_running),
    .q    (sample_ready)
  );

  sync_2ff u_acknowledge_sync (
    .clk  (apb_clk),
    .rst_n(1'b1),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  // Start a transfer
  assign transfer_start = apb_rst_n
                        & sample_ready
                        & apb_sel
                        & ~request
                        & ~apb_ready
                        & ~acknowledge_seen;

  // Hold the request fields
  always_ff @(posedge apb_clk) begin
    if (transfer_start) begin
      write_hold   <= apb_write;
      address_hold <= apb_word;
      wdata_hold   <= apb_wdata;
    end
  end

  // Request and response
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request    <= 1'b0;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= 32'h0;
    end else if (apb_ready) begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
    end else if (request) begin
      if (!sample_ready) begin
        request    <= 1'b0;
        apb_ready  <= 1'b1;
        apb_slverr <= 1'b1;
        apb_rdata  <= 32'h0;
      end else if (acknowledge_seen) begin
        request    <= 1'b0;
        apb_ready  <= 1'b1;
        apb_slverr <= error_hold;
        apb_rdata  <= rdata_hold;
      end
    end else if (apb_sel && !sample_ready) begin
      apb_ready  <= 1'b1;
      apb_slverr <= 1'b1;
      apb_rdata  <= 32'h0;
    end else if (transfer_start) begin
      request <= 1'b1;
    end
  end

  // Pass request into the sample domain
  sync_2ff u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_seen)
  );

  // Access the registers once per request
  assign access       = request_seen & ~acknowledge;
  assign access_write = write_hold;
  assign access_addr  = address_hold;
  assign access_wdata = wdata_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Hold the response
  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (access),
    .test_enable(test_scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rdata_hold <= access_rdata;
    error_hold <= access_error;
  end

endmodule
