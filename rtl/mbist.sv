// Memory BIST controller

module mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,

  // Requests
  input  logic         test_mbist_en,
  input  logic         mbist_start,

  // Sample path
  input  logic         readout_idle,
  output logic         readout_hold,
  output logic         busy,
  output logic         start_hold,
  output logic         active,
  output logic         flush,
  output logic         bist_hold,

  // Common bus of the lanes
  output logic [4:0]   lane_bist_en,
  output logic         lane_bist_men,
  output logic         lane_bist_wen,
  output logic         lane_bist_ren,
  output logic [8:0]   lane_bist_addr,
  output logic [31:0]  lane_bist_din,
  input  logic [159:0] lane_a_bist_rdata,
  input  logic [159:0] lane_b_bist_rdata,

  // Event queue
  output logic         queue_bist_en,
  output logic         queue_bist_men,
  output logic         queue_bist_wen,
  output logic         queue_bist_ren,
  output logic [7:0]   queue_bist_addr,
  output logic [47:0]  queue_bist_din,
  input  logic [47:0]  queue_bist_rdata,

  // Results
  output logic         done,
  output logic         fail,
  output logic [10:0]  result
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PENDING,
    PHASE_DRAIN,
    PHASE_GAP,
    PHASE_MARCH,
    PHASE_FINISH
  } phase_t;

  // Wait lengths in clocks
  // The drain covers the pairs still in the lanes, their trace writes and the last push after the stop.
  localparam logic [5:0] DRAIN_LAST  = 6'd31;
  localparam logic [5:0] GAP_LAST    = 6'd3;
  localparam logic [5:0] FINISH_LAST = 6'd9;

  logic         enable_sync;
  logic         enable_previous;
  logic [2:0]   enable_startup;
  logic         request;
  logic         gate_enable;
  logic         engine_clk;

  phase_t       phase;
  logic [5:0]   count;
  logic [2:0]   element;
  logic         second_half;
  logic         upper;
  logic [7:0]   address;
  logic         operation;
  logic         small_enable;
  logic         large_enable;
  logic         hold_path;

  logic         descending;
  logic         next_descending;
  logic         single_operation;
  logic         last_operation;
  logic         is_write;
  logic         pattern;
  logic         end_of_half;
  logic         march;

  logic         read_out;
  logic         read_d1;
  logic         read_d2;
  logic         read_d3;
  logic         small_d1;
  logic         small_d2;
  logic         small_d3;
  logic         expect_d1;
  logic         expect_d2;
  logic         expect_d3;
  logic [159:0] lane_a_capture;
  logic [159:0] lane_b_capture;
  logic [47:0]  queue_capture;
  logic [10:0]  mismatch;

  // Detect a rising edge of the test pin
  sync_2ff u_enable_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (test_mbist_en),
    .q    (enable_sync)
  );

  // Ignore the first compare after reset, whose previous value is the reset value and not a sample
  // of the pin, so that a pin already high at the release requests no run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
      enable_startup  <= 3'b111;
    end else begin
      enable_previous <= enable_sync;
      enable_startup  <= {enable_startup[1:0], 1'b0};
    end
  end

  assign request = mbist_start | (enable_sync & ~enable_previous & ~enable_startup[2]);

  // Gate the controller when idle
  // The same signal holds off a start of the path from the clock in which a request is taken until
  // busy falls, since busy rises only two edges after the request.
  assign gate_enable = request | (phase != PHASE_IDLE) | busy;
  assign start_hold  = gate_enable;

  clock_gate u_engine_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_scan_en),
    .gated_clk  (engine_clk)
  );

  // Decode the March C- element
  assign descending       = (element == 3'd3) | (element == 3'd4);
  assign next_descending  = (element == 3'd2) | (element == 3'd3);
  assign single_operation = (element == 3'd0) | (element == 3'd5);
  assign last_operation   = single_operation | operation;
  assign is_write         = (element == 3'd0) | operation;
  assign pattern          = is_write ? element[0] : ~element[0];
  assign end_of_half      = descending ? (address == 8'h00) : (address == 8'hFF);
  assign march            = (phase == PHASE_MARCH);

  // Sequence the run
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= PHASE_IDLE;
      count        <= 6'd0;
      element      <= 3'd0;
      second_half  <= 1'b0;
      upper        <= 1'b0;
      address      <= 8'h00;
      operation    <= 1'b0;
      small_enable <= 1'b0;
      large_enable <= 1'b0;
      hold_path    <= 1'b0;
      done         <= 1'b0;
      fail         <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (request) begin
            phase <= PHASE_PENDING;
            count <= 6'd0;
            done  <= 1'b0;
            fail  <= 1'b0;
          end
        end

        // Wait until the readout has seen the hold and is between events
        PHASE_PENDING: begin
          if (count != 6'd3) begin
            count <= count + 6'd1;
          end else if (readout_idle) begin
            phase <= PHASE_DRAIN;
            count <= 6'd0;
          end
        end

        PHASE_DRAIN: begin
          count <= count + 6'd1;
          if (count == DRAIN_LAST) begin
            phase       <= PHASE_GAP;
            count       <= 6'd0;
            hold_path   <= 1'b1;
            element     <= 3'd0;
            second_half <= 1'b0;
            upper       <= 1'b0;
            address     <= 8'h00;
            operation   <= 1'b0;
          end
        end

        // Change the BIST enables with every memory enable low around them
        // The 256-word macros see only address bits 7:0, so they leave BIST for the upper half of each
        // element instead of taking aliased addresses.
        PHASE_GAP: begin
          count <= count + 6'd1;
          if (count == 6'd1) begin
            small_enable <= ~upper;
            large_enable <= 1'b1;
          end
          if (count == GAP_LAST) begin
            phase <= PHASE_MARCH;
          end
        end

        PHASE_MARCH: begin
          if (!last_operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            if (!end_of_half) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (!second_half) begin
              phase       <= PHASE_GAP;
              count       <= 6'd0;
              second_half <= 1'b1;
              upper       <= ~upper;
              address     <= descending ? 8'hFF : 8'h00;
            end else if (element == 3'd5) begin
              phase <= PHASE_FINISH;
              count <= 6'd0;
            end else begin
              phase       <= PHASE_GAP;
              count       <= 6'd0;
              element     <= element + 3'd1;
              second_half <= 1'b0;
              upper       <= next_descending;
              address     <= next_descending ? 8'hFF : 8'h00;
            end
          end
        end

        // Let the last reads compare, then drop the BIST enables and the hold
        PHASE_FINISH: begin
          count <= count + 6'd1;
          if (count == 6'd5) begin
            small_enable <= 1'b0;
            large_enable <= 1'b0;
          end
          if (count == 6'd8) begin
            hold_path <= 1'b0;
          end
          if (count == FINISH_LAST) begin
            phase <= PHASE_IDLE;
            done  <= 1'b1;
            fail  <= |result;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Register the buses and the path controls
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      active          <= 1'b0;
      readout_hold    <= 1'b0;
      flush           <= 1'b0;
      bist_hold       <= 1'b0;
      lane_bist_en    <= 5'h00;
      lane_bist_men   <= 1'b0;
      lane_bist_wen   <= 1'b0;
      lane_bist_ren   <= 1'b0;
      lane_bist_addr  <= 9'h000;
      lane_bist_din   <= 32'h0;
      queue_bist_en   <= 1'b0;
      queue_bist_men  <= 1'b0;
      queue_bist_wen  <= 1'b0;
      queue_bist_ren  <= 1'b0;
      queue_bist_addr <= 8'h00;
      queue_bist_din  <= 48'h0;
      read_out        <= 1'b0;
    end else begin
      busy            <= (phase != PHASE_IDLE);
      active          <= (phase != PHASE_IDLE) & (phase != PHASE_PENDING);
      readout_hold    <= (phase != PHASE_IDLE);
      flush           <= (phase == PHASE_DRAIN) & (count == DRAIN_LAST);
      bist_hold       <= hold_path;
      lane_bist_en    <= {{4{large_enable}}, small_enable};
      lane_bist_men   <= march;
      lane_bist_wen   <= march & is_write;
      lane_bist_ren   <= march & ~is_write;
      lane_bist_addr  <= {upper, address};
      lane_bist_din   <= {32{pattern}};
      queue_bist_en   <= small_enable;
      queue_bist_men  <= march & small_enable;
      queue_bist_wen  <= march & small_enable & is_write;
      queue_bist_ren  <= march & small_enable & ~is_write;
      queue_bist_addr <= address;
      queue_bist_din  <= {48{pattern}};
      read_out        <= march & ~is_write;
    end
  end

  // Follow each read to its captured data
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1   <= 1'b0;
      read_d2   <= 1'b0;
      read_d3   <= 1'b0;
      small_d1  <= 1'b0;
      small_d2  <= 1'b0;
      small_d3  <= 1'b0;
      expect_d1 <= 1'b0;
      expect_d2 <= 1'b0;
      expect_d3 <= 1'b0;
    end else begin
      read_d1   <= read_out;
      read_d2   <= read_d1;
      read_d3   <= read_d2;
      small_d1  <= queue_bist_en;
      small_d2  <= small_d1;
      small_d3  <= small_d2;
      expect_d1 <= queue_bist_din[0];
      expect_d2 <= expect_d1;
      expect_d3 <= expect_d2;
    end
  end

  // Capture read data from across the die
  always_ff @(posedge engine_clk) begin
    lane_a_capture <= lane_a_bist_rdata;
    lane_b_capture <= lane_b_bist_rdata;
    queue_capture  <= queue_bist_rdata;
  end

  // Compare each macro
  always_comb begin
    mismatch[0]  = |(lane_a_capture[0*32 +: 32] ^ {32{expect_d3}});
    mismatch[1]  = |(lane_b_capture[0*32 +: 32] ^ {32{expect_d3}});
    mismatch[2]  = |(lane_a_capture[1*32 +: 32] ^ {32{expect_d3}});
    mismatch[3]  = |(lane_a_capture[2*32 +: 32] ^ {32{expect_d3}});
    mismatch[4]  = |(lane_b_capture[1*32 +: 32] ^ {32{expect_d3}});
    mismatch[5]  = |(lane_b_capture[2*32 +: 32] ^ {32{expect_d3}});
    mismatch[6]  = |(lane_a_capture[3*32 +: 32] ^ {32{expect_d3}});
    mismatch[7]  = |(lane_a_capture[4*32 +: 32] ^ {32{expect_d3}});
    mismatch[8]  = |(lane_b_capture[3*32 +: 32] ^ {32{expect_d3}});
    mismatch[9]  = |(lane_b_capture[4*32 +: 32] ^ {32{expect_d3}});
    mismatch[10] = |(queue_capture ^ {48{expect_d3}});
  end

  // Record a fail per macro
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= 11'h000;
    end else if (phase == PHASE_IDLE && request) begin
      result <= 11'h000;
    end else if (read_d3) begin
      result[0]    <= result[0] | (small_d3 & mismatch[0]);
      result[1]    <= result[1] | (small_d3 & mismatch[1]);
      result[9:2]  <= result[9:2] | mismatch[9:2];
      result[10]   <= result[10] | (small_d3 & mismatch[10]);
    end
  end

endmodule
