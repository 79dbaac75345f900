// Event queue

module event_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,

  // Push from the coincidence, stage 6
  input  logic        push,
  input  logic [47:0] push_entry,
  output logic        full,

  // Pop towards the readout
  input  logic        pop,
  output logic        empty,
  output logic        entry_valid,
  output logic [47:0] entry,

  // Status and MBIST
  output logic [8:0]  queue_count,
  input  logic        flush,
  input  logic        bist_hold,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_din,
  output logic [47:0] bist_rdata
);

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       pop_waiting;
  logic       pop_pending;
  logic       push_now;
  logic       pop_now;
  logic       read_issued;
  logic       macro_enable;
  logic [7:0] macro_addr;
  logic [47:0] rdata;

  // Push first, pop when no push
  // A pop that meets a push waits in pop_waiting and is made at the first clock without a push.
  assign push_now    = push & ~bist_hold;
  assign pop_pending = pop | pop_waiting;
  assign pop_now     = pop_pending & ~push_now & ~bist_hold;

  assign macro_enable = push_now | pop_now;
  assign macro_addr   = push_now ? write_pointer : read_pointer;

  // Queue memory
  sram_1p_256x48 u_memory (
    .clk         (clk),
    .test_scan_en(test_scan_en),
    .men         (macro_enable),
    .wen         (push_now),
    .ren         (pop_now),
    .addr        (macro_addr),
    .din         (push_entry),
    .rdata       (rdata),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din)
  );

  assign entry      = rdata;
  assign bist_rdata = rdata;

  // Move the pointers and the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      queue_count   <= 9'd0;
      pop_waiting   <= 1'b0;
    end else if (flush) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      queue_count   <= 9'd0;
      pop_waiting   <= 1'b0;
    end else begin
      if (push_now) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (pop_now) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (push_now && !pop_now) begin
        queue_count <= queue_count + 9'd1;
      end else if (pop_now && !push_now) begin
        queue_count <= queue_count - 9'd1;
      end
      pop_waiting <= pop_pending & ~pop_now;
    end
  end

  // Flag read data at the wrapper output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      entry_valid <= 1'b0;
    end else if (flush) begin
      read_issued <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      read_issued <= pop_now;
      entry_valid <= read_issued;
    end
  end

  // Report room for the push being decided
  // The push registered last clock is not yet in the count, so it takes one place here.
  assign full  = (queue_count == 9'd256) | ((queue_count == 9'd255) & push);
  assign empty = (queue_count == 9'd0);

  // Check push and pop against the count
  assert property (@(posedge clk) disable iff (flush) !(push_now && queue_count == 9'd256))
    else $error("event queue: push into a full queue");
  assert property (@(posedge clk) disable iff (flush) !(pop && (empty || pop_waiting)))
    else $error("event queue: pop without an entry");

endmodule
