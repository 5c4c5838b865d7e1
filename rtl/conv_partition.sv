// Convolution partition

module conv_partition
  import razorbill_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   gather_req_valid,
  input  logic [SITE_W-1:0]      gather_req_site,
  input  logic                   gather_req_bank,
  output logic                   gather_slice_valid,
  output logic [SLICE_W-1:0]     gather_slice_data,

  input  logic                   row_valid,
  input  logic [ROW_W-1:0]       row_data,
  input  logic [3:0]             row_kpos,
  input  logic                   row_first,
  input  logic                   row_last,
  input  logic [SITE_W-1:0]      row_site,
  input  logic                   row_out_bank,
  input  logic                   row_copy,

  output logic                   feat_valid,
  output logic [SLICE_W-1:0]     feat_data,

  input  logic                   cfg_valid,
  input  logic                   cfg_weight,
  input  logic [11:0]            cfg_addr,
  input  logic [31:0]            cfg_data,

  input  logic                   bist_sel,
  input  logic                   bist_en,
  input  logic                   bist_we,
  input  logic [7:0]             bist_addr,
  input  logic [3:0]             bist_pattern,
  input  logic                   bist_cmp,
  input  logic                   bist_clear,
  output logic [PART_MACROS-1:0] bist_fail,

  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  localparam int OUTPUTS = CHANNELS / PARTITIONS;
  localparam int RESULT_W = ACC_W - 1;

  logic                         command_sel;
  logic                         command_enable;
  logic                         command_write;
  logic [7:0]                   command_addr;
  logic [3:0]                   command_pattern;
  logic                         command_compare;
  logic                         command_clear;
  logic [PART_MACROS-1:0]       macro_fail;

  logic                         weight_config_valid;
  logic [11:0]                  config_addr;
  logic [31:0]                  config_data;
  logic [3:0]                   weight_read;
  logic [7:0]                   weight_read_addr;
  logic [3:0][SLICE_W-1:0]      weight;

  logic [ROW_W-1:0]             operand_row;
  logic                         operand_load;
  logic                         operand_shift;
  logic                         product_enable;
  logic                         product_phase;
  logic                         accumulate;
  logic                         accumulate_clear;
  logic                         result_load;
  logic [OUTPUTS-1:0][RESULT_W-1:0] result;

  logic                         scale_load;
  logic                         output_load;
  logic [OUTPUTS-1:0][7:0]      scale;
  logic [OUTPUTS-1:0][4:0]      shift;
  logic [SLICE_W-1:0]           feature;

  logic                         gather_valid;
  logic                         gather_bank;
  logic [SITE_W-1:0]            gather_site;
  logic [SLICE_W-1:0]           read_data;
  logic                         result_valid;
  logic                         result_bank;
  logic [SITE_W-1:0]            result_site;
  logic                         copy_valid;
  logic                         copy_bank;
  logic [SITE_W-1:0]            copy_site;
  logic [SLICE_W-1:0]           copy_data;

  partition_control u_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .gather_req_valid    (gather_req_valid),
    .gather_req_site     (gather_req_site),
    .gather_req_bank     (gather_req_bank),
    .gather_slice_valid  (gather_slice_valid),
    .gather_slice_data   (gather_slice_data),
    .row_valid           (row_valid),
    .row_data            (row_data),
    .row_kpos            (row_kpos),
    .row_first           (row_first),
    .row_last            (row_last),
    .row_site            (row_site),
    .row_out_bank        (row_out_bank),
    .row_copy            (row_copy),
    .feat_valid          (feat_valid),
    .cfg_valid           (cfg_valid),
    .cfg_weight          (cfg_weight),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .bist_sel            (bist_sel),
    .bist_en             (bist_en),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_pattern        (bist_pattern),
    .bist_cmp            (bist_cmp),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail),
    .command_sel         (command_sel),
    .command_enable      (command_enable),
    .command_write       (command_write),
    .command_addr        (command_addr),
    .command_pattern     (command_pattern),
    .command_compare     (command_compare),
    .command_clear       (command_clear),
    .macro_fail          (macro_fail),
    .weight_config_valid (weight_config_valid),
    .config_addr         (config_addr),
    .config_data         (config_data),
    .weight_read         (weight_read),
    .weight_read_addr    (weight_read_addr),
    .operand_row         (operand_row),
    .operand_load        (operand_load),
    .operand_shift       (operand_shift),
    .product_enable      (product_enable),
    .product_phase       (product_phase),
    .accumulate          (accumulate),
    .accumulate_clear    (accumulate_clear),
    .result_load         (result_load),
    .scale_load          (scale_load),
    .output_load         (output_load),
    .scale               (scale),
    .shift               (shift),
    .gather_valid        (gather_valid),
    .gather_bank         (gather_bank),
    .gather_site         (gather_site),
    .read_data           (read_data),
    .result_valid        (result_valid),
    .result_bank         (result_bank),
    .result_site         (result_site),
    .copy_valid          (copy_valid),
    .copy_bank           (copy_bank),
    .copy_site           (copy_site),
    .copy_data           (copy_data)
  );

  weight_store u_weights (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .config_valid (weight_config_valid),
    .config_addr  (config_addr),
    .config_data  (config_data),
    .read_enable  (weight_read),
    .read_addr    (weight_read_addr),
    .weight       (weight),
    .bist_sel     (command_sel),
    .bist_en      (command_enable),
    .bist_we      (command_write),
    .bist_addr    (command_addr),
    .bist_pattern (command_pattern),
    .bist_cmp     (command_compare),
    .bist_clear   (command_clear),
    .bist_fail    (macro_fail[3:0])
  );

  mac_array u_lanes (
    .clk              (clk),
    .scan_en          (scan_en),
    .row              (operand_row),
    .weight           (weight),
    .operand_load     (operand_load),
    .operand_shift    (operand_shift),
    .product_enable   (product_enable),
    .product_phase    (product_phase),
    .accumulate       (accumulate),
    .accumulate_clear (accumulate_clear),
    .result_load      (result_load),
    .result           (result)
  );

  requantize u_requantize (
    .clk         (clk),
    .scan_en     (scan_en),
    .acc         (result),
    .scale       (scale),
    .shift       (shift),
    .scale_load  (scale_load),
    .output_load (output_load),
    .feature     (feature)
  );

  feature_store u_features (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .gather_valid (gather_valid),
    .gather_bank  (gather_bank),
    .gather_site  (gather_site),
    .read_data    (read_data),
    .result_valid (result_valid),
    .result_bank  (result_bank),
    .result_site  (result_site),
    .result_data  (feature),
    .copy_valid   (copy_valid),
    .copy_bank    (copy_bank),
    .copy_site    (copy_site),
    .copy_data    (copy_data),
    .bist_sel     (command_sel),
    .bist_en      (command_enable),
    .bist_we      (command_write),
    .bist_addr    (command_addr),
    .bist_pattern (command_pattern),
    .bist_cmp     (command_compare),
    .bist_clear   (command_clear),
    .bist_fail    (macro_fail[11:4])
  );

  // The requantize output register drives the port
  assign feat_data = feature;

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
