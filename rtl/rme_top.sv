// Agama-RME range-match engine
//
// The west port registers drive the key spine to the four partitions, and
// their bitmaps come back as an AND chain into one west column register in
// cycle 12. The priority encoder and the action stage turn it into the result
// in cycle 16, which the counters then count. The access engine puts software
// and scrubber commands into idle lookup slots.
module rme_top
  import rme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // lookup link
  input  logic        lk_valid,
  input  logic [63:0] lk_field,
  input  logic [13:0] lk_length,
  output logic        res_valid,
  output logic [7:0]  res_rule,
  output logic [26:0] res_action,
  output logic        res_fallback,

  // AXI4-Lite slave
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // event stream
  output logic        ev_valid,
  output logic [31:0] ev_data,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int PARTS = 4;

  // resets
  logic core_rst_n;
  logic config_rst_n;

  rme_reset_sync u_core_reset (
    .clk        (clk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n)
  );

  rme_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .async_rst_n(cfg_rst_n),
    .test_mode  (test_mode),
    .rst_n      (config_rst_n)
  );

  // west port registers
  logic        lk_valid_q;
  logic [63:0] lk_field_q;
  logic [13:0] lk_length_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      lk_valid_q <= 1'b0;
    else
      lk_valid_q <= lk_valid;
  end

  always_ff @(posedge clk) begin
    lk_field_q <= lk_field;
    lk_length_q <= lk_length;
  end

  // lookup slots in flight
  logic [14:1] lookup_stage_q;
  logic [13:0] length_stage_q [1:16];

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      lookup_stage_q <= '0;
    else
      lookup_stage_q <= {lookup_stage_q[13:1], lk_valid_q};
  end

  always_ff @(posedge clk) begin
    length_stage_q[1] <= lk_length_q;
    for (int n = 2; n <= 16; n++)
      length_stage_q[n] <= length_stage_q[n-1];
  end

  // access bus from the engine
  logic [PARTS-1:0] acc_valid;
  logic             acc_write;
  logic [1:0]       acc_mem;
  logic [7:0]       acc_index;
  logic             acc_beat;
  logic [63:0]      acc_data;

  // partitions
  logic [RULES-1:0] part_bitmap [PARTS];
  logic [PARTS-1:0] part_corrected;
  logic [PARTS-1:0] part_uncorrectable;
  logic [PARTS-1:0] part_order;
  logic [PARTS-1:0] part_beat_error;
  logic [1:0]       part_mem [PARTS];
  logic [7:0]       part_index [PARTS];

  rme_part u_part0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .key_valid           (lk_valid_q),
    .key_field           (lk_field_q[15:0]),
    .acc_valid           (acc_valid[0]),
    .acc_write           (acc_write),
    .acc_mem             (acc_mem),
    .acc_index           (acc_index),
    .acc_beat            (acc_beat),
    .acc_data            (acc_data),
    .bitmap              (part_bitmap[0]),
    .status_corrected    (part_corrected[0]),
    .status_uncorrectable(part_uncorrectable[0]),
    .status_order        (part_order[0]),
    .status_beat_error   (part_beat_error[0]),
    .status_mem          (part_mem[0]),
    .status_index        (part_index[0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[2:0]),
    .scan_out            (scan_out[2:0])
  );

  rme_part u_part1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .key_valid           (lk_valid_q),
    .key_field           (lk_field_q[31:16]),
    .acc_valid           (acc_valid[1]),
    .acc_write           (acc_write),
    .acc_mem             (acc_mem),
    .acc_index           (acc_index),
    .acc_beat            (acc_beat),
    .acc_data            (acc_data),
    .bitmap              (part_bitmap[1]),
    .status_corrected    (part_corrected[1]),
    .status_uncorrectable(part_uncorrectable[1]),
    .status_order        (part_order[1]),
    .status_beat_error   (part_beat_error[1]),
    .status_mem          (part_mem[1]),
    .status_index        (part_index[1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[5:3]),
    .scan_out            (scan_out[5:3])
  );

  rme_part u_part2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .key_valid           (lk_valid_q),
    .key_field           (lk_field_q[47:32]),
    .acc_valid           (acc_valid[2]),
    .acc_write           (acc_write),
    .acc_mem             (acc_mem),
    .acc_index           (acc_index),
    .acc_beat            (acc_beat),
    .acc_data            (acc_data),
    .bitmap              (part_bitmap[2]),
    .status_corrected    (part_corrected[2]),
    .status_uncorrectable(part_uncorrectable[2]),
    .status_order        (part_order[2]),
    .status_beat_error   (part_beat_error[2]),
    .status_mem          (part_mem[2]),
    .status_index        (part_index[2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[8:6]),
    .scan_out            (scan_out[8:6])
  );

  rme_part u_part3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .key_valid           (lk_valid_q),
    .key_field           (lk_field_q[63:48]),
    .acc_valid           (acc_valid[3]),
    .acc_write           (acc_write),
    .acc_mem             (acc_mem),
    .acc_index           (acc_index),
    .acc_beat            (acc_beat),
    .acc_data            (acc_data),
    .bitmap              (part_bitmap[3]),
    .status_corrected    (part_corrected[3]),
    .status_uncorrectable(part_uncorrectable[3]),
    .status_order        (part_order[3]),
    .status_beat_error   (part_beat_error[3]),
    .status_mem          (part_mem[3]),
    .status_index        (part_index[3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[11:9]),
    .scan_out            (scan_out[11:9])
  );

  // top-level chains are stitched in the layout
  assign scan_out[15:12] = '0;

  // AND chain into the west column, cycle 12
  logic [RULES-1:0] combined_q;
  logic [PARTS-1:0] corrected_q;
  logic [PARTS-1:0] uncorrectable_q;
  logic [PARTS-1:0] order_q;
  logic [PARTS-1:0] beat_error_q;
  logic [1:0]       mem_q [PARTS];
  logic [7:0]       index_q [PARTS];

  always_ff @(posedge clk) begin
    combined_q <= part_bitmap[3] & part_bitmap[2] & part_bitmap[1] & part_bitmap[0];
    corrected_q <= part_corrected;
    uncorrectable_q <= part_uncorrectable;
    order_q <= part_order;
    beat_error_q <= part_beat_error;
    for (int part = 0; part < PARTS; part++) begin
      mem_q[part] <= part_mem[part];
      index_q[part] <= part_index[part];
    end
  end

  // fallback forced, cycles 13 and 14
  logic forced_q;
  logic forced_held_q;

  always_ff @(posedge clk) begin
    forced_q <= |(uncorrectable_q | order_q);
    forced_held_q <= forced_q;
  end

  // priority encoder, cycles 13 and 14
  logic [7:0] entry;

  rme_priority_encoder u_priority (
    .clk   (clk),
    .bitmap(combined_q),
    .entry (entry)
  );

  // configuration side
  logic         ctrl_scrub_enable;
  logic         ctrl_event_enable;
  logic         cmd_toggle;
  logic [2:0]   cmd_mem;
  logic [1:0]   cmd_part;
  logic [7:0]   cmd_index;
  logic         cmd_write;
  logic [127:0] cmd_data;
  logic [127:0] cmd_mask;
  logic         cmd_seen;
  logic         engine_busy;
  logic         cmd_abandoned;
  logic         read_corrected;
  logic         read_uncorrectable;
  logic         read_beat_error;
  logic [127:0] read_data;
  logic [31:0]  drop_count;
  logic         drop_pulse;
  logic [15:0]  scrub_passes;
  logic         scrub_found;

  rme_cfg u_cfg (
    .cfg_clk                 (cfg_clk),
    .cfg_rst_n               (config_rst_n),
    .core_rst_n              (core_rst_n),
    .test_mode               (test_mode),
    .s_axi_awaddr            (s_axi_awaddr),
    .s_axi_awvalid           (s_axi_awvalid),
    .s_axi_awready           (s_axi_awready),
    .s_axi_wdata             (s_axi_wdata),
    .s_axi_wstrb             (s_axi_wstrb),
    .s_axi_wvalid            (s_axi_wvalid),
    .s_axi_wready            (s_axi_wready),
    .s_axi_bresp             (s_axi_bresp),
    .s_axi_bvalid            (s_axi_bvalid),
    .s_axi_bready            (s_axi_bready),
    .s_axi_araddr            (s_axi_araddr),
    .s_axi_arvalid           (s_axi_arvalid),
    .s_axi_arready           (s_axi_arready),
    .s_axi_rdata             (s_axi_rdata),
    .s_axi_rresp             (s_axi_rresp),
    .s_axi_rvalid            (s_axi_rvalid),
    .s_axi_rready            (s_axi_rready),
    .irq                     (irq),
    .ctrl_scrub_enable       (ctrl_scrub_enable),
    .ctrl_event_enable       (ctrl_event_enable),
    .cmd_toggle              (cmd_toggle),
    .cmd_mem                 (cmd_mem),
    .cmd_part                (cmd_part),
    .cmd_index               (cmd_index),
    .cmd_write               (cmd_write),
    .cmd_data                (cmd_data),
    .cmd_mask                (cmd_mask),
    .core_cmd_seen           (cmd_seen),
    .core_busy               (engine_busy),
    .core_abandoned          (cmd_abandoned),
    .core_read_corrected     (read_corrected),
    .core_read_uncorrectable (read_uncorrectable),
    .core_beat_error         (read_beat_error),
    .core_rdata              (read_data),
    .core_ev_drop            (drop_count),
    .core_scrub_passes       (scrub_passes),
    .core_scrub_uncorrectable(scrub_found),
    .core_event_drop         (drop_pulse)
  );

  // access engine and scrubber
  logic         scrub_valid;
  logic         scrub_write;
  logic [2:0]   scrub_mem;
  logic [1:0]   scrub_part;
  logic [7:0]   scrub_index;
  logic [127:0] scrub_data;
  logic         scrub_grant;
  logic         done;
  logic         done_scrub;
  logic         done_write;
  logic [2:0]   done_mem;
  logic [1:0]   done_part;
  logic [7:0]   done_index;
  logic [127:0] done_data;
  logic         done_corrected;
  logic         done_uncorrectable;
  logic [3:0]   part_scrub_read;
  logic         action_valid;
  logic         action_write;
  logic         action_scrub;
  logic [7:0]   action_index;
  logic [33:0]  action_wdata;
  logic         fallback_load;
  logic [26:0]  fallback_data;
  logic [33:0]  action_rdata;
  logic         action_corrected;
  logic         action_uncorrectable;
  logic         counter_valid;
  logic         counter_write;
  logic         counter_bytes;
  logic [7:0]   counter_index;
  logic [63:0]  counter_wdata;
  logic         counter_done;
  logic [63:0]  counter_rdata;

  rme_engine u_engine (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .cfg_rst_n           (config_rst_n),
    .cmd_toggle          (cmd_toggle),
    .cmd_mem             (cmd_mem),
    .cmd_part            (cmd_part),
    .cmd_index           (cmd_index),
    .cmd_write           (cmd_write),
    .cmd_data            (cmd_data),
    .cmd_mask            (cmd_mask),
    .cmd_seen            (cmd_seen),
    .busy                (engine_busy),
    .abandoned           (cmd_abandoned),
    .read_corrected      (read_corrected),
    .read_uncorrectable  (read_uncorrectable),
    .beat_error          (read_beat_error),
    .read_data           (read_data),
    .scrub_valid         (scrub_valid),
    .scrub_write         (scrub_write),
    .scrub_mem           (scrub_mem),
    .scrub_part          (scrub_part),
    .scrub_index         (scrub_index),
    .scrub_data          (scrub_data),
    .scrub_grant         (scrub_grant),
    .done                (done),
    .done_scrub          (done_scrub),
    .done_write          (done_write),
    .done_mem            (done_mem),
    .done_part           (done_part),
    .done_index          (done_index),
    .done_data           (done_data),
    .done_corrected      (done_corrected),
    .done_uncorrectable  (done_uncorrectable),
    .lookup_valid        (lk_valid_q),
    .acc_valid           (acc_valid),
    .acc_write           (acc_write),
    .acc_mem             (acc_mem),
    .acc_index           (acc_index),
    .acc_beat            (acc_beat),
    .acc_data            (acc_data),
    .part_rdata          (combined_q[127:0]),
    .part_corrected      (corrected_q),
    .part_uncorrectable  (uncorrectable_q),
    .part_beat_error     (beat_error_q),
    .part_scrub_read     (part_scrub_read),
    .action_valid        (action_valid),
    .action_write        (action_write),
    .action_scrub        (action_scrub),
    .action_index        (action_index),
    .action_wdata        (action_wdata),
    .fallback_load       (fallback_load),
    .fallback_data       (fallback_data),
    .action_rdata        (action_rdata),
    .action_corrected    (action_corrected),
    .action_uncorrectable(action_uncorrectable),
    .counter_valid       (counter_valid),
    .counter_write       (counter_write),
    .counter_bytes       (counter_bytes),
    .counter_index       (counter_index),
    .counter_wdata       (counter_wdata),
    .counter_done        (counter_done),
    .counter_rdata       (counter_rdata)
  );

  rme_scrubber u_scrubber (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .enable             (ctrl_scrub_enable),
    .request_valid      (scrub_valid),
    .request_write      (scrub_write),
    .request_mem        (scrub_mem),
    .request_part       (scrub_part),
    .request_index      (scrub_index),
    .request_data       (scrub_data),
    .grant              (scrub_grant),
    .done               (done),
    .done_scrub         (done_scrub),
    .done_write         (done_write),
    .done_mem           (done_mem),
    .done_part          (done_part),
    .done_index         (done_index),
    .done_data          (done_data),
    .done_corrected     (done_corrected),
    .done_uncorrectable (done_uncorrectable),
    .uncorrectable_pulse(scrub_found),
    .passes             (scrub_passes)
  );

  // action stage, cycles 15 and 16
  logic        action_event_valid;
  logic [31:0] action_event_data;

  rme_action_stage u_action (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lookup_valid      (lookup_stage_q[14]),
    .lookup_entry      (entry),
    .lookup_forced     (forced_held_q),
    .access_valid      (action_valid),
    .access_write      (action_write),
    .access_scrub      (action_scrub),
    .access_index      (action_index),
    .access_wdata      (action_wdata),
    .fallback_load     (fallback_load),
    .fallback_data     (fallback_data),
    .res_valid         (res_valid),
    .res_rule          (res_rule),
    .res_action        (res_action),
    .res_fallback      (res_fallback),
    .read_word         (action_rdata),
    .read_corrected    (action_corrected),
    .read_uncorrectable(action_uncorrectable),
    .event_valid       (action_event_valid),
    .event_data        (action_event_data)
  );

  // counters, cycles 17 to 19
  rme_counters u_counters (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .result_valid      (res_valid),
    .result_entry      (res_rule),
    .result_length     (length_stage_q[16]),
    .access_valid      (counter_valid),
    .access_write      (counter_write),
    .access_bytes      (counter_bytes),
    .access_index      (counter_index),
    .access_wdata      (counter_wdata),
    .access_done       (counter_done),
    .access_rdata      (counter_rdata)
  );

  // Partition events are found in cycle 12 and the action stage's in cycle
  // 16, each in the cycle its finding is registered. A lookup reports the
  // most severe finding of the partition, and software reads report nothing.
  // The findings wait one cycle in the offer registers, and the FIFO takes
  // them in cycles 13 and 17: the partitions' flags sit along the spine, up
  // to 160 um from the FIFO, and their kinds, the wire and the FIFO's places
  // do not fit one cycle together.
  logic [4:0]       offer_valid;
  logic [4:0][31:0] offer_data;
  logic [4:0]       offer_valid_q;
  logic [4:0][31:0] offer_data_q;
  logic [4:0]       candidate_valid;
  logic [3:0]       part_kind [PARTS];

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      part_kind[p] = 4'd0;
      if (lookup_stage_q[12]) begin
        if (uncorrectable_q[p])
          part_kind[p] = EVENT_LOOKUP_UNCORRECTABLE;
        else if (order_q[p])
          part_kind[p] = EVENT_ORDER;
        else if (corrected_q[p])
          part_kind[p] = EVENT_LOOKUP_CORRECTED;
      end else if (part_scrub_read[p]) begin
        if (uncorrectable_q[p])
          part_kind[p] = EVENT_SCRUB_UNCORRECTABLE;
        else if (corrected_q[p])
          part_kind[p] = EVENT_SCRUB_CORRECTED;
      end
    end
  end

  always_comb begin
    offer_valid[0] = action_event_valid;
    offer_data[0] = action_event_data;
    for (int p = 0; p < PARTS; p++) begin
      offer_valid[p+1] = part_kind[p] != 4'd0;
      offer_data[p+1] = {part_kind[p], 3'(p), mem_q[p], index_q[p], 15'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      offer_valid_q <= '0;
    else
      offer_valid_q <= offer_valid;
  end

  // The data are read only with their valid bit, so they need no reset, and
  // they load only with it, so they do not toggle with every slot.
  for (genvar k = 0; k < 5; k++) begin : g_offer
    always_ff @(posedge clk) begin
      if (offer_valid[k])
        offer_data_q[k] <= offer_data[k];
    end
  end

  // The event enable is applied where the FIFO writes, so that with it clear
  // no word is written, whenever its finding was made.
  assign candidate_valid = {5{ctrl_event_enable}} & offer_valid_q;

  rme_events u_events (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .candidate_valid(candidate_valid),
    .candidate_data (offer_data_q),
    .ev_valid       (ev_valid),
    .ev_data        (ev_data),
    .drop_count     (drop_count),
    .drop_pulse     (drop_pulse)
  );

endmodule
