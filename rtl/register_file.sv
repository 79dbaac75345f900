// Register file

module register_file #(
  parameter int ORDER = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_scan_en,

  // Access from the bridge
  input  logic                  access,
  input  logic                  access_write,
  input  logic [9:0]            access_addr,
  input  logic [31:0]           access_wdata,
  output logic [31:0]           access_rdata,
  output logic                  access_error,

  // Configuration
  output logic                  cfg_enable,
  output logic                  cfg_sync_start,
  output logic                  cfg_adapt,
  output logic                  cfg_trig_en,
  output logic [9:0]            cfg_delay,
  output logic [3:0]            cfg_mu,
  output logic [15:0]           cfg_settle,
  output logic [22:0]           cfg_pfloor,
  output logic [25:0]           cfg_mfloor,
  output logic [7:0]            cfg_thresh,
  output logic [5:0]            cfg_window,
  output logic [15:0]           cfg_deadtime,
  output logic [8:0]            cfg_pretrig,
  output logic                  config_write,
  output logic                  mbist_start,

  // Status
  input  logic                  running,
  input  logic                  settled,
  input  logic                  mbist_busy,
  input  logic                  mbist_done,
  input  logic                  mbist_fail,
  input  logic [10:0]           mbist_result,
  input  logic                  pps_seen,
  input  logic [1:0]            bank_frozen,
  input  logic [8:0]            queue_count,
  input  logic                  lost_pulse,
  input  logic [ORDER*16-1:0]   coef_a,
  input  logic [ORDER*16-1:0]   coef_b,
  input  logic [25:0]           noise_a,
  input  logic [25:0]           noise_b
);

  // Word addresses
  localparam logic [9:0] ADDR_CTRL     = 10'h000;
  localparam logic [9:0] ADDR_STATUS   = 10'h001;
  localparam logic [9:0] ADDR_DELAY    = 10'h002;
  localparam logic [9:0] ADDR_MU       = 10'h003;
  localparam logic [9:0] ADDR_SETTLE   = 10'h004;
  localparam logic [9:0] ADDR_PFLOOR   = 10'h005;
  localparam logic [9:0] ADDR_MFLOOR   = 10'h006;
  localparam logic [9:0] ADDR_THRESH   = 10'h007;
  localparam logic [9:0] ADDR_WINDOW   = 10'h008;
  localparam logic [9:0] ADDR_DEADTIME = 10'h009;
  localparam logic [9:0] ADDR_PRETRIG  = 10'h00A;
  localparam logic [9:0] ADDR_LOST     = 10'h00B;
  localparam logic [9:0] ADDR_MBIST    = 10'h00C;
  localparam logic [9:0] ADDR_NOISE_A  = 10'h00D;
  localparam logic [9:0] ADDR_NOISE_B  = 10'h00E;
  localparam logic [9:0] ADDR_COEF_A   = 10'h010;
  localparam logic [9:0] ADDR_COEF_B   = 10'h018;

  logic        write;
  logic        config_clk;
  logic [9:0]  delay_field;
  logic [9:0]  delay_value;
  logic [15:0] lost;
  logic        coef_a_hit;
  logic        coef_b_hit;
  logic [2:0]  coef_index;
  logic [15:0] coef_a_word;
  logic [15:0] coef_b_word;

  assign write = access & access_write;

  // No field uses the top bits
  logic unused_wdata;
  assign unused_wdata = ^access_wdata[31:26];

  // Gate the configuration clock between writes
  assign config_write = write & (access_addr <= ADDR_PRETRIG);

  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_write),
    .test_enable(test_scan_en),
    .gated_clk  (config_clk)
  );

  // Clamp the delay to 512
  assign delay_field = access_wdata[9:0];
  assign delay_value = (delay_field > 10'd512) ? 10'd512 : delay_field;

  // Configuration registers
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable     <= 1'b0;
      cfg_sync_start <= 1'b0;
      cfg_adapt      <= 1'b1;
      cfg_trig_en    <= 1'b1;
      cfg_delay      <= 10'd16;
      cfg_mu         <= 4'd6;
      cfg_settle     <= 16'd2048;
      cfg_pfloor     <= 23'd4096;
      cfg_mfloor     <= 26'd32768;
      cfg_thresh     <= 8'h50;
      cfg_window     <= 6'd8;
      cfg_deadtime   <= 16'd512;
      cfg_pretrig    <= 9'd256;
    end else if (config_write) begin
      case (access_addr)
        ADDR_CTRL: begin
          cfg_enable     <= access_wdata[0];
          cfg_sync_start <= access_wdata[1];
          cfg_adapt      <= access_wdata[2];
          cfg_trig_en    <= access_wdata[3];
        end
        ADDR_DELAY:    cfg_delay    <= delay_value;
        ADDR_MU:       cfg_mu       <= access_wdata[3:0];
        ADDR_SETTLE:   cfg_settle   <= access_wdata[15:0];
        ADDR_PFLOOR:   cfg_pfloor   <= access_wdata[22:0];
        ADDR_MFLOOR:   cfg_mfloor   <= access_wdata[25:0];
        ADDR_THRESH:   cfg_thresh   <= access_wdata[7:0];
        ADDR_WINDOW:   cfg_window   <= access_wdata[5:0];
        ADDR_DEADTIME: cfg_deadtime <= access_wdata[15:0];
        ADDR_PRETRIG:  cfg_pretrig  <= access_wdata[8:0];
        default: ;
      endcase
    end
  end

  // Pulse the MBIST request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write & (access_addr == ADDR_CTRL) & access_wdata[8];
    end
  end

  // Count lost triggers
  // A write in the same clock as a lost trigger clears the count and drops that trigger.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 16'h0;
    end else if (write && access_addr == ADDR_LOST) begin
      lost <= 16'h0;
    end else if (lost_pulse && lost != 16'hFFFF) begin
      lost <= lost + 16'd1;
    end
  end

  // Select a coefficient
  assign coef_a_hit = (access_addr[9:3] == ADDR_COEF_A[9:3]) & (access_addr[2:0] < 3'(ORDER));
  assign coef_b_hit = (access_addr[9:3] == ADDR_COEF_B[9:3]) & (access_addr[2:0] < 3'(ORDER));
  assign coef_index = access_addr[2:0];

  always_comb begin
    coef_a_word = 16'h0;
    coef_b_word = 16'h0;
    for (int k = 0; k < ORDER; k++) begin
      if (coef_index == 3'(k)) begin
        coef_a_word = coef_a[16*k +: 16];
        coef_b_word = coef_b[16*k +: 16];
      end
    end
  end

  // Read data
  always_comb begin
    access_rdata = 32'h0;
    access_error = 1'b0;
    case (access_addr)
      ADDR_CTRL: begin
        access_rdata[0] = cfg_enable;
        access_rdata[1] = cfg_sync_start;
        access_rdata[2] = cfg_adapt;
        access_rdata[3] = cfg_trig_en;
      end
      ADDR_STATUS: begin
        access_rdata[0]    = running;
        access_rdata[1]    = settled;
        access_rdata[2]    = mbist_busy;
        access_rdata[3]    = mbist_done;
        access_rdata[4]    = mbist_fail;
        access_rdata[5]    = pps_seen;
        access_rdata[6]    = bank_frozen[0];
        access_rdata[7]    = bank_frozen[1];
        access_rdata[16:8] = queue_count;
      end
      ADDR_DELAY:    access_rdata[9:0]  = cfg_delay;
      ADDR_MU:       access_rdata[3:0]  = cfg_mu;
      ADDR_SETTLE:   access_rdata[15:0] = cfg_settle;
      ADDR_PFLOOR:   access_rdata[22:0] = cfg_pfloor;
      ADDR_MFLOOR:   access_rdata[25:0] = cfg_mfloor;
      ADDR_THRESH:   access_rdata[7:0]  = cfg_thresh;
      ADDR_WINDOW:   access_rdata[5:0]  = cfg_window;
      ADDR_DEADTIME: access_rdata[15:0] = cfg_deadtime;
      ADDR_PRETRIG:  access_rdata[8:0]  = cfg_pretrig;
      ADDR_LOST:     access_rdata[15:0] = lost;
      ADDR_MBIST:    access_rdata[10:0] = mbist_result;
      ADDR_NOISE_A:  access_rdata[25:0] = noise_a;
      ADDR_NOISE_B:  access_rdata[25:0] = noise_b;
      default: begin
        if (coef_a_hit) begin
          access_rdata = {{16{coef_a_word[15]}}, coef_a_word};
        end else if (coef_b_hit) begin
          access_rdata = {{16{coef_b_word[15]}}, coef_b_word};
        end else begin
          access_error = 1'b1;
        end
      end
    endcase
  end

endmodule
