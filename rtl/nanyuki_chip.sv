// ============================================================================
// nanyuki_chip.sv
// Chip top: pad ring, partitions and core units
// ============================================================================

module nanyuki_chip
  import nanyuki_pkg::*;
(
  input  wire [1:0] fe_a_i,
  input  wire [1:0] fe_a_q,
  input  wire [1:0] fe_b_i,
  input  wire [1:0] fe_b_q,
  output wire       fe_a_clk,
  output wire       fe_b_clk,
  input  wire       clk_core,
  input  wire       rst_n,
  output wire       irq,
  output wire       epoch,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       bist_pass,
  output wire       bist_fail,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  // ==========================================================================
  // Pads
  // ==========================================================================

  logic [1:0] fe_a_i_core;
  logic [1:0] fe_a_q_core;
  logic [1:0] fe_b_i_core;
  logic [1:0] fe_b_q_core;
  logic       clk;
  logic       rst_pad_n;
  logic       spi_sclk_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic       spi_miso_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic [3:0] scan_in_core;
  logic [3:0] scan_out_core;
  logic       smp_clk_out;
  logic       irq_core;
  logic       epoch_core;
  logic       bist_pass_core;
  logic       bist_fail_core;

  // West, north to south
  pad_in   u_pad_fe_a_i1 (.pad(fe_a_i[1]), .core(fe_a_i_core[1]));
  pad_in   u_pad_fe_a_i0 (.pad(fe_a_i[0]), .core(fe_a_i_core[0]));
  pad_in   u_pad_fe_a_q1 (.pad(fe_a_q[1]), .core(fe_a_q_core[1]));
  pad_in   u_pad_fe_a_q0 (.pad(fe_a_q[0]), .core(fe_a_q_core[0]));
  pad_in   u_pad_fe_b_i1 (.pad(fe_b_i[1]), .core(fe_b_i_core[1]));
  pad_in   u_pad_fe_b_i0 (.pad(fe_b_i[0]), .core(fe_b_i_core[0]));
  pad_in   u_pad_fe_b_q1 (.pad(fe_b_q[1]), .core(fe_b_q_core[1]));
  pad_in   u_pad_fe_b_q0 (.pad(fe_b_q[0]), .core(fe_b_q_core[0]));

  // North, west to east
  pad_out  u_pad_fe_a_clk (.pad(fe_a_clk), .core(smp_clk_out));
  pad_out  u_pad_fe_b_clk (.pad(fe_b_clk), .core(smp_clk_out));
  pad_in   u_pad_clk_core (.pad(clk_core), .core(clk));
  pad_in   u_pad_rst_n (.pad(rst_n), .core(rst_pad_n));
  pad_out  u_pad_irq (.pad(irq), .core(irq_core));
  pad_out  u_pad_epoch (.pad(epoch), .core(epoch_core));

  // East, north to south
  pad_in   u_pad_spi_sclk (.pad(spi_sclk), .core(spi_sclk_core));
  pad_in   u_pad_spi_cs_n (.pad(spi_cs_n), .core(spi_cs_n_core));
  pad_in   u_pad_spi_mosi (.pad(spi_mosi), .core(spi_mosi_core));
  pad_out  u_pad_spi_miso (.pad(spi_miso), .core(spi_miso_core));
  pad_out  u_pad_bist_pass (.pad(bist_pass), .core(bist_pass_core));
  pad_out  u_pad_bist_fail (.pad(bist_fail), .core(bist_fail_core));
  pad_in   u_pad_test_mode (.pad(test_mode), .core(test_mode_core));
  pad_in   u_pad_scan_en (.pad(scan_en), .core(scan_en_core));

  // South, west to east
  pad_in   u_pad_scan_in0 (.pad(scan_in[0]), .core(scan_in_core[0]));
  pad_in   u_pad_scan_in1 (.pad(scan_in[1]), .core(scan_in_core[1]));
  pad_in   u_pad_scan_in2 (.pad(scan_in[2]), .core(scan_in_core[2]));
  pad_in   u_pad_scan_in3 (.pad(scan_in[3]), .core(scan_in_core[3]));
  pad_out  u_pad_scan_out0 (.pad(scan_out[0]), .core(scan_out_core[0]));
  pad_out  u_pad_scan_out1 (.pad(scan_out[1]), .core(scan_out_core[1]));
  pad_out  u_pad_scan_out2 (.pad(scan_out[2]), .core(scan_out_core[2]));
  pad_out  u_pad_scan_out3 (.pad(scan_out[3]), .core(scan_out_core[3]));

  // Supplies, interleaved by the pad ring script
  pad_vdd   u_pad_vdd_west ();
  pad_vss   u_pad_vss_west ();
  pad_iovdd u_pad_iovdd_west ();
  pad_iovss u_pad_iovss_west ();
  pad_vdd   u_pad_vdd_north ();
  pad_vss   u_pad_vss_north ();
  pad_iovdd u_pad_iovdd_north ();
  pad_iovss u_pad_iovss_north ();
  pad_vdd   u_pad_vdd_east ();
  pad_vss   u_pad_vss_east ();
  pad_iovdd u_pad_iovdd_east ();
  pad_iovss u_pad_iovss_east ();
  pad_vdd   u_pad_vdd_south ();
  pad_vss   u_pad_vss_south ();
  pad_iovdd u_pad_iovdd_south ();
  pad_iovss u_pad_iovss_south ();
  pad_vdd   u_pad_vdd_north2 ();
  pad_vss   u_pad_vss_north2 ();

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic rst_core_n;
  logic smp_clk;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_pad_n),
    .test_mode (test_mode_core),
    .rst_out_n (rst_core_n)
  );

  // clk_smp is defined on this buffer, after the divider flop
  clock_buffer u_smp_clk_buf (
    .clk_in  (smp_clk),
    .clk_out (smp_clk_out)
  );

  // ==========================================================================
  // Sample capture and epoch timer
  // ==========================================================================

  logic                    launch_slot;
  logic [1:0]              slot;
  logic [7:0]              sample;
  logic                    sample_strobe;
  logic [31:0]             sample_index;
  logic [NUM_CHANNELS-1:0] ch_enable_set;
  logic [NUM_CHANNELS-1:0] ch_enable_clear;
  logic                    start_arm;
  logic [15:0]             start_time;
  logic [NUM_CHANNELS-1:0] start_mask;
  logic                    start_armed;
  logic [NUM_CHANNELS-1:0] ch_run;
  logic [NUM_CHANNELS-1:0] ch_restart;

  sample_capture u_sample_capture (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .fe_a_i          (fe_a_i_core),
    .fe_a_q          (fe_a_q_core),
    .fe_b_i          (fe_b_i_core),
    .fe_b_q          (fe_b_q_core),
    .smp_clk         (smp_clk),
    .launch_slot     (launch_slot),
    .slot            (slot),
    .sample          (sample),
    .sample_strobe   (sample_strobe),
    .sample_index    (sample_index),
    .ch_enable_set   (ch_enable_set),
    .ch_enable_clear (ch_enable_clear),
    .start_arm       (start_arm),
    .start_time      (start_time),
    .start_mask      (start_mask),
    .start_armed     (start_armed),
    .ch_run          (ch_run),
    .ch_restart      (ch_restart)
  );

  logic        epoch_enable;
  logic [23:0] epoch_period;
  logic        epoch_tick;

  epoch_timer u_epoch_timer (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .sample_strobe (sample_strobe),
    .launch_slot   (launch_slot),
    .enable        (epoch_enable),
    .period        (epoch_period),
    .epoch_tick    (epoch_tick),
    .epoch_out     (epoch_core)
  );

  // ==========================================================================
  // Correlator partitions
  // ==========================================================================

  channel_config_t             channel_config;
  logic [NUM_CORR-1:0]         dump_valid;
  logic [NUM_CORR-1:0]         dump_ready;
  dump_t [NUM_CORR-1:0]        dump_record;
  logic [NUM_CORR-1:0]         offset_valid;
  logic [1:0]                  offset_channel;
  logic [15:0]                 offset_value;
  logic [NUM_CORR-1:0]         latency_valid;
  logic [NUM_CORR*4-1:0]       latency_value;
  logic [NUM_CORR:0][3:0]      scan_link;

  assign scan_link[0]  = scan_in_core;
  assign scan_out_core = scan_link[NUM_CORR];

  for (genvar k = 0; k < NUM_CORR; k++) begin : g_corr
    logic [1:0]   local_channel;
    logic [7:0]   local_epoch;
    logic [127:0] local_data;
    logic         local_config;

    assign local_config = channel_config.valid && (channel_config.channel[3:2] == k);
    assign dump_record[k] = {k[1:0], local_channel, local_epoch, local_data};

    nanyuki_correlator u_corr (
      .clk            (clk),
      .rst_n          (rst_core_n),
      .scan_en        (scan_en_core),
      .scan_in        (scan_link[k]),
      .scan_out       (scan_link[k+1]),
      .sample         (sample),
      .slot           (slot),
      .run            (ch_run[4*k +: 4]),
      .restart        (ch_restart[4*k +: 4]),
      .config_valid   (local_config),
      .config_channel (channel_config.channel[1:0]),
      .config_field   (channel_config.field),
      .config_data    (channel_config.data),
      .offset_valid   (offset_valid[k]),
      .offset_channel (offset_channel),
      .offset_value   (offset_value),
      .dump_valid     (dump_valid[k]),
      .dump_ready     (dump_ready[k]),
      .dump_channel   (local_channel),
      .dump_epoch     (local_epoch),
      .dump_data      (local_data),
      .latency_valid  (latency_valid[k]),
      .latency_value  (latency_value[4*k +: 4])
    );
  end

  // ==========================================================================
  // Slave loop and dump store
  // ==========================================================================

  logic                       master_valid;
  dump_t                      master_record;
  logic                       slave_valid;
  loop_record_t               slave_record;
  logic [NUM_CHANNELS*16-1:0] offsets;
  logic                       loop_enable;
  logic [3:0]                 loop_kp;
  logic [3:0]                 loop_ki;
  logic                       loop_idle;
  host_req_t                  host_loop;
  host_rsp_t                  rsp_loop;
  host_req_t                  host_master0;
  host_req_t                  host_master1;
  host_req_t                  host_slave;
  host_rsp_t                  rsp_master0;
  host_rsp_t                  rsp_master1;
  host_rsp_t                  rsp_slave;
  bist_req_t [NUM_MACROS-1:0] bist_request;
  logic [NUM_MACROS-1:0][63:0] bist_dout;

  slave_loop u_slave_loop (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .dump_valid     (dump_valid),
    .dump_ready     (dump_ready),
    .dump_record    (dump_record),
    .offset_valid   (offset_valid),
    .offset_channel (offset_channel),
    .offset_value   (offset_value),
    .master_valid   (master_valid),
    .master_record  (master_record),
    .slave_valid    (slave_valid),
    .slave_record   (slave_record),
    .offsets        (offsets),
    .loop_enable    (loop_enable),
    .loop_kp        (loop_kp),
    .loop_ki        (loop_ki),
    .idle           (loop_idle),
    .host_loop      (host_loop),
    .rsp_loop       (rsp_loop),
    .bist_loop      (bist_request[6]),
    .bist_dout_loop (bist_dout[6])
  );

  dump_store u_dump_store (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .master_valid      (master_valid),
    .master_record     (master_record),
    .slave_valid       (slave_valid),
    .slave_record      (slave_record),
    .host_master0      (host_master0),
    .host_master1      (host_master1),
    .host_slave        (host_slave),
    .rsp_master0       (rsp_master0),
    .rsp_master1       (rsp_master1),
    .rsp_slave         (rsp_slave),
    .bist_master0      (bist_request[3]),
    .bist_master1      (bist_request[4]),
    .bist_slave        (bist_request[5]),
    .bist_dout_master0 (bist_dout[3]),
    .bist_dout_master1 (bist_dout[4]),
    .bist_dout_slave   (bist_dout[5])
  );

  // ==========================================================================
  // Ambiguity engine
  // ==========================================================================

  logic                       eng_enable;
  logic [3:0]                 eng_ref;
  logic [NUM_PAIRS*32-1:0]    eng_coef;
  logic                       eng_commit;
  logic                       eng_release;
  logic                       eng_busy;
  logic                       eng_commit_pending;
  logic                       eng_published_bank;
  logic                       eng_map_held;
  logic [7:0]                 eng_sweeps;
  logic                       eng_published;
  logic                       eng_overrun;
  logic                       eng_epoch_skipped;
  logic [9:0]                 result_bin;
  logic [31:0]                result_score;
  logic [NUM_PAIRS*8-1:0]     result_cycles;
  logic [31:0]                sweep_cycles;
  logic [31:0]                eng_cycles;
  logic [NUM_CHANNELS*16-1:0] snapshot;
  host_req_t                  host_table;
  host_req_t                  host_score;
  host_rsp_t                  rsp_table;
  host_rsp_t                  rsp_score;

  ambiguity_engine u_ambiguity_engine (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .epoch_tick       (epoch_tick),
    .enable           (eng_enable),
    .offsets          (offsets),
    .coef_ref         (eng_ref),
    .coef_shadow      (eng_coef),
    .commit           (eng_commit),
    .commit_pending   (eng_commit_pending),
    .release_map      (eng_release),
    .busy             (eng_busy),
    .published_bank   (eng_published_bank),
    .map_held         (eng_map_held),
    .sweeps           (eng_sweeps),
    .published        (eng_published),
    .overrun          (eng_overrun),
    .epoch_skipped    (eng_epoch_skipped),
    .result_bin       (result_bin),
    .result_score     (result_score),
    .result_cycles    (result_cycles),
    .sweep_cycles     (sweep_cycles),
    .eng_cycles       (eng_cycles),
    .snapshot         (snapshot),
    .host_table       (host_table),
    .host_score       (host_score),
    .rsp_table        (rsp_table),
    .rsp_score        (rsp_score),
    .bist_table       (bist_request[0]),
    .bist_score0      (bist_request[1]),
    .bist_score1      (bist_request[2]),
    .bist_dout_table  (bist_dout[0][31:0]),
    .bist_dout_score0 (bist_dout[1][31:0]),
    .bist_dout_score1 (bist_dout[2][31:0])
  );

  assign bist_dout[0][63:32] = '0;
  assign bist_dout[1][63:32] = '0;
  assign bist_dout[2][63:32] = '0;

  // ==========================================================================
  // Host interface
  // ==========================================================================

  logic        host_cmd_valid;
  logic        host_cmd_write;
  logic [15:0] host_cmd_addr;
  logic [31:0] host_cmd_wdata;
  logic        host_cmd_done;
  logic [31:0] host_cmd_rdata;

  spi_slave u_spi_slave (
    .spi_sclk       (spi_sclk_core),
    .spi_cs_n       (spi_cs_n_core),
    .spi_mosi       (spi_mosi_core),
    .spi_miso       (spi_miso_core),
    .clk            (clk),
    .rst_n          (rst_core_n),
    .rst_async_n    (rst_pad_n),
    .test_mode      (test_mode_core),
    .host_cmd_valid (host_cmd_valid),
    .host_cmd_write (host_cmd_write),
    .host_cmd_addr  (host_cmd_addr),
    .host_cmd_wdata (host_cmd_wdata),
    .host_cmd_done  (host_cmd_done),
    .host_cmd_rdata (host_cmd_rdata)
  );

  logic                  mbist_start;
  logic                  mbist_busy;
  logic                  mbist_done;
  logic                  mbist_block;
  logic                  mbist_pass;
  logic [NUM_MACROS-1:0] mbist_fail;
  logic [15:0]           mbist_cycles;

  register_file u_register_file (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .host_cmd_valid     (host_cmd_valid),
    .host_cmd_write     (host_cmd_write),
    .host_cmd_addr      (host_cmd_addr),
    .host_cmd_wdata     (host_cmd_wdata),
    .host_cmd_done      (host_cmd_done),
    .host_cmd_rdata     (host_cmd_rdata),
    .ch_enable_set      (ch_enable_set),
    .ch_enable_clear    (ch_enable_clear),
    .start_arm          (start_arm),
    .start_time         (start_time),
    .start_mask         (start_mask),
    .start_armed        (start_armed),
    .ch_running         (ch_run),
    .sample_index       (sample_index),
    .channel_config     (channel_config),
    .epoch_enable       (epoch_enable),
    .epoch_period       (epoch_period),
    .loop_enable        (loop_enable),
    .loop_kp            (loop_kp),
    .loop_ki            (loop_ki),
    .loop_idle          (loop_idle),
    .latency_valid      (latency_valid),
    .latency_value      (latency_value),
    .eng_enable         (eng_enable),
    .eng_ref            (eng_ref),
    .eng_coef           (eng_coef),
    .eng_commit         (eng_commit),
    .eng_release        (eng_release),
    .eng_busy           (eng_busy),
    .eng_commit_pending (eng_commit_pending),
    .eng_published_bank (eng_published_bank),
    .eng_map_held       (eng_map_held),
    .eng_sweeps         (eng_sweeps),
    .eng_published      (eng_published),
    .eng_overrun        (eng_overrun),
    .eng_epoch_skipped  (eng_epoch_skipped),
    .result_bin         (result_bin),
    .result_score       (result_score),
    .result_cycles      (result_cycles),
    .sweep_cycles       (sweep_cycles),
    .eng_cycles         (eng_cycles),
    .snapshot           (snapshot),
    .host_table         (host_table),
    .host_score         (host_score),
    .host_master0       (host_master0),
    .host_master1       (host_master1),
    .host_slave         (host_slave),
    .host_loop          (host_loop),
    .rsp_table          (rsp_table),
    .rsp_score          (rsp_score),
    .rsp_master0        (rsp_master0),
    .rsp_master1        (rsp_master1),
    .rsp_slave          (rsp_slave),
    .rsp_loop           (rsp_loop),
    .mbist_start        (mbist_start),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_block        (mbist_block),
    .mbist_pass         (mbist_pass),
    .mbist_fail         (mbist_fail),
    .mbist_cycles       (mbist_cycles),
    .launch_slot        (launch_slot),
    .irq_out            (irq_core)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  mbist_cmd_t mbist_command;

  mbist_controller u_mbist_controller (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .start     (mbist_start),
    .busy      (mbist_busy),
    .done      (mbist_done),
    .block     (mbist_block),
    .cycles    (mbist_cycles),
    .command   (mbist_command),
    .port_fail (mbist_fail),
    .pass      (mbist_pass),
    .bist_pass (bist_pass_core),
    .bist_fail (bist_fail_core)
  );

  mbist_port #(.ADDR_BITS(10), .DATA_BITS(32)) u_mbist_table (
    .clk (clk), .rst_n (rst_core_n), .command (mbist_command),
    .request (bist_request[0]), .dout (bist_dout[0][31:0]), .fail (mbist_fail[0])
  );

  mbist_port #(.ADDR_BITS(10), .DATA_BITS(32)) u_mbist_score0 (
    .clk (clk), .rst_n (rst_core_n), .command (mbist_command),
    .request (bist_request[1]), .dout (bist_dout[1][31:0]), .fail (mbist_fail[1])
  );

  mbist_port #(.ADDR_BITS(10), .DATA_BITS(32)) u_mbist_score1 (
    .clk (clk), .rst_n (rst_core_n), .command (mbist_command),
    .request (bist_request[2]), .dout (bist_dout[2][31:0]), .fail (mbist_fail[2])
  );

  mbist_port #(.ADDR_BITS(9), .DATA_BITS(64)) u_mbist_master0 (
    .clk (clk), .rst_n (rst_core_n), .command (mbist_command),
    .request (bist_request[3]), .dout (bist_dout[3]), .fail (mbist_fail[3])
  );

  mbist_port #(.ADDR_BITS(9), .DATA_BITS(64)) u_mbist_master1 (
    .clk (clk), .rst_n (rst_core_n), .command (mbist_command),
    .request (bist_request[4]), .dout (bist_dout[4]), .fail (mbist_fail[4])
  );

  mbist_port #(.ADDR_BITS(8), .DATA_BITS(64)) u_mbist_slave (
    .clk (clk), .rst_n (rst_core_n), .command (mbist_command),
    .request (bist_request[5]), .dout (bist_dout[5]), .fail (mbist_fail[5])
  );

  mbist_port #(.ADDR_BITS(8), .DATA_BITS(64)) u_mbist_loop (
    .clk (clk), .rst_n (rst_core_n), .command (mbist_command),
    .request (bist_request[6]), .dout (bist_dout[6]), .fail (mbist_fail[6])
  );

endmodule
