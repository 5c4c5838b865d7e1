// Razorbill-SCE top level

module razorbill
  import razorbill_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   link_clk,
  input  logic                   link_rst_n,

  input  logic                   ev_valid,
  output logic                   ev_ready,
  input  logic [63:0]            ev_data,

  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic [SLICE_W-1:0]     m_axis_tdata,
  output logic                   m_axis_tlast,
  output logic [31:0]            m_axis_tuser,

  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,

  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic                          core_quiet_n;
  logic                          core_rst_n;
  logic                          link_arst_n;
  logic                          fifo_rst_n;
  logic                          link_quiet_n;
  logic                          link_rst_n_sync;

  // Ingest
  logic                          core_ready;
  logic                          head_valid;
  logic [63:0]                   head_data;
  logic                          head_pop;
  logic                          hold_ingest;
  logic                          conv_busy;
  logic                          close_request;
  logic                          close_done;
  logic [1:0]                    passes;
  logic [11:0]                   frame_dropped;
  logic [PARTITIONS-1:0]         cfg_valid;
  logic                          cfg_weight;
  logic [11:0]                   cfg_addr;
  logic [31:0]                   cfg_data;
  logic                          insert_valid;
  logic                          insert_ready;
  logic [KEY_W-1:0]              insert_key;
  logic                          insert_done;
  logic [SITE_W-1:0]             insert_site;
  logic                          insert_dropped;
  logic                          insert_busy;
  logic                          update_valid;
  logic [SITE_W-1:0]             update_site;
  logic                          update_polarity;
  logic [2:0]                    update_bin;
  logic [2:0]                    update_fraction;
  logic                          update_busy;

  // Close
  logic                          clear_start;
  logic                          hash_clear_busy;
  logic                          voxel_clear_busy;
  logic [SITE_W:0]               site_count;
  logic                          query_valid;
  logic                          query_ready;
  logic                          query_op;
  logic [KEY_W-1:0]              query_key;
  logic [7:0]                    query_row;
  logic                          answer_valid;
  logic                          answer_hit;
  logic [SITE_W-1:0]             answer_site;
  logic [255:0]                  answer_slots;
  logic                          build_start;
  logic                          build_busy;
  logic                          copy_valid;
  logic [SITE_W-1:0]             copy_site;
  logic                          copy_data_valid;
  logic [SLICE_W-1:0]            copy_data;
  logic [SITE_W-1:0]             copy_row_site;

  // Convolution
  logic                          read_valid;
  logic [SITE_W-1:0]             read_site;
  logic                          read_done;
  logic [127:0]                  read_data;
  logic                          pair_valid;
  logic [SITE_W-1:0]             pair_site;
  logic                          pair_bank;
  logic [3:0]                    pair_kpos;
  logic                          pair_first;
  logic                          pair_last;
  logic [SITE_W-1:0]             pair_center;
  logic                          pair_out_bank;
  logic                          pair_zero_upper;
  logic                          gather_req_valid;
  logic [SITE_W-1:0]             gather_req_site;
  logic                          gather_req_bank;
  logic [PARTITIONS-1:0]         gather_slice_valid;
  logic [ROW_W-1:0]              gather_slice_data;
  logic                          row_valid;
  logic [ROW_W-1:0]              row_data;
  logic [3:0]                    row_kpos;
  logic                          row_first;
  logic                          row_last;
  logic [SITE_W-1:0]             row_site;
  logic                          row_out_bank;
  logic                          row_copy;
  logic [PARTITIONS-1:0]         feat_valid;
  logic [ROW_W-1:0]              feat_data;

  // Output
  logic                          output_room;
  logic                          reserve_valid;
  logic [8:0]                    reserve_x;
  logic [7:0]                    reserve_y;
  logic                          reserve_last;
  logic                          reserve_empty;
  logic [11:0]                   reserve_dropped;
  logic                          result_valid;

  // Memory test
  logic                          bist_request;
  logic                          mbist_sel;
  logic                          mbist_en;
  logic                          mbist_we;
  logic [7:0]                    mbist_addr;
  logic [3:0]                    mbist_pattern;
  logic                          mbist_cmp;
  logic                          mbist_clear;
  logic                          mbist_done;
  logic                          command_sel_q;
  logic                          command_en_q;
  logic                          command_we_q;
  logic [7:0]                    command_addr_q;
  logic [3:0]                    command_pattern_q;
  logic                          command_cmp_q;
  logic                          command_clear_q;
  logic [MACROS-1:0]             bist_fail;
  logic [SCAN_CHAINS-1:0]        chain_out;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk         (clk),
    .arst_n      (rst_n),
    .rst_quiet_n (core_quiet_n),
    .rst_n       (core_rst_n)
  );

  assign link_arst_n = rst_n & link_rst_n;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_fifo_reset (
    .clk         (clk),
    .arst_n      (link_arst_n),
    .rst_quiet_n (),
    .rst_n       (fifo_rst_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  reset_sync u_link_reset (
    .clk         (link_clk),
    .arst_n      (link_arst_n),
    .rst_quiet_n (link_quiet_n),
    .rst_n       (link_rst_n_sync)
  );

  // Event ingest
  event_ingress u_ingress (
    .link_clk     (link_clk),
    .link_quiet_n (link_quiet_n),
    .link_rst_n   (link_rst_n_sync),
    .ev_valid     (ev_valid),
    .ev_ready     (ev_ready),
    .ev_data      (ev_data),
    .clk          (clk),
    .fifo_rst_n   (fifo_rst_n),
    .core_ready   (core_ready),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_pop     (head_pop)
  );

  config_regs u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_pop        (head_pop),
    .hold_ingest     (hold_ingest),
    .conv_busy       (conv_busy),
    .close_request   (close_request),
    .close_done      (close_done),
    .passes          (passes),
    .frame_dropped   (frame_dropped),
    .cfg_valid       (cfg_valid),
    .cfg_weight      (cfg_weight),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .insert_valid    (insert_valid),
    .insert_ready    (insert_ready),
    .insert_key      (insert_key),
    .insert_done     (insert_done),
    .insert_site     (insert_site),
    .insert_dropped  (insert_dropped),
    .insert_busy     (insert_busy),
    .update_valid    (update_valid),
    .update_site     (update_site),
    .update_polarity (update_polarity),
    .update_bin      (update_bin),
    .update_fraction (update_fraction),
    .update_busy     (update_busy)
  );

  coordinate_hash u_hash (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .insert_valid   (insert_valid),
    .insert_ready   (insert_ready),
    .insert_key     (insert_key),
    .insert_done    (insert_done),
    .insert_site    (insert_site),
    .insert_dropped (insert_dropped),
    .insert_busy    (insert_busy),
    .query_valid    (query_valid),
    .query_ready    (query_ready),
    .query_op       (query_op),
    .query_key      (query_key),
    .query_row      (query_row),
    .answer_valid   (answer_valid),
    .answer_hit     (answer_hit),
    .answer_site    (answer_site),
    .answer_slots   (answer_slots),
    .clear_start    (clear_start),
    .clear_busy     (hash_clear_busy),
    .site_count     (site_count),
    .bist_sel       (command_sel_q),
    .bist_en        (command_en_q),
    .bist_we        (command_we_q),
    .bist_addr      (command_addr_q),
    .bist_pattern   (command_pattern_q),
    .bist_cmp       (command_cmp_q),
    .bist_clear     (command_clear_q),
    .bist_fail      (bist_fail[7:0])
  );

  voxel_accumulator u_voxel (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .update_valid    (update_valid),
    .update_site     (update_site),
    .update_polarity (update_polarity),
    .update_bin      (update_bin),
    .update_fraction (update_fraction),
    .update_busy     (update_busy),
    .copy_valid      (copy_valid),
    .copy_site       (copy_site),
    .copy_data_valid (copy_data_valid),
    .copy_data       (copy_data),
    .clear_start     (clear_start),
    .clear_busy      (voxel_clear_busy),
    .bist_sel        (command_sel_q),
    .bist_en         (command_en_q),
    .bist_we         (command_we_q),
    .bist_addr       (command_addr_q),
    .bist_pattern    (command_pattern_q),
    .bist_cmp        (command_cmp_q),
    .bist_clear      (command_clear_q),
    .bist_fail       (bist_fail[11:8])
  );

  // Frame close and convolution
  rulebook_builder u_rulebook (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .build_start  (build_start),
    .build_busy   (build_busy),
    .query_valid  (query_valid),
    .query_ready  (query_ready),
    .query_op     (query_op),
    .query_key    (query_key),
    .query_row    (query_row),
    .answer_valid (answer_valid),
    .answer_hit   (answer_hit),
    .answer_site  (answer_site),
    .answer_slots (answer_slots),
    .read_valid   (read_valid),
    .read_site    (read_site),
    .read_done    (read_done),
    .read_data    (read_data),
    .bist_sel     (command_sel_q),
    .bist_en      (command_en_q),
    .bist_we      (command_we_q),
    .bist_addr    (command_addr_q),
    .bist_pattern (command_pattern_q),
    .bist_cmp     (command_cmp_q),
    .bist_clear   (command_clear_q),
    .bist_fail    (bist_fail[15:12])
  );

  conv_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_hold        (mbist_sel),
    .core_ready       (core_ready),
    .hold_ingest      (hold_ingest),
    .conv_busy        (conv_busy),
    .close_request    (close_request),
    .close_done       (close_done),
    .passes           (passes),
    .frame_dropped    (frame_dropped),
    .site_count       (site_count),
    .clear_start      (clear_start),
    .hash_clear_busy  (hash_clear_busy),
    .voxel_clear_busy (voxel_clear_busy),
    .build_start      (build_start),
    .build_busy       (build_busy),
    .read_valid       (read_valid),
    .read_site        (read_site),
    .read_done        (read_done),
    .read_data        (read_data),
    .copy_valid       (copy_valid),
    .copy_site        (copy_site),
    .copy_data_valid  (copy_data_valid),
    .copy_row_site    (copy_row_site),
    .pair_valid       (pair_valid),
    .pair_site        (pair_site),
    .pair_bank        (pair_bank),
    .pair_kpos        (pair_kpos),
    .pair_first       (pair_first),
    .pair_last        (pair_last),
    .pair_center      (pair_center),
    .pair_out_bank    (pair_out_bank),
    .pair_zero_upper  (pair_zero_upper),
    .feat_valid       (feat_valid[0]),
    .output_room      (output_room),
    .reserve_valid    (reserve_valid),
    .reserve_x        (reserve_x),
    .reserve_y        (reserve_y),
    .reserve_last     (reserve_last),
    .reserve_empty    (reserve_empty),
    .reserve_dropped  (reserve_dropped),
    .result_valid     (result_valid)
  );

  feature_gather u_gather (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .pair_valid         (pair_valid),
    .pair_site          (pair_site),
    .pair_bank          (pair_bank),
    .pair_kpos          (pair_kpos),
    .pair_first         (pair_first),
    .pair_last          (pair_last),
    .pair_center        (pair_center),
    .pair_out_bank      (pair_out_bank),
    .pair_zero_upper    (pair_zero_upper),
    .copy_valid         (copy_data_valid),
    .copy_site          (copy_row_site),
    .copy_data          (copy_data),
    .gather_req_valid   (gather_req_valid),
    .gather_req_site    (gather_req_site),
    .gather_req_bank    (gather_req_bank),
    .gather_slice_valid (gather_slice_valid),
    .gather_slice_data  (gather_slice_data),
    .row_valid          (row_valid),
    .row_data           (row_data),
    .row_kpos           (row_kpos),
    .row_first          (row_first),
    .row_last           (row_last),
    .row_site           (row_site),
    .row_out_bank       (row_out_bank),
    .row_copy           (row_copy)
  );

  output_stream u_output (
    .clk             (clk),
    .rst_quiet_n     (core_quiet_n),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .hold            (mbist_sel),
    .room            (output_room),
    .reserve_valid   (reserve_valid),
    .reserve_x       (reserve_x),
    .reserve_y       (reserve_y),
    .reserve_last    (reserve_last),
    .reserve_empty   (reserve_empty),
    .reserve_dropped (reserve_dropped),
    .result_valid    (result_valid),
    .result_data     (feat_data),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser)
  );

  // Convolution partitions
  conv_partition u_partition0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .gather_req_valid   (gather_req_valid),
    .gather_req_site    (gather_req_site),
    .gather_req_bank    (gather_req_bank),
    .gather_slice_valid (gather_slice_valid[0]),
    .gather_slice_data  (gather_slice_data[0*SLICE_W +: SLICE_W]),
    .row_valid          (row_valid),
    .row_data           (row_data),
    .row_kpos           (row_kpos),
    .row_first          (row_first),
    .row_last           (row_last),
    .row_site           (row_site),
    .row_out_bank       (row_out_bank),
    .row_copy           (row_copy),
    .feat_valid         (feat_valid[0]),
    .feat_data          (feat_data[0*SLICE_W +: SLICE_W]),
    .cfg_valid          (cfg_valid[0]),
    .cfg_weight         (cfg_weight),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .bist_sel           (mbist_sel),
    .bist_en            (mbist_en),
    .bist_we            (mbist_we),
    .bist_addr          (mbist_addr),
    .bist_pattern       (mbist_pattern),
    .bist_cmp           (mbist_cmp),
    .bist_clear         (mbist_clear),
    .bist_fail          (bist_fail[TOP_MACROS + 0*PART_MACROS +: PART_MACROS]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[TOP_CHAINS + 0*PART_CHAINS +: PART_CHAINS]),
    .scan_out           (chain_out[TOP_CHAINS + 0*PART_CHAINS +: PART_CHAINS])
  );

  conv_partition u_partition1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .gather_req_valid   (gather_req_valid),
    .gather_req_site    (gather_req_site),
    .gather_req_bank    (gather_req_bank),
    .gather_slice_valid (gather_slice_valid[1]),
    .gather_slice_data  (gather_slice_data[1*SLICE_W +: SLICE_W]),
    .row_valid          (row_valid),
    .row_data           (row_data),
    .row_kpos           (row_kpos),
    .row_first          (row_first),
    .row_last           (row_last),
    .row_site           (row_site),
    .row_out_bank       (row_out_bank),
    .row_copy           (1'b0),
    .feat_valid         (feat_valid[1]),
    .feat_data          (feat_data[1*SLICE_W +: SLICE_W]),
    .cfg_valid          (cfg_valid[1]),
    .cfg_weight         (cfg_weight),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .bist_sel           (mbist_sel),
    .bist_en            (mbist_en),
    .bist_we            (mbist_we),
    .bist_addr          (mbist_addr),
    .bist_pattern       (mbist_pattern),
    .bist_cmp           (mbist_cmp),
    .bist_clear         (mbist_clear),
    .bist_fail          (bist_fail[TOP_MACROS + 1*PART_MACROS +: PART_MACROS]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[TOP_CHAINS + 1*PART_CHAINS +: PART_CHAINS]),
    .scan_out           (chain_out[TOP_CHAINS + 1*PART_CHAINS +: PART_CHAINS])
  );

  conv_partition u_partition2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .gather_req_valid   (gather_req_valid),
    .gather_req_site    (gather_req_site),
    .gather_req_bank    (gather_req_bank),
    .gather_slice_valid (gather_slice_valid[2]),
    .gather_slice_data  (gather_slice_data[2*SLICE_W +: SLICE_W]),
    .row_valid          (row_valid),
    .row_data           (row_data),
    .row_kpos           (row_kpos),
    .row_first          (row_first),
    .row_last           (row_last),
    .row_site           (row_site),
    .row_out_bank       (row_out_bank),
    .row_copy           (1'b0),
    .feat_valid         (feat_valid[2]),
    .feat_data          (feat_data[2*SLICE_W +: SLICE_W]),
    .cfg_valid          (cfg_valid[2]),
    .cfg_weight         (cfg_weight),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .bist_sel           (mbist_sel),
    .bist_en            (mbist_en),
    .bist_we            (mbist_we),
    .bist_addr          (mbist_addr),
    .bist_pattern       (mbist_pattern),
    .bist_cmp           (mbist_cmp),
    .bist_clear         (mbist_clear),
    .bist_fail          (bist_fail[TOP_MACROS + 2*PART_MACROS +: PART_MACROS]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[TOP_CHAINS + 2*PART_CHAINS +: PART_CHAINS]),
    .scan_out           (chain_out[TOP_CHAINS + 2*PART_CHAINS +: PART_CHAINS])
  );

  conv_partition u_partition3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .gather_req_valid   (gather_req_valid),
    .gather_req_site    (gather_req_site),
    .gather_req_bank    (gather_req_bank),
    .gather_slice_valid (gather_slice_valid[3]),
    .gather_slice_data  (gather_slice_data[3*SLICE_W +: SLICE_W]),
    .row_valid          (row_valid),
    .row_data           (row_data),
    .row_kpos           (row_kpos),
    .row_first          (row_first),
    .row_last           (row_last),
    .row_site           (row_site),
    .row_out_bank       (row_out_bank),
    .row_copy           (1'b0),
    .feat_valid         (feat_valid[3]),
    .feat_data          (feat_data[3*SLICE_W +: SLICE_W]),
    .cfg_valid          (cfg_valid[3]),
    .cfg_weight         (cfg_weight),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .bist_sel           (mbist_sel),
    .bist_en            (mbist_en),
    .bist_we            (mbist_we),
    .bist_addr          (mbist_addr),
    .bist_pattern       (mbist_pattern),
    .bist_cmp           (mbist_cmp),
    .bist_clear         (mbist_clear),
    .bist_fail          (bist_fail[TOP_MACROS + 3*PART_MACROS +: PART_MACROS]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[TOP_CHAINS + 3*PART_CHAINS +: PART_CHAINS]),
    .scan_out           (chain_out[TOP_CHAINS + 3*PART_CHAINS +: PART_CHAINS])
  );

  // Memory test
  jtag_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_request (bist_request),
    .bist_done    (mbist_done),
    .bist_fail    (bist_fail)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  mbist_controller u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bist_request (bist_request),
    .bist_sel     (mbist_sel),
    .bist_en      (mbist_en),
    .bist_we      (mbist_we),
    .bist_addr    (mbist_addr),
    .bist_pattern (mbist_pattern),
    .bist_cmp     (mbist_cmp),
    .bist_clear   (mbist_clear),
    .bist_busy    (),
    .bist_done    (mbist_done)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Stage the command for the top macros. The partitions take it
  // unregistered and stage it at their ports, so every macro sees the same
  // depth.
  always_ff @(posedge clk) begin
    command_sel_q <= mbist_sel;
    command_en_q <= mbist_en;
    command_we_q <= mbist_we;
    command_addr_q <= mbist_addr;
    command_pattern_q <= mbist_pattern;
    command_cmp_q <= mbist_cmp;
    command_clear_q <= mbist_clear;
  end

  // Gate the scan outputs. The top chains are stitched in the layout.
  assign chain_out[TOP_CHAINS-1:0] = '0;
  assign scan_out = chain_out & {SCAN_CHAINS{test_mode}};

  // Partitions run in lockstep
  always_ff @(posedge clk) begin
    if (core_rst_n)
      assert (feat_valid == {PARTITIONS{feat_valid[0]}});
  end

endmodule
