// radio_trigger top level

module radio_trigger #(
  parameter int ORDER = 3
) (
  // West edge
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic [11:0] adc_a_sample0,
  input  logic [11:0] adc_a_sample1,
  input  logic [11:0] adc_b_sample0,
  input  logic [11:0] adc_b_sample1,

  // East edge
  output logic        trig_out,
  output logic [31:0] readout_data,
  output logic        readout_valid,
  output logic        readout_last,
  input  logic        readout_ready,

  // North edge
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // South edge
  input  logic        pps_in,
  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic [3:0]  test_scan_in,
  output logic [3:0]  test_scan_out,
  input  logic        test_mbist_en,
  output logic        test_mbist_done,
  output logic        test_mbist_fail
);

  // Resets
  logic                 sample_reset_n;
  logic                 apb_reset_n;

  // Register access
  logic                 access;
  logic                 access_write;
  logic [9:0]           access_addr;
  logic [31:0]          access_wdata;
  logic [31:0]          access_rdata;
  logic                 access_error;

  // Configuration
  logic                 cfg_enable;
  logic                 cfg_sync_start;
  logic                 cfg_adapt;
  logic                 cfg_trig_en;
  logic [9:0]           cfg_delay;
  logic [3:0]           cfg_mu;
  logic [15:0]          cfg_settle;
  logic [22:0]          cfg_pfloor;
  logic [25:0]          cfg_mfloor;
  logic [7:0]           cfg_thresh;
  logic [5:0]           cfg_window;
  logic [15:0]          cfg_deadtime;
  logic [8:0]           cfg_pretrig;
  logic                 config_write;
  logic                 mbist_start;

  // Run control
  logic                 run;
  logic                 start;
  logic                 settled;
  logic [9:0]           delay;
  logic [8:0]           pretrig;
  logic                 pair_valid;
  logic                 stage_valid;
  logic                 stop;
  logic                 running;
  logic                 running_settled;

  // Time stamp
  logic                 pps_start;
  logic [31:0]          stamp;
  logic                 pps_seen;

  // Lanes
  logic                 pair_valid_a;
  logic                 pair_valid_b;
  logic [1:0]           crossing_a;
  logic [1:0]           crossing_b;
  logic [25:0]          env_a0;
  logic [25:0]          env_a1;
  logic [25:0]          env_b0;
  logic [25:0]          env_b1;
  logic [ORDER*16-1:0]  coef_a;
  logic [ORDER*16-1:0]  coef_b;
  logic [25:0]          noise_a;
  logic [25:0]          noise_b;
  logic [31:0]          rd_data_a;
  logic [31:0]          rd_data_b;
  logic [159:0]         bist_rdata_a;
  logic [159:0]         bist_rdata_b;

  // Coincidence and trace banks
  logic                 push;
  logic [47:0]          push_entry;
  logic                 rec_write;
  logic                 rec_bank;
  logic [8:0]           rec_addr;
  logic [1:0]           bank_frozen;
  logic [8:0]           bank_base0;
  logic [8:0]           bank_base1;
  logic [1:0]           bank_free;
  logic                 post_recording;
  logic                 lost_pulse;

  // Event queue and readout
  logic                 queue_full;
  logic                 queue_empty;
  logic                 queue_pop;
  logic                 entry_valid;
  logic [47:0]          entry;
  logic [8:0]           queue_count;
  logic                 rd_en_a;
  logic                 rd_en_b;
  logic                 rd_bank;
  logic                 rd_stream;
  logic [8:0]           rd_addr;

  // MBIST
  logic                 readout_idle;
  logic                 readout_hold;
  logic                 mbist_busy;
  logic                 mbist_start_hold;
  logic                 mbist_active;
  logic                 flush;
  logic                 bist_hold;
  logic [4:0]           lane_bist_en;
  logic                 lane_bist_men;
  logic                 lane_bist_wen;
  logic                 lane_bist_ren;
  logic [8:0]           lane_bist_addr;
  logic [31:0]          lane_bist_din;
  logic                 queue_bist_en;
  logic                 queue_bist_men;
  logic                 queue_bist_wen;
  logic                 queue_bist_ren;
  logic [7:0]           queue_bist_addr;
  logic [47:0]          queue_bist_din;
  logic [47:0]          queue_bist_rdata;
  logic [10:0]          mbist_result;

  // Scan chains are connected at scan insertion
  assign test_scan_out = 4'h0;

  logic unused_inputs;
  assign unused_inputs = ^{test_scan_in, apb_addr[1:0]};

  // Synchronize resets
  reset_sync u_sample_reset (
    .clk      (sample_clk),
    .rst_n_in (sample_rst_n),
    .test_mode(test_mode),
    .rst_n_out(sample_reset_n)
  );

  reset_sync u_apb_reset (
    .clk      (apb_clk),
    .rst_n_in (apb_rst_n),
    .test_mode(test_mode),
    .rst_n_out(apb_reset_n)
  );

  // APB bridge
  apb_bridge u_apb_bridge (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_reset_n),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_word        (apb_addr[11:2]),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .clk             (sample_clk),
    .rst_n           (sample_reset_n),
    .test_scan_en    (test_scan_en),
    .access          (access),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .access_error    (access_error)
  );

  // Registers
  register_file #(
    .ORDER(ORDER)
  ) u_register_file (
    .clk           (sample_clk),
    .rst_n         (sample_reset_n),
    .test_scan_en  (test_scan_en),
    .access        (access),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .access_error  (access_error),
    .cfg_enable    (cfg_enable),
    .cfg_sync_start(cfg_sync_start),
    .cfg_adapt     (cfg_adapt),
    .cfg_trig_en   (cfg_trig_en),
    .cfg_delay     (cfg_delay),
    .cfg_mu        (cfg_mu),
    .cfg_settle    (cfg_settle),
    .cfg_pfloor    (cfg_pfloor),
    .cfg_mfloor    (cfg_mfloor),
    .cfg_thresh    (cfg_thresh),
    .cfg_window    (cfg_window),
    .cfg_deadtime  (cfg_deadtime),
    .cfg_pretrig   (cfg_pretrig),
    .config_write  (config_write),
    .mbist_start   (mbist_start),
    .running       (running),
    .settled       (running_settled),
    .mbist_busy    (mbist_busy),
    .mbist_done    (test_mbist_done),
    .mbist_fail    (test_mbist_fail),
    .mbist_result  (mbist_result),
    .pps_seen      (pps_seen),
    .bank_frozen   (bank_frozen),
    .queue_count   (queue_count),
    .lost_pulse    (lost_pulse),
    .coef_a        (coef_a),
    .coef_b        (coef_b),
    .noise_a       (noise_a),
    .noise_b       (noise_b)
  );

  // Start and stop
  // Both lanes carry the same valid bit, so either can qualify the pair at stage 5.
  assign pair_valid = pair_valid_a & pair_valid_b;

  run_control u_run_control (
    .clk              (sample_clk),
    .rst_n            (sample_reset_n),
    .cfg_enable       (cfg_enable),
    .cfg_sync_start   (cfg_sync_start),
    .cfg_settle       (cfg_settle),
    .cfg_delay        (cfg_delay),
    .cfg_pretrig      (cfg_pretrig),
    .pps_start        (pps_start),
    .mbist_start_hold (mbist_start_hold),
    .mbist_active     (mbist_active),
    .post_recording   (post_recording),
    .run              (run),
    .start            (start),
    .settled          (settled),
    .delay            (delay),
    .pretrig          (pretrig),
    .pair_valid       (pair_valid),
    .stage_valid      (stage_valid),
    .stop             (stop),
    .running          (running),
    .running_settled  (running_settled)
  );

  // Time stamp
  timestamp u_timestamp (
    .clk      (sample_clk),
    .rst_n    (sample_reset_n),
    .pps_in   (pps_in),
    .pps_start(pps_start),
    .stamp    (stamp),
    .pps_seen (pps_seen)
  );

  // Polarization A
  lane #(
    .ORDER(ORDER)
  ) u_lane_a (
    .clk         (sample_clk),
    .rst_n       (sample_reset_n),
    .test_scan_en(test_scan_en),
    .adc_sample0 (adc_a_sample0),
    .adc_sample1 (adc_a_sample1),
    .run         (run),
    .start       (start),
    .stop        (stop),
    .settled     (settled),
    .cfg_delay   (delay),
    .cfg_mu      (cfg_mu),
    .cfg_pfloor  (cfg_pfloor),
    .cfg_mfloor  (cfg_mfloor),
    .cfg_thresh  (cfg_thresh),
    .config_write(config_write),
    .cfg_adapt   (cfg_adapt),
    .cfg_trig_en (cfg_trig_en),
    .pair_valid  (pair_valid_a),
    .crossing    (crossing_a),
    .env0        (env_a0),
    .env1        (env_a1),
    .coef        (coef_a),
    .noise       (noise_a),
    .rec_write   (rec_write),
    .rec_bank    (rec_bank),
    .rec_addr    (rec_addr),
    .rd_en       (rd_en_a),
    .rd_bank     (rd_bank),
    .rd_stream   (rd_stream),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data_a),
    .bist_en     (lane_bist_en),
    .bist_men    (lane_bist_men),
    .bist_wen    (lane_bist_wen),
    .bist_ren    (lane_bist_ren),
    .bist_addr   (lane_bist_addr),
    .bist_din    (lane_bist_din),
    .bist_rdata  (bist_rdata_a)
  );

  // Polarization B
  lane #(
    .ORDER(ORDER)
  ) u_lane_b (
    .clk         (sample_clk),
    .rst_n       (sample_reset_n),
    .test_scan_en(test_scan_en),
    .adc_sample0 (adc_b_sample0),
    .adc_sample1 (adc_b_sample1),
    .run         (run),
    .start       (start),
    .stop        (stop),
    .settled     (settled),
    .cfg_delay   (delay),
    .cfg_mu      (cfg_mu),
    .cfg_pfloor  (cfg_pfloor),
    .cfg_mfloor  (cfg_mfloor),
    .cfg_thresh  (cfg_thresh),
    .config_write(config_write),
    .cfg_adapt   (cfg_adapt),
    .cfg_trig_en (cfg_trig_en),
    .pair_valid  (pair_valid_b),
    .crossing    (crossing_b),
    .env0        (env_b0),
    .env1        (env_b1),
    .coef        (coef_b),
    .noise       (noise_b),
    .rec_write   (rec_write),
    .rec_bank    (rec_bank),
    .rec_addr    (rec_addr),
    .rd_en       (rd_en_b),
    .rd_bank     (rd_bank),
    .rd_stream   (rd_stream),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data_b),
    .bist_en     (lane_bist_en),
    .bist_men    (lane_bist_men),
    .bist_wen    (lane_bist_wen),
    .bist_ren    (lane_bist_ren),
    .bist_addr   (lane_bist_addr),
    .bist_din    (lane_bist_din),
    .bist_rdata  (bist_rdata_b)
  );

  // Trigger and trace banks
  coincidence u_coincidence (
    .clk           (sample_clk),
    .rst_n         (sample_reset_n),
    .test_scan_en  (test_scan_en),
    .stage_valid   (stage_valid),
    .cross_a       (crossing_a),
    .cross_b       (crossing_b),
    .env_a0        (env_a0),
    .env_a1        (env_a1),
    .env_b0        (env_b0),
    .env_b1        (env_b1),
    .stamp         (stamp),
    .pps_seen      (pps_seen),
    .cfg_window    (cfg_window),
    .cfg_deadtime  (cfg_deadtime),
    .pretrig       (pretrig),
    .config_write  (config_write),
    .queue_full    (queue_full),
    .push          (push),
    .push_entry    (push_entry),
    .rec_write     (rec_write),
    .rec_bank      (rec_bank),
    .rec_addr      (rec_addr),
    .bank_frozen   (bank_frozen),
    .bank_base0    (bank_base0),
    .bank_base1    (bank_base1),
    .bank_free     (bank_free),
    .post_recording(post_recording),
    .flush         (flush),
    .trig_out      (trig_out),
    .lost_pulse    (lost_pulse)
  );

  // Event queue
  event_queue u_event_queue (
    .clk         (sample_clk),
    .rst_n       (sample_reset_n),
    .test_scan_en(test_scan_en),
    .push        (push),
    .push_entry  (push_entry),
    .full        (queue_full),
    .pop         (queue_pop),
    .empty       (queue_empty),
    .entry_valid (entry_valid),
    .entry       (entry),
    .queue_count (queue_count),
    .flush       (flush),
    .bist_hold   (bist_hold),
    .bist_en     (queue_bist_en),
    .bist_men    (queue_bist_men),
    .bist_wen    (queue_bist_wen),
    .bist_ren    (queue_bist_ren),
    .bist_addr   (queue_bist_addr),
    .bist_din    (queue_bist_din),
    .bist_rdata  (queue_bist_rdata)
  );

  // Readout
  readout u_readout (
    .clk          (sample_clk),
    .rst_n        (sample_reset_n),
    .test_scan_en (test_scan_en),
    .queue_empty  (queue_empty),
    .queue_pop    (queue_pop),
    .entry_valid  (entry_valid),
    .entry        (entry),
    .bank_frozen  (bank_frozen),
    .bank_base0   (bank_base0),
    .bank_base1   (bank_base1),
    .bank_free    (bank_free),
    .rd_en_a      (rd_en_a),
    .rd_en_b      (rd_en_b),
    .rd_bank      (rd_bank),
    .rd_stream    (rd_stream),
    .rd_addr      (rd_addr),
    .rd_data_a    (rd_data_a),
    .rd_data_b    (rd_data_b),
    .readout_data (readout_data),
    .readout_valid(readout_valid),
    .readout_last (readout_last),
    .readout_ready(readout_ready),
    .hold         (readout_hold),
    .idle         (readout_idle),
    .flush        (flush)
  );

  // Memory BIST
  mbist u_mbist (
    .clk              (sample_clk),
    .rst_n            (sample_reset_n),
    .test_scan_en     (test_scan_en),
    .test_mbist_en    (test_mbist_en),
    .mbist_start      (mbist_start),
    .readout_idle     (readout_idle),
    .readout_hold     (readout_hold),
    .busy             (mbist_busy),
    .start_hold       (mbist_start_hold),
    .active           (mbist_active),
    .flush            (flush),
    .bist_hold        (bist_hold),
    .lane_bist_en     (lane_bist_en),
    .lane_bist_men    (lane_bist_men),
    .lane_bist_wen    (lane_bist_wen),
    .lane_bist_ren    (lane_bist_ren),
    .lane_bist_addr   (lane_bist_addr),
    .lane_bist_din    (lane_bist_din),
    .lane_a_bist_rdata(bist_rdata_a),
    .lane_b_bist_rdata(bist_rdata_b),
    .queue_bist_en    (queue_bist_en),
    .queue_bist_men   (queue_bist_men),
    .queue_bist_wen   (queue_bist_wen),
    .queue_bist_ren   (queue_bist_ren),
    .queue_bist_addr  (queue_bist_addr),
    .queue_bist_din   (queue_bist_din),
    .queue_bist_rdata (queue_bist_rdata),
    .done             (test_mbist_done),
    .fail             (test_mbist_fail),
    .result           (mbist_result)
  );

endmodule
