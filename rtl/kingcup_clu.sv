// Kingcup-CLU top level
module kingcup_clu #(
  parameter int KEY_DIMS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hit_valid,
  input  logic [1:0]  hit_type,
  input  logic [63:0] hit_data,
  output logic        asg_valid,
  output logic [63:0] asg_data,
  output logic        clu_valid,
  output logic [71:0] clu_data,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Registered reset for everything between the port registers
  logic rst_n_q;

  always_ff @(posedge clk)
    rst_n_q <= rst_n;

  // Chains are stitched in layout
  assign scan_out = 8'd0;

  // Link and configuration
  logic        rx_valid;
  logic [1:0]  rx_type;
  logic [63:0] rx_data;
  logic        rx_accept;
  logic        word_hit;
  logic        word_end;
  logic        word_last;
  logic [63:0] word_data;
  logic [7:0]  word_event;
  logic [6:0]  word_index;
  logic        word_link_error;
  logic        word_cfg_query;
  logic        word_cfg_weight;
  logic        word_cfg_commit;
  logic        word_region_write;
  logic [3:0]  word_embed_shift;
  logic [3:0]  word_key_shift;
  logic [3:0]  word_score_shift;
  logic [7:0]  word_threshold;

  link_rx u_link_rx (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_n_q         (rst_n_q),
    .test_enable     (scan_en),
    .hit_valid       (hit_valid),
    .hit_type        (hit_type),
    .hit_data        (hit_data),
    .rx_valid        (rx_valid),
    .rx_type         (rx_type),
    .rx_data         (rx_data),
    .rx_accept       (rx_accept),
    .word_hit        (word_hit),
    .word_end        (word_end),
    .word_last       (word_last),
    .word_data       (word_data),
    .word_event      (word_event),
    .word_index      (word_index),
    .word_link_error (word_link_error)
  );

  config_unit u_config (
    .clk               (clk),
    .rst_n_q           (rst_n_q),
    .test_enable       (scan_en),
    .rx_valid          (rx_valid),
    .rx_type           (rx_type),
    .rx_data           (rx_data),
    .rx_accept         (rx_accept),
    .word_cfg_query    (word_cfg_query),
    .word_cfg_weight   (word_cfg_weight),
    .word_cfg_commit   (word_cfg_commit),
    .word_region_write (word_region_write),
    .word_embed_shift  (word_embed_shift),
    .word_key_shift    (word_key_shift),
    .word_score_shift  (word_score_shift),
    .word_threshold    (word_threshold)
  );

  // Weight memory and weight fetch
  logic         weight_enable;
  logic         weight_write;
  logic [5:0]   weight_address;
  logic [255:0] weight_write_data;
  logic [255:0] weight_read_data;
  logic         stage3_hit;
  logic         stage3_config;
  logic         stage3_commit;
  logic [31:0]  stage3_payload;
  logic [5:0]   stage3_address;
  logic [2:0]   stage3_lane;
  logic [3:0]   stage3_region;
  logic [3:0]   stage3_embed_shift;
  logic [3:0]   stage3_key_shift;
  logic [3:0]   stage3_score_shift;
  logic [7:0]   stage3_threshold;
  logic [127:0] embed_weight;
  logic [63:0]  embed_bias;
  logic [255:0] key_weight;
  logic [63:0]  key_bias;

  sram_64x256 u_weight_mem (
    .clk        (clk),
    .enable     (weight_enable),
    .write      (weight_write),
    .address    (weight_address),
    .write_data (weight_write_data),
    .read_data  (weight_read_data)
  );

  weight_fetch u_weight_fetch (
    .clk                (clk),
    .rst_n_q            (rst_n_q),
    .test_enable        (scan_en),
    .word_hit           (word_hit),
    .word_cfg_query     (word_cfg_query),
    .word_cfg_weight    (word_cfg_weight),
    .word_cfg_commit    (word_cfg_commit),
    .word_data          (word_data),
    .word_embed_shift   (word_embed_shift),
    .word_key_shift     (word_key_shift),
    .word_score_shift   (word_score_shift),
    .word_threshold     (word_threshold),
    .weight_enable      (weight_enable),
    .weight_write       (weight_write),
    .weight_address     (weight_address),
    .weight_write_data  (weight_write_data),
    .weight_read_data   (weight_read_data),
    .stage3_hit         (stage3_hit),
    .stage3_config      (stage3_config),
    .stage3_commit      (stage3_commit),
    .stage3_payload     (stage3_payload),
    .stage3_address     (stage3_address),
    .stage3_lane        (stage3_lane),
    .stage3_region      (stage3_region),
    .stage3_embed_shift (stage3_embed_shift),
    .stage3_key_shift   (stage3_key_shift),
    .stage3_score_shift (stage3_score_shift),
    .stage3_threshold   (stage3_threshold),
    .embed_weight       (embed_weight),
    .embed_bias         (embed_bias),
    .key_weight         (key_weight),
    .key_bias           (key_bias)
  );

  // Embedding and key
  logic         stage6_hit;
  logic [55:0]  stage7_embedding;
  logic         stage7_hit;
  logic         stage7_config;
  logic         stage7_commit;
  logic [31:0]  stage7_payload;
  logic [5:0]   stage7_address;
  logic [2:0]   stage7_lane;
  logic [3:0]   stage7_region;
  logic [3:0]   stage7_score_shift;
  logic [7:0]   stage7_threshold;
  logic [63:0]  stage12_key;

  embed_unit u_embed (
    .clk                (clk),
    .rst_n_q            (rst_n_q),
    .test_enable        (scan_en),
    .stage3_hit         (stage3_hit),
    .stage3_payload     (stage3_payload),
    .stage3_embed_shift (stage3_embed_shift),
    .embed_weight       (embed_weight),
    .embed_bias         (embed_bias),
    .stage6_hit         (stage6_hit),
    .stage7_embedding   (stage7_embedding)
  );

  key_unit u_key (
    .clk                (clk),
    .rst_n_q            (rst_n_q),
    .test_enable        (scan_en),
    .stage6_hit         (stage6_hit),
    .stage7_embedding   (stage7_embedding),
    .key_weight         (key_weight),
    .key_bias           (key_bias),
    .stage3_config      (stage3_config),
    .stage3_commit      (stage3_commit),
    .stage3_payload     (stage3_payload),
    .stage3_address     (stage3_address),
    .stage3_lane        (stage3_lane),
    .stage3_region      (stage3_region),
    .stage3_key_shift   (stage3_key_shift),
    .stage3_score_shift (stage3_score_shift),
    .stage3_threshold   (stage3_threshold),
    .stage7_hit         (stage7_hit),
    .stage7_config      (stage7_config),
    .stage7_commit      (stage7_commit),
    .stage7_payload     (stage7_payload),
    .stage7_address     (stage7_address),
    .stage7_lane        (stage7_lane),
    .stage7_region      (stage7_region),
    .stage7_score_shift (stage7_score_shift),
    .stage7_threshold   (stage7_threshold),
    .stage12_key        (stage12_key)
  );

  // Query memory and scores
  logic         query_enable;
  logic         query_write;
  logic [5:0]   query_address;
  logic [255:0] query_write_data;
  logic [255:0] query_read_data;
  logic         stage18_hit;
  logic [127:0] stage18_scores;
  logic [7:0]   stage15_threshold;

  sram_64x256 u_query_mem (
    .clk        (clk),
    .enable     (query_enable),
    .write      (query_write),
    .address    (query_address),
    .write_data (query_write_data),
    .read_data  (query_read_data)
  );

  score_array #(
    .KEY_DIMS (KEY_DIMS)
  ) u_score (
    .clk                (clk),
    .rst_n_q            (rst_n_q),
    .test_enable        (scan_en),
    .stage7_hit         (stage7_hit),
    .stage7_config      (stage7_config),
    .stage7_commit      (stage7_commit),
    .stage7_payload     (stage7_payload),
    .stage7_address     (stage7_address),
    .stage7_lane        (stage7_lane),
    .stage7_region      (stage7_region),
    .stage7_score_shift (stage7_score_shift),
    .stage7_threshold   (stage7_threshold),
    .stage12_key        (stage12_key),
    .query_enable       (query_enable),
    .query_write        (query_write),
    .query_address      (query_address),
    .query_write_data   (query_write_data),
    .query_read_data    (query_read_data),
    .stage18_hit        (stage18_hit),
    .stage18_scores     (stage18_scores),
    .stage15_threshold  (stage15_threshold)
  );

  // Winner and confidence
  logic        nrm_valid;
  logic [3:0]  nrm_slot;
  logic [7:0]  nrm_confidence;
  logic        nrm_under;

  normalizer u_normalizer (
    .clk               (clk),
    .rst_n_q           (rst_n_q),
    .test_enable       (scan_en),
    .stage18_hit       (stage18_hit),
    .stage18_scores    (stage18_scores),
    .stage15_threshold (stage15_threshold),
    .nrm_valid         (nrm_valid),
    .nrm_slot          (nrm_slot),
    .nrm_confidence    (nrm_confidence),
    .nrm_under         (nrm_under)
  );

  // Hit fields beside the datapath
  logic [15:0] meta_energy;
  logic [5:0]  meta_x;
  logic [5:0]  meta_y;
  logic [3:0]  meta_region;
  logic [7:0]  meta_event;
  logic [6:0]  meta_index;
  logic        meta_last;
  logic        meta_link_error;

  hit_meta u_hit_meta (
    .clk             (clk),
    .rst_n_q         (rst_n_q),
    .test_enable     (scan_en),
    .word_hit        (word_hit),
    .word_last       (word_last),
    .word_data       (word_data),
    .word_event      (word_event),
    .word_index      (word_index),
    .word_link_error (word_link_error),
    .nrm_valid       (nrm_valid),
    .meta_energy     (meta_energy),
    .meta_x          (meta_x),
    .meta_y          (meta_y),
    .meta_region     (meta_region),
    .meta_event      (meta_event),
    .meta_index      (meta_index),
    .meta_last       (meta_last),
    .meta_link_error (meta_link_error)
  );

  // Assignment output
  logic cut_error;

  asg_out u_asg_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_n_q         (rst_n_q),
    .test_enable     (scan_en),
    .nrm_valid       (nrm_valid),
    .nrm_slot        (nrm_slot),
    .nrm_confidence  (nrm_confidence),
    .nrm_under       (nrm_under),
    .meta_energy     (meta_energy),
    .meta_x          (meta_x),
    .meta_y          (meta_y),
    .meta_region     (meta_region),
    .meta_event      (meta_event),
    .meta_index      (meta_index),
    .meta_last       (meta_last),
    .meta_link_error (meta_link_error),
    .cut_error       (cut_error),
    .asg_valid       (asg_valid),
    .asg_data        (asg_data)
  );

  // Accumulator and its two banks
  logic [1:0]        touched_clear;
  logic [1:0][255:0] touched;
  logic              stream_read;
  logic              stream_bank;
  logic [7:0]        stream_cluster;
  logic [1:0][95:0]  read_data;
  logic [1:0]        accum_enable;
  logic [1:0]        accum_write;
  logic [1:0][7:0]   accum_address;
  logic [127:0]      accum_write_data;
  logic [1:0][127:0] accum_read_data;

  accumulator u_accumulator (
    .clk            (clk),
    .rst_n_q        (rst_n_q),
    .test_enable    (scan_en),
    .nrm_valid      (nrm_valid),
    .nrm_slot       (nrm_slot),
    .nrm_under      (nrm_under),
    .meta_energy    (meta_energy),
    .meta_x         (meta_x),
    .meta_y         (meta_y),
    .meta_region    (meta_region),
    .meta_bank      (meta_event[0]),
    .touched_clear  (touched_clear),
    .touched        (touched),
    .stream_read    (stream_read),
    .stream_bank    (stream_bank),
    .stream_cluster (stream_cluster),
    .read_data      (read_data),
    .mem_enable     (accum_enable),
    .mem_write      (accum_write),
    .mem_address    (accum_address),
    .mem_write_data (accum_write_data),
    .mem_read_data  (accum_read_data)
  );

  sram_256x128 u_accum_mem0 (
    .clk        (clk),
    .enable     (accum_enable[0]),
    .write      (accum_write[0]),
    .address    (accum_address[0]),
    .write_data (accum_write_data),
    .read_data  (accum_read_data[0])
  );

  sram_256x128 u_accum_mem1 (
    .clk        (clk),
    .enable     (accum_enable[1]),
    .write      (accum_write[1]),
    .address    (accum_address[1]),
    .write_data (accum_write_data),
    .read_data  (accum_read_data[1])
  );

  // Cluster stream
  cluster_stream u_cluster_stream (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_n_q           (rst_n_q),
    .test_enable       (scan_en),
    .word_end          (word_end),
    .word_region_write (word_region_write),
    .word_region       (word_data[35:32]),
    .word_output_shift (word_data[15:12]),
    .touched           (touched),
    .touched_clear     (touched_clear),
    .stream_read       (stream_read),
    .stream_bank       (stream_bank),
    .stream_cluster    (stream_cluster),
    .read_data         (read_data),
    .cut_error         (cut_error),
    .clu_valid         (clu_valid),
    .clu_data          (clu_data)
  );

endmodule
