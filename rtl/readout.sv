// Event readout

module readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,

  // Event queue
  input  logic        queue_empty,
  output logic        queue_pop,
  input  logic        entry_valid,
  input  logic [47:0] entry,

  // Trace banks
  input  logic [1:0]  bank_frozen,
  input  logic [8:0]  bank_base0,
  input  logic [8:0]  bank_base1,
  output logic [1:0]  bank_free,

  // Trace read from the lanes, data three clocks after the request and zero from the other lane
  output logic        rd_en_a,
  output logic        rd_en_b,
  output logic        rd_bank,
  output logic        rd_stream,
  output logic [8:0]  rd_addr,
  input  logic [31:0] rd_data_a,
  input  logic [31:0] rd_data_b,

  // Readout port
  output logic [31:0] readout_data,
  output logic        readout_valid,
  output logic        readout_last,
  input  logic        readout_ready,

  // MBIST
  input  logic        hold,
  output logic        idle,
  input  logic        flush
);

  localparam int DEPTH = 7;

  typedef enum logic [1:0] {
    SEQUENCE_IDLE,
    SEQUENCE_HEADER1,
    SEQUENCE_TRACE
  } sequence_state_t;

  typedef struct packed {
    logic first;
    logic last;
    logic free;
    logic bank;
  } word_mark_t;

  typedef struct packed {
    logic       valid;
    logic       header;
    word_mark_t mark;
  } word_tag_t;

  logic            gated_clk;
  logic            busy;

  logic            entry_full;
  logic            entry_present;
  logic            pop_outstanding;

  sequence_state_t state;
  logic [15:0]     event_flags;
  logic            event_traced;
  logic            event_bank;
  logic [10:0]     trace_count;
  logic [2:0]      headers_waiting;
  logic [2:0]      pending;
  logic            space;
  logic            blocked;
  logic            issue_header0;
  logic            issue_header1;
  logic            issue_trace;
  logic            issue;
  logic            trace_end;
  word_tag_t       issue_tag;
  logic [31:0]     issue_data;

  word_tag_t       tag1;
  word_tag_t       tag2;
  word_tag_t       tag3;
  word_tag_t       tag4;
  logic [31:0]     header1_data;
  logic [31:0]     header2_data;
  logic [31:0]     header3_data;
  logic [31:0]     header4_data;
  logic [31:0]     fetch_data;

  logic [31:0]     buffer_data [DEPTH];
  word_mark_t      buffer_mark [DEPTH];
  logic [2:0]      write_index;
  logic [2:0]      read_index;
  logic [2:0]      buffer_count;
  word_mark_t      head_mark;
  logic            head_ready;
  logic            load;
  logic            move;
  logic            taken;

  logic            in_event;
  logic            entry_ready;
  logic            out_free;
  logic            out_bank;

  // Gate the clock between events
  assign busy = in_event | entry_full | entry_valid | pop_outstanding | ~queue_empty | flush
              | (state != SEQUENCE_IDLE) | tag1.valid | tag2.valid | tag3.valid | tag4.valid
              | (buffer_count != 3'd0) | (headers_waiting != 3'd0) | (bank_free != 2'b00);

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(test_scan_en),
    .gated_clk  (gated_clk)
  );

  // Pop the next entry
  // The entry stays in the queue's read register until the next pop, so the pop waits for header0
  // of the entry before it and the flags are copied at that word.
  assign entry_present = entry_full | entry_valid;
  assign queue_pop     = ~queue_empty & ~hold & ~flush
                       & (~pop_outstanding | entry_valid)
                       & (~entry_present | issue_header0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_full      <= 1'b0;
      pop_outstanding <= 1'b0;
    end else if (flush) begin
      entry_full      <= 1'b0;
      pop_outstanding <= 1'b0;
    end else begin
      entry_full      <= entry_present & ~issue_header0;
      pop_outstanding <= queue_pop | (pop_outstanding & ~entry_valid);
    end
  end

  // Decide the next word
  // Every word takes a place in the buffer when it is issued, so the words in flight always fit.
  // Under hold, an event whose header0 has not been offered issues nothing more.
  assign event_traced = event_flags[12];
  assign event_bank   = event_flags[13];
  assign space        = (pending != 3'(DEPTH));
  assign blocked      = hold & (headers_waiting != 3'd0);
  assign trace_end    = (trace_count == 11'd2047);

  // Start a traced event only once its bank has frozen, so that its words leave without a gap
  assign entry_ready   = ~entry[44] | bank_frozen[entry[45]];
  assign issue_header0 = (state == SEQUENCE_IDLE) & entry_present & entry_ready & ~hold & space;
  assign issue_header1 = (state == SEQUENCE_HEADER1) & space & ~blocked;
  assign issue_trace   = (state == SEQUENCE_TRACE) & bank_frozen[event_bank] & space & ~blocked;
  assign issue         = issue_header0 | issue_header1 | issue_trace;

  always_comb begin
    issue_tag        = '0;
    issue_tag.valid      = issue;
    issue_tag.header     = issue_header0 | issue_header1;
    issue_tag.mark.first = issue_header0;
    issue_tag.mark.last  = (issue_header1 & ~event_traced) | (issue_trace & trace_end);
    issue_tag.mark.free  = issue_trace & trace_end;
    issue_tag.mark.bank  = event_bank;
    if (issue_header0) begin
      issue_data = entry[31:0];
    end else begin
      issue_data = {16'h0, event_flags};
    end
  end

  // Step through the words of an event
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= SEQUENCE_IDLE;
      event_flags <= 16'h0;
      trace_count <= 11'd0;
    end else if (flush) begin
      state       <= SEQUENCE_IDLE;
      event_flags <= 16'h0;
      trace_count <= 11'd0;
    end else begin
      if (issue_header0) begin
        event_flags <= entry[47:32];
        state       <= SEQUENCE_HEADER1;
      end
      if (issue_header1) begin
        trace_count <= 11'd0;
        if (event_traced) begin
          state <= SEQUENCE_TRACE;
        end else begin
          state <= SEQUENCE_IDLE;
        end
      end
      if (issue_trace) begin
        trace_count <= trace_count + 11'd1;
        if (trace_end) begin
          state <= SEQUENCE_IDLE;
        end
      end
    end
  end

  // Request trace words from the lanes
  // Order is A raw, A whitened, B raw, B whitened, each from the bank's oldest pair. The address
  // wraps past 511 back to the base, so the next stream starts there again.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_a   <= 1'b0;
      rd_en_b   <= 1'b0;
      rd_bank   <= 1'b0;
      rd_stream <= 1'b0;
      rd_addr   <= 9'd0;
    end else begin
      rd_en_a <= issue_trace & ~trace_count[10] & ~flush;
      rd_en_b <= issue_trace & trace_count[10] & ~flush;
      if (issue_trace) begin
        rd_bank   <= event_bank;
        rd_stream <= trace_count[9];
        if (trace_count == 11'd0) begin
          rd_addr <= event_bank ? bank_base1 : bank_base0;
        end else begin
          rd_addr <= rd_addr + 9'd1;
        end
      end
    end
  end

  // Follow each word to the buffer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
      tag4 <= '0;
    end else if (flush) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
      tag4 <= '0;
    end else begin
      tag1 <= issue_tag;
      tag2 <= tag1;
      tag3 <= tag2;
      tag4 <= tag3;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      header1_data <= issue_data;
    end
    header2_data <= header1_data;
    header3_data <= header2_data;
    header4_data <= header3_data;
  end

  // Pick the word that arrives
  // A lane's read data is zero unless the read was its own, so the two lanes' words merge by OR
  // and no select has to reach them across the die.
  always_comb begin
    if (tag4.header) begin
      fetch_data = header4_data;
    end else begin
      fetch_data = rd_data_a | rd_data_b;
    end
  end

  // Load the output register
  // readout_ready only enables this load and the buffer's read side, because it arrives late.
  assign head_mark  = buffer_mark[read_index];
  assign head_ready = (buffer_count != 3'd0) & ~(hold & head_mark.first);
  assign load       = ~readout_valid | readout_ready;
  assign move       = load & head_ready;
  assign taken      = readout_valid & readout_ready;

  // Write and read the buffer
  always_ff @(posedge gated_clk) begin
    if (tag4.valid) begin
      buffer_data[write_index] <= fetch_data;
      buffer_mark[write_index] <= tag4.mark;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index  <= 3'd0;
      read_index   <= 3'd0;
      buffer_count <= 3'd0;
      pending      <= 3'd0;
    end else if (flush) begin
      write_index  <= 3'd0;
      read_index   <= 3'd0;
      buffer_count <= 3'd0;
      pending      <= 3'd0;
    end else begin
      if (tag4.valid) begin
        write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
      end
      if (move) begin
        read_index <= (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
      end
      buffer_count <= buffer_count + 3'(tag4.valid) - 3'(move);
      pending      <= pending + 3'(issue) - 3'(move);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
      readout_data  <= 32'h0;
      readout_last  <= 1'b0;
      out_free      <= 1'b0;
      out_bank      <= 1'b0;
    end else if (flush) begin
      readout_valid <= 1'b0;
      readout_last  <= 1'b0;
      out_free      <= 1'b0;
    end else if (load) begin
      readout_valid <= head_ready;
      if (head_ready) begin
        readout_data <= buffer_data[read_index];
        readout_last <= head_mark.last;
        out_free     <= head_mark.free;
        out_bank     <= head_mark.bank;
      end
    end
  end

  // Track the event on the port
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_event        <= 1'b0;
      headers_waiting <= 3'd0;
      bank_free       <= 2'b00;
    end else if (flush) begin
      in_event        <= 1'b0;
      headers_waiting <= 3'd0;
      bank_free       <= 2'b00;
    end else begin
      if (move && head_mark.first) begin
        in_event <= 1'b1;
      end else if (taken && readout_last) begin
        in_event <= 1'b0;
      end
      headers_waiting <= headers_waiting + 3'(issue_header0) - 3'(move & head_mark.first);
      bank_free[0]    <= taken & out_free & ~out_bank;
      bank_free[1]    <= taken & out_free & out_bank;
    end
  end

  // Report a quiet readout between events
  assign idle = ~in_event & ~pop_outstanding & ~tag1.valid & ~tag2.valid & ~tag3.valid & ~tag4.valid;

  // Check the buffer bounds
  assert property (@(posedge clk) disable iff (flush) !(tag4.valid && buffer_count == 3'(DEPTH) && !move))
    else $error("readout: buffer overflow");

endmodule
