// Trumpeter-BPU: branch prediction and instruction prefetch front end
module trumpeter_bpu
  import bpu_pkg::*;
#(
  parameter int FTQ_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // Queue output
  output logic         fetch_q_valid,
  input  logic         fetch_q_ready,
  output logic [111:0] fetch_q_data,

  // Predecode fill
  input  logic         fetch_fill_valid,
  output logic         fetch_fill_ready,
  input  logic [95:0]  fetch_fill_data,

  // Tag probe
  output logic         fetch_probe_valid,
  input  logic         fetch_probe_ready,
  output logic [41:0]  fetch_probe_addr,
  input  logic         fetch_probe_resp_valid,
  input  logic         fetch_probe_hit,

  // Redirect
  input  logic         be_redirect_valid,
  input  logic [63:0]  be_redirect_data,

  // Training
  input  logic         be_train_valid,
  output logic         be_train_ready,
  input  logic [127:0] be_train_data,

  // L2 prefetch
  output logic         l2_pf_valid,
  output logic [47:0]  l2_pf_req,
  input  logic         l2_pf_credit,

  // Configuration ring
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic core_rst_n;
  logic ring_core_rst_n;

  bpu_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  bpu_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_core_rst_n)
  );

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // Configuration ring and crossing
  config_t ring_config;
  config_t cfg;
  logic [63:0] ring_status;
  logic stat_hit;
  logic stat_miss;
  logic stat_fill;
  logic stat_redirect;

  bpu_ring_node u_ring_node (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_core_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_config (ring_config),
    .ring_status (ring_status)
  );

  bpu_config_sync u_config_sync (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_core_rst_n),
    .ring_config   (ring_config),
    .ring_status   (ring_status),
    .cfg           (cfg),
    .stat_hit      (stat_hit),
    .stat_miss     (stat_miss),
    .stat_fill     (stat_fill),
    .stat_redirect (stat_redirect)
  );

  // Macros
  logic [3:0] btb_ce;
  logic [3:0] btb_we;
  logic [3:0][7:0] btb_addr;
  logic [3:0][63:0] btb_wdata;
  logic [3:0][63:0] btb_rdata;
  logic [3:0] counter_ce;
  logic [3:0] counter_we;
  logic [3:0][7:0] counter_addr;
  logic [3:0][63:0] counter_wdata;
  logic [3:0][63:0] counter_rdata;
  logic [7:0] l2_ce;
  logic [7:0] l2_we;
  logic [7:0][7:0] l2_addr;
  logic [7:0][127:0] l2_wdata;
  logic [7:0][127:0] l2_rdata;

  bpu_sram_256x64 u_l1_way0 (.clk(clk), .ce(btb_ce[0]), .we(btb_we[0]), .addr(btb_addr[0]), .wdata(btb_wdata[0]), .rdata(btb_rdata[0]));
  bpu_sram_256x64 u_l1_way1 (.clk(clk), .ce(btb_ce[1]), .we(btb_we[1]), .addr(btb_addr[1]), .wdata(btb_wdata[1]), .rdata(btb_rdata[1]));
  bpu_sram_256x64 u_l1_way2 (.clk(clk), .ce(btb_ce[2]), .we(btb_we[2]), .addr(btb_addr[2]), .wdata(btb_wdata[2]), .rdata(btb_rdata[2]));
  bpu_sram_256x64 u_l1_way3 (.clk(clk), .ce(btb_ce[3]), .we(btb_we[3]), .addr(btb_addr[3]), .wdata(btb_wdata[3]), .rdata(btb_rdata[3]));

  bpu_sram_256x64 u_counter0 (.clk(clk), .ce(counter_ce[0]), .we(counter_we[0]), .addr(counter_addr[0]), .wdata(counter_wdata[0]), .rdata(counter_rdata[0]));
  bpu_sram_256x64 u_counter1 (.clk(clk), .ce(counter_ce[1]), .we(counter_we[1]), .addr(counter_addr[1]), .wdata(counter_wdata[1]), .rdata(counter_rdata[1]));
  bpu_sram_256x64 u_counter2 (.clk(clk), .ce(counter_ce[2]), .we(counter_we[2]), .addr(counter_addr[2]), .wdata(counter_wdata[2]), .rdata(counter_rdata[2]));
  bpu_sram_256x64 u_counter3 (.clk(clk), .ce(counter_ce[3]), .we(counter_we[3]), .addr(counter_addr[3]), .wdata(counter_wdata[3]), .rdata(counter_rdata[3]));

  bpu_sram_256x128 u_l2_way0 (.clk(clk), .ce(l2_ce[0]), .we(l2_we[0]), .addr(l2_addr[0]), .wdata(l2_wdata[0]), .rdata(l2_rdata[0]));
  bpu_sram_256x128 u_l2_way1 (.clk(clk), .ce(l2_ce[1]), .we(l2_we[1]), .addr(l2_addr[1]), .wdata(l2_wdata[1]), .rdata(l2_rdata[1]));
  bpu_sram_256x128 u_l2_way2 (.clk(clk), .ce(l2_ce[2]), .we(l2_we[2]), .addr(l2_addr[2]), .wdata(l2_wdata[2]), .rdata(l2_rdata[2]));
  bpu_sram_256x128 u_l2_way3 (.clk(clk), .ce(l2_ce[3]), .we(l2_we[3]), .addr(l2_addr[3]), .wdata(l2_wdata[3]), .rdata(l2_rdata[3]));
  bpu_sram_256x128 u_l2_way4 (.clk(clk), .ce(l2_ce[4]), .we(l2_we[4]), .addr(l2_addr[4]), .wdata(l2_wdata[4]), .rdata(l2_rdata[4]));
  bpu_sram_256x128 u_l2_way5 (.clk(clk), .ce(l2_ce[5]), .we(l2_we[5]), .addr(l2_addr[5]), .wdata(l2_wdata[5]), .rdata(l2_rdata[5]));
  bpu_sram_256x128 u_l2_way6 (.clk(clk), .ce(l2_ce[6]), .we(l2_we[6]), .addr(l2_addr[6]), .wdata(l2_wdata[6]), .rdata(l2_rdata[6]));
  bpu_sram_256x128 u_l2_way7 (.clk(clk), .ce(l2_ce[7]), .we(l2_we[7]), .addr(l2_addr[7]), .wdata(l2_wdata[7]), .rdata(l2_rdata[7]));

  // Arbiter
  logic init_busy;
  logic lookup_req;
  logic [7:0] lookup_set;
  logic [7:0] lookup_row;
  logic lookup_grant;
  logic l2_req;
  logic [7:0] l2_row;
  logic l2_grant;
  logic [3:0] refill_valid;
  logic [7:0] refill_set;
  btb_entry_t [3:0] refill_entry;
  logic fill_req;
  logic [LINE_W-1:0] fill_line;
  logic [SLOT_W-1:0] fill_slot;
  logic [2:0] fill_kind;
  logic [TARGET_W-1:0] fill_target;
  logic fill_full;
  logic fill_done;
  logic insert_req;
  logic [LINE_W-1:0] insert_line;
  logic [SLOT_W-1:0] insert_slot;
  logic [2:0] insert_kind;
  logic [TARGET_W-1:0] insert_target;
  logic counter_req;
  logic [1:0] counter_bank;
  logic [7:0] counter_row;
  logic [4:0] counter_column;
  logic counter_taken;
  logic update_steal;
  logic update_done;

  bpu_sram_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .init_busy      (init_busy),
    .lookup_req     (lookup_req),
    .lookup_set     (lookup_set),
    .lookup_row     (lookup_row),
    .lookup_grant   (lookup_grant),
    .l2_req         (l2_req),
    .l2_row         (l2_row),
    .l2_grant       (l2_grant),
    .refill_valid   (refill_valid),
    .refill_set     (refill_set),
    .refill_entry   (refill_entry),
    .fill_req       (fill_req),
    .fill_line      (fill_line),
    .fill_slot      (fill_slot),
    .fill_kind      (fill_kind),
    .fill_target    (fill_target),
    .fill_full      (fill_full),
    .fill_done      (fill_done),
    .insert_req     (insert_req),
    .insert_line    (insert_line),
    .insert_slot    (insert_slot),
    .insert_kind    (insert_kind),
    .insert_target  (insert_target),
    .counter_req    (counter_req),
    .counter_bank   (counter_bank),
    .counter_row    (counter_row),
    .counter_column (counter_column),
    .counter_taken  (counter_taken),
    .update_steal   (update_steal),
    .update_done    (update_done),
    .btb_ce         (btb_ce),
    .btb_we         (btb_we),
    .btb_addr       (btb_addr),
    .btb_wdata      (btb_wdata),
    .counter_ce     (counter_ce),
    .counter_we     (counter_we),
    .counter_addr   (counter_addr),
    .counter_wdata  (counter_wdata),
    .counter_rdata  (counter_rdata),
    .l2_ce          (l2_ce),
    .l2_we          (l2_we),
    .l2_addr        (l2_addr),
    .l2_wdata       (l2_wdata),
    .l2_rdata       (l2_rdata)
  );

  // Lookup pipeline
  logic ftq_wr_valid;
  queue_entry_t ftq_wr_entry;
  logic [5:0] ftq_free;
  logic ftq_flush;
  logic l2_start;
  logic [PC_W-1:0] l2_start_address;
  logic l2_start_first;
  logic l2_start_refill;
  logic [3:0][1:0] l2_start_counters;
  logic l2_kill;
  logic l2_entry_valid;
  queue_entry_t l2_entry;
  logic l2_resume_valid;
  logic [PC_W-1:0] l2_resume_address;
  logic l2_resume_use_ras;
  logic l2_resume_push;
  logic l2_resume_pop;
  logic [LINE_W-1:0] l2_resume_line;
  logic [SLOT_W-1:0] l2_resume_slot;
  logic [LINE_W-1:0] l2_resume_next_line;
  logic l2_resume_shift;
  logic l2_resume_shift_in;
  logic waiting;
  logic [LINE_W-1:0] wait_line;
  logic [EPOCH_W-1:0] wait_epoch;
  logic fill_restart;

  bpu_lookup u_lookup (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cfg                (cfg),
    .init_busy          (init_busy),
    .be_redirect_valid  (be_redirect_valid),
    .be_redirect_data   (be_redirect_data),
    .ftq_free           (ftq_free),
    .ftq_wr_valid       (ftq_wr_valid),
    .ftq_wr_entry       (ftq_wr_entry),
    .ftq_flush          (ftq_flush),
    .lookup_req         (lookup_req),
    .lookup_set         (lookup_set),
    .lookup_row         (lookup_row),
    .lookup_grant       (lookup_grant),
    .btb_rdata          (btb_rdata),
    .counter_rdata      (counter_rdata),
    .l2_start           (l2_start),
    .l2_start_address   (l2_start_address),
    .l2_start_first     (l2_start_first),
    .l2_start_refill    (l2_start_refill),
    .l2_start_counters  (l2_start_counters),
    .l2_kill            (l2_kill),
    .l2_entry_valid     (l2_entry_valid),
    .l2_entry           (l2_entry),
    .l2_resume_valid    (l2_resume_valid),
    .l2_resume_address  (l2_resume_address),
    .l2_resume_use_ras  (l2_resume_use_ras),
    .l2_resume_push     (l2_resume_push),
    .l2_resume_pop      (l2_resume_pop),
    .l2_resume_line     (l2_resume_line),
    .l2_resume_slot     (l2_resume_slot),
    .l2_resume_next_line (l2_resume_next_line),
    .l2_resume_shift    (l2_resume_shift),
    .l2_resume_shift_in (l2_resume_shift_in),
    .waiting            (waiting),
    .wait_line          (wait_line),
    .wait_epoch         (wait_epoch),
    .fill_restart       (fill_restart),
    .stat_hit           (stat_hit),
    .stat_miss          (stat_miss),
    .stat_redirect      (stat_redirect)
  );

  bpu_l2_lookup u_l2_lookup (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .kill            (l2_kill),
    .start           (l2_start),
    .start_address   (l2_start_address),
    .start_first     (l2_start_first),
    .start_refill    (l2_start_refill),
    .start_counters  (l2_start_counters),
    .l2_req          (l2_req),
    .l2_row          (l2_row),
    .l2_grant        (l2_grant),
    .l2_rdata        (l2_rdata),
    .entry_valid     (l2_entry_valid),
    .entry           (l2_entry),
    .resume_valid    (l2_resume_valid),
    .resume_address  (l2_resume_address),
    .resume_use_ras  (l2_resume_use_ras),
    .resume_push     (l2_resume_push),
    .resume_pop      (l2_resume_pop),
    .resume_line     (l2_resume_line),
    .resume_slot     (l2_resume_slot),
    .resume_next_line (l2_resume_next_line),
    .resume_shift    (l2_resume_shift),
    .resume_shift_in (l2_resume_shift_in),
    .refill_valid    (refill_valid),
    .refill_set      (refill_set),
    .refill_entry    (refill_entry)
  );

  bpu_fill u_fill (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .ftq_flush        (ftq_flush),
    .fetch_fill_valid (fetch_fill_valid),
    .fetch_fill_ready (fetch_fill_ready),
    .fetch_fill_data  (fetch_fill_data),
    .waiting          (waiting),
    .wait_line        (wait_line),
    .wait_epoch       (wait_epoch),
    .fill_req         (fill_req),
    .fill_line        (fill_line),
    .fill_slot        (fill_slot),
    .fill_kind        (fill_kind),
    .fill_target      (fill_target),
    .fill_done        (fill_done),
    .fill_full        (fill_full),
    .fill_restart     (fill_restart),
    .stat_fill        (stat_fill)
  );

  bpu_update u_update (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_busy      (init_busy),
    .be_train_valid (be_train_valid),
    .be_train_ready (be_train_ready),
    .be_train_data  (be_train_data),
    .insert_req     (insert_req),
    .insert_line    (insert_line),
    .insert_slot    (insert_slot),
    .insert_kind    (insert_kind),
    .insert_target  (insert_target),
    .counter_req    (counter_req),
    .counter_bank   (counter_bank),
    .counter_row    (counter_row),
    .counter_column (counter_column),
    .counter_taken  (counter_taken),
    .update_done    (update_done),
    .update_steal   (update_steal)
  );

  // Queue, scanner and prefetch filter
  logic queue_take;
  logic [5:0] queue_live;
  logic queue_out_valid;
  logic [4:0] queue_restart;
  logic [4:0] probe_index;
  logic [41:0] probe_line;
  logic [4:0] miss_index;
  logic [41:0] miss_line;
  logic hold_valid;
  logic [4:0] hold_index;
  logic [41:0] filter_line;
  logic filter_hit;
  logic filter_insert;
  logic [41:0] filter_insert_line;

  bpu_ftq #(
    .DEPTH (FTQ_DEPTH)
  ) u_ftq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ftq_wr_valid    (ftq_wr_valid),
    .ftq_wr_entry    (ftq_wr_entry),
    .ftq_free        (ftq_free),
    .ftq_flush       (ftq_flush),
    .fetch_q_valid   (fetch_q_valid),
    .fetch_q_ready   (fetch_q_ready),
    .fetch_q_data    (fetch_q_data),
    .queue_take      (queue_take),
    .queue_live      (queue_live),
    .queue_out_valid (queue_out_valid),
    .queue_restart   (queue_restart),
    .probe_index     (probe_index),
    .probe_line      (probe_line),
    .miss_index      (miss_index),
    .miss_line       (miss_line),
    .hold_valid      (hold_valid),
    .hold_index      (hold_index)
  );

  bpu_scanner #(
    .DEPTH (FTQ_DEPTH)
  ) u_scanner (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .cfg                    (cfg),
    .ftq_flush              (ftq_flush),
    .queue_take             (queue_take),
    .queue_live             (queue_live),
    .queue_out_valid        (queue_out_valid),
    .queue_restart          (queue_restart),
    .probe_index            (probe_index),
    .probe_line             (probe_line),
    .miss_index             (miss_index),
    .miss_line              (miss_line),
    .hold_valid             (hold_valid),
    .hold_index             (hold_index),
    .fetch_probe_valid      (fetch_probe_valid),
    .fetch_probe_ready      (fetch_probe_ready),
    .fetch_probe_addr       (fetch_probe_addr),
    .fetch_probe_resp_valid (fetch_probe_resp_valid),
    .fetch_probe_hit        (fetch_probe_hit),
    .filter_line            (filter_line),
    .filter_hit             (filter_hit),
    .filter_insert          (filter_insert),
    .filter_insert_line     (filter_insert_line),
    .l2_pf_valid            (l2_pf_valid),
    .l2_pf_req              (l2_pf_req),
    .l2_pf_credit           (l2_pf_credit)
  );

  bpu_pf_filter u_pf_filter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .lookup_line  (filter_line),
    .lookup_hit   (filter_hit),
    .insert_valid (filter_insert),
    .insert_line  (filter_insert_line)
  );

endmodule
