// ============================================================================
// host_tb.sv
// Unit testbench of spi_slave and register_file
// ============================================================================

// verilator lint_off ZERODLY
module host_tb;
  import nanyuki_pkg::*;

  // ==========================================================================
  // Clocks, reset and pads
  // ==========================================================================

  localparam real CORE_PERIOD = 9.775;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  real sclk_half = 25.0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic        host_cmd_valid;
  logic        host_cmd_write;
  logic [15:0] host_cmd_addr;
  logic [31:0] host_cmd_wdata;
  logic        host_cmd_done;
  logic [31:0] host_cmd_rdata;

  logic [NUM_CHANNELS-1:0]    ch_enable_set;
  logic [NUM_CHANNELS-1:0]    ch_enable_clear;
  logic                       start_arm;
  logic [15:0]                start_time;
  logic [NUM_CHANNELS-1:0]    start_mask;
  logic                       start_armed = 1'b0;
  logic [NUM_CHANNELS-1:0]    ch_running = '0;
  logic [31:0]                sample_index = 32'h1234_5678;
  channel_config_t            channel_config;
  logic                       epoch_enable;
  logic [23:0]                epoch_period;
  logic                       loop_enable;
  logic [3:0]                 loop_kp;
  logic [3:0]                 loop_ki;
  logic                       loop_idle = 1'b1;
  logic [NUM_CORR-1:0]        latency_valid = '0;
  logic [NUM_CORR*4-1:0]      latency_value = '0;
  logic                       eng_enable;
  logic [3:0]                 eng_ref;
  logic [NUM_PAIRS*32-1:0]    eng_coef;
  logic                       eng_commit;
  logic                       eng_release;
  logic                       eng_busy = 1'b0;
  logic                       eng_commit_pending = 1'b0;
  logic                       eng_published_bank = 1'b1;
  logic                       eng_map_held = 1'b0;
  logic [7:0]                 eng_sweeps = 8'h5C;
  logic                       eng_published = 1'b0;
  logic                       eng_overrun = 1'b0;
  logic                       eng_epoch_skipped = 1'b0;
  logic [9:0]                 result_bin = 10'h2B7;
  logic [31:0]                result_score = 32'hFFFF_FF85;
  logic [NUM_PAIRS*8-1:0]     result_cycles = 56'hFF_FE01_8081_7F00;
  logic [31:0]                sweep_cycles = 32'd7168;
  logic [31:0]                eng_cycles = 32'd7295;
  logic [NUM_CHANNELS*16-1:0] snapshot;
  host_req_t                  host_request [6];
  host_rsp_t                  host_response [6];
  logic                       mbist_start;
  logic                       mbist_busy = 1'b0;
  logic                       mbist_done = 1'b0;
  logic                       mbist_block = 1'b0;
  logic                       mbist_pass = 1'b0;
  logic [NUM_MACROS-1:0]      mbist_fail = '0;
  logic [15:0]                mbist_cycles = 16'd10301;
  logic                       launch_slot;
  logic                       irq_out;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_snapshot
    assign snapshot[16*c +: 16] = 16'hA000 + 16'(c * 257);
  end

  spi_slave u_spi_slave (
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_async_n    (rst_n),
    .test_mode      (test_mode),
    .host_cmd_valid (host_cmd_valid),
    .host_cmd_write (host_cmd_write),
    .host_cmd_addr  (host_cmd_addr),
    .host_cmd_wdata (host_cmd_wdata),
    .host_cmd_done  (host_cmd_done),
    .host_cmd_rdata (host_cmd_rdata)
  );

  register_file u_register_file (
    .clk                (clk),
    .rst_n              (rst_n),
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
    .ch_running         (ch_running),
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
    .host_table         (host_request[0]),
    .host_score         (host_request[1]),
    .host_master0       (host_request[2]),
    .host_master1       (host_request[3]),
    .host_slave         (host_request[4]),
    .host_loop          (host_request[5]),
    .rsp_table          (host_response[0]),
    .rsp_score          (host_response[1]),
    .rsp_master0        (host_response[2]),
    .rsp_master1        (host_response[3]),
    .rsp_slave          (host_response[4]),
    .rsp_loop           (host_response[5]),
    .mbist_start        (mbist_start),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_block        (mbist_block),
    .mbist_pass         (mbist_pass),
    .mbist_fail         (mbist_fail),
    .mbist_cycles       (mbist_cycles),
    .launch_slot        (launch_slot),
    .irq_out            (irq_out)
  );

  // ==========================================================================
  // Error count
  // ==========================================================================

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  task automatic check_word(input logic [31:0] actual, input logic [31:0] expected, input string what);
    if (actual !== expected) begin
      errors++;
      $display("ERROR at %0t: %s read 0x%08h, expected 0x%08h", $time, what, actual, expected);
    end
  endtask

  // ==========================================================================
  // Launch slot and interrupt pad rule
  // ==========================================================================

  logic [1:0] phase = '0;
  logic       launch_slot_past = 1'b0;
  logic       irq_out_past = 1'b0;

  assign launch_slot = (phase == 2'd0);

  always @(posedge clk) begin
    phase            <= phase + 2'd1;
    launch_slot_past <= launch_slot;
    irq_out_past     <= irq_out;
    if (rst_n && (irq_out != irq_out_past) && !launch_slot_past) begin
      check(1'b0, "irq_out changed outside the launch slot");
    end
  end

  // ==========================================================================
  // Datapath models
  // ==========================================================================

  int          window_latency [6] = '{4, 3, 12, 12, 12, 12};
  int          window_requests [6] = '{0, 0, 0, 0, 0, 0};
  int          window_writes [6] = '{0, 0, 0, 0, 0, 0};
  int          countdown [6] = '{0, 0, 0, 0, 0, 0};
  host_req_t   pending [6];
  logic [31:0] window_memory [6][4096];
  bit          table_refuse = 1'b0;

  function automatic logic [31:0] window_seed(input int window, input int addr);
    return 32'h0100_0000 * (window + 1) + 32'(addr) * 32'h0001_0003;
  endfunction

  initial begin
    for (int w = 0; w < 6; w++) begin
      for (int a = 0; a < 4096; a++) begin
        window_memory[w][a] = window_seed(w, a);
      end
    end
  end

  // Read data outside done is noise, so the register file must mask it
  always @(posedge clk) begin
    for (int w = 0; w < 6; w++) begin
      host_response[w].done    <= 1'b0;
      host_response[w].refused <= 1'b0;
      host_response[w].rdata   <= $urandom();
      if (host_request[w].valid) begin
        window_requests[w]++;
        pending[w] = host_request[w];
        if ((w == 0) && table_refuse) begin
          host_response[w].done    <= 1'b1;
          host_response[w].refused <= 1'b1;
          host_response[w].rdata   <= '0;
        end else begin
          countdown[w] = window_latency[w];
        end
      end
      if (countdown[w] > 0) begin
        countdown[w]--;
        if (countdown[w] == 0) begin
          host_response[w].done <= 1'b1;
          if (pending[w].write) begin
            window_writes[w]++;
            if ((w == 0) || (w == 5)) begin
              window_memory[w][pending[w].addr] = pending[w].wdata;
            end
            host_response[w].rdata <= '0;
          end else begin
            host_response[w].rdata <= window_memory[w][pending[w].addr];
          end
        end
      end
    end
  end

  // Channel run model: sets and clears act at once
  always @(posedge clk) begin
    ch_running <= (ch_running | ch_enable_set) & ~ch_enable_clear;
  end

  // BIST controller model: block follows busy by one cycle
  int bist_countdown = 0;

  always @(posedge clk) begin
    mbist_done  <= 1'b0;
    mbist_block <= mbist_busy;
    if (mbist_start) begin
      mbist_busy     <= 1'b1;
      bist_countdown = 20000;
    end else if (bist_countdown > 0) begin
      bist_countdown--;
      if (bist_countdown == 0) begin
        mbist_busy <= 1'b0;
        mbist_done <= 1'b1;
        mbist_pass <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Output pulse monitors
  // ==========================================================================

  channel_config_t       config_log [$];
  int                    commit_count = 0;
  int                    release_count = 0;
  int                    bist_start_count = 0;
  int                    arm_count = 0;
  logic [15:0]           armed_time;
  logic [NUM_CHANNELS-1:0] armed_mask;
  logic [NUM_CHANNELS-1:0] set_log;
  logic [NUM_CHANNELS-1:0] clear_log;
  int                    enable_pulses = 0;

  always @(posedge clk) begin
    if (channel_config.valid) begin
      config_log.push_back(channel_config);
    end
    if (eng_commit) begin
      commit_count++;
    end
    if (eng_release) begin
      release_count++;
    end
    if (mbist_start) begin
      bist_start_count++;
      check(u_register_file.blocked, "window block not raised with mbist_start");
    end
    if (start_arm) begin
      arm_count++;
      armed_time = start_time;
      armed_mask = start_mask;
    end
    if ((ch_enable_set != '0) || (ch_enable_clear != '0)) begin
      enable_pulses++;
      set_log   = ch_enable_set;
      clear_log = ch_enable_clear;
    end
    if ($countones({host_request[0].valid, host_request[1].valid, host_request[2].valid,
                    host_request[3].valid, host_request[4].valid, host_request[5].valid}) > 1) begin
      check(1'b0, "more than one window request in a cycle");
    end
  end

  // ==========================================================================
  // SPI host
  // ==========================================================================

  real cs_lead = 25.0;
  real frame_gap = 100.0;

  // Bits leave MSB first from out_bits[count-1]; MISO is sampled at every
  // rising edge into in_bits in the same order.
  task automatic spi_frame(input int count, input logic [127:0] out_bits, output logic [127:0] in_bits);
    in_bits  = '0;
    spi_cs_n = 1'b0;
    spi_mosi = out_bits[count-1];
    #(cs_lead);
    for (int i = count - 1; i >= 0; i--) begin
      spi_sclk   = 1'b1;
      in_bits[i] = spi_miso;
      #(sclk_half);
      spi_sclk = 1'b0;
      if (i > 0) begin
        spi_mosi = out_bits[i-1];
        #(sclk_half);
      end
    end

    // Select rises at the falling edge after the last bit, the earliest time
    spi_cs_n = 1'b1;
    #0.1;
    check(spi_miso === 1'b0, "spi_miso not low after the frame");
    #(frame_gap);
  endtask

  logic [127:0] frame_in_bits;

  task automatic spi_frame_only(input int count, input logic [127:0] out_bits);
    spi_frame(count, out_bits, frame_in_bits);
  endtask

  // Sends the same 64 bits several times in one frame, to reach past the
  // range of the bit counter
  task automatic spi_repeat(input int copies, input logic [63:0] pattern);
    spi_cs_n = 1'b0;
    for (int k = 0; k < copies; k++) begin
      for (int i = 63; i >= 0; i--) begin
        spi_mosi = pattern[i];
        #(sclk_half);
        spi_sclk = 1'b1;
        #(sclk_half);
        spi_sclk = 1'b0;
      end
    end
    spi_cs_n = 1'b1;
    #(frame_gap);
  endtask

  task automatic spi_write(input logic [15:0] addr, input logic [31:0] data);
    logic [127:0] in_bits;
    spi_frame(56, {72'd0, CMD_WRITE, addr, data}, in_bits);
    check(in_bits[55:0] == '0, "spi_miso not low during a write");
  endtask

  task automatic spi_read(input logic [15:0] addr, output logic [31:0] data);
    logic [127:0] in_bits;
    spi_frame(64, {64'd0, CMD_READ, addr, 8'd0, 32'd0}, in_bits);
    check(in_bits[63:32] == '0, "spi_miso not low before read data");
    data = in_bits[31:0];
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    spi_read(addr, data);
    check_word(data, expected, what);
  endtask

  // Offsets the next frame against clk_core by a fraction of a core period
  task automatic shift_phase(input int step);
    #(CORE_PERIOD * real'(step % 16) / 16.0);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Pulses a hardware set input in the cycle in which the next command
  // reaches the register file
  task automatic pulse_with_command(input int which);
    wait (host_cmd_valid);
    case (which)
      0:       eng_published = 1'b1;
      default: eng_epoch_skipped = 1'b1;
    endcase
    @(posedge clk);
    #0.5;
    eng_published     = 1'b0;
    eng_epoch_skipped = 1'b0;
  endtask

  task automatic pulse_input(ref logic signal);
    @(posedge clk);
    #0.5;
    signal = 1'b1;
    @(posedge clk);
    #0.5;
    signal = 1'b0;
  endtask

  // ==========================================================================
  // Helper running beside a frame
  // ==========================================================================

  localparam int HELPER_IDLE    = 0;
  localparam int HELPER_PUBLISH = 1;
  localparam int HELPER_SKIP    = 2;
  localparam int HELPER_LATENCY = 3;
  localparam int HELPER_RESET   = 4;

  int  helper_action = HELPER_IDLE;
  real reset_start;
  real reset_length;

  initial begin
    forever begin
      wait (helper_action != HELPER_IDLE);
      case (helper_action)
        HELPER_PUBLISH: pulse_with_command(0);
        HELPER_SKIP:    pulse_with_command(1);
        HELPER_LATENCY: report_with_command();
        default:        reset_pulse(reset_start, reset_length);
      endcase
      helper_action = HELPER_IDLE;
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  logic [15:0] unmapped [12] = '{16'h0005, 16'h000B, 16'h0038, 16'h0047, 16'h007F, 16'h0080,
                                 16'h0103, 16'h0120, 16'h0C00, 16'h1A00, 16'h1E00, 16'h2000};

  task automatic test_reset_values();
    expect_read(REG_ID, CHIP_ID, "ID");
    expect_read(REG_STATUS, 32'd0, "STATUS");
    expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS");
    expect_read(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    expect_read(REG_STICKY, 32'd0, "STICKY");
    expect_read(REG_CH_ENABLE, 32'd0, "CH_ENABLE");
    expect_read(REG_CH_START, 32'd0, "CH_START");
    expect_read(REG_SAMPLE_COUNT, 32'h1234_5678, "SAMPLE_COUNT");
    expect_read(REG_EPOCH_CTRL, 32'd0, "EPOCH_CTRL");
    expect_read(REG_EPOCH_PERIOD, 32'd25575, "EPOCH_PERIOD");
    expect_read(REG_LOOP_CTRL, 32'h184, "LOOP_CTRL");
    expect_read(REG_LOOP_LATENCY, 32'd0, "LOOP_LATENCY");
    expect_read(REG_ENG_CTRL, 32'd0, "ENG_CTRL");
    expect_read(REG_ENG_REF, 32'd0, "ENG_REF");
    expect_read(REG_ENG_COMMIT, 32'd0, "ENG_COMMIT");
    expect_read(REG_ENG_STATUS, 32'h5C02, "ENG_STATUS");
    expect_read(REG_RESULT_BIN, 32'h2B7, "RESULT_BIN");
    expect_read(REG_RESULT_SCORE, 32'hFFFF_FF85, "RESULT_SCORE");
    expect_read(REG_RESULT_CYC0, 32'h8081_7F00, "RESULT_CYC0");
    expect_read(REG_RESULT_CYC1, 32'h00FF_FE01, "RESULT_CYC1");
    expect_read(REG_RESULT_CYC2, 32'h0000_0000, "RESULT_CYC2");
    expect_read(REG_SWEEP_CYCLES, 32'd7168, "SWEEP_CYCLES");
    expect_read(REG_ENG_CYCLES, 32'd7295, "ENG_CYCLES");
    expect_read(REG_MBIST_CTRL, 32'd0, "MBIST_CTRL");
    expect_read(REG_MBIST_STATUS, 32'd0, "MBIST_STATUS");
    expect_read(REG_MBIST_CYCLES, 32'd10301, "MBIST_CYCLES");
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      expect_read(16'h0030 + 16'(c), 32'hA000 + 32'(c * 257), $sformatf("SNAPSHOT %0d", c));
    end
    for (int p = 0; p < NUM_PAIRS; p++) begin
      expect_read(REG_COEF_BASE + 16'(p), 32'd0, $sformatf("COEF %0d", p));
    end
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'd0, $sformatf("unmapped 0x%04h", unmapped[i]));
    end
    check(epoch_period == 24'd25575 && loop_kp == 4'd4 && loop_ki == 4'd8 && loop_enable, "control outputs after reset");
    check(!epoch_enable && !eng_enable && eng_ref == '0 && eng_coef == '0 && !irq_out, "enables after reset");
  endtask

  task automatic test_control_registers();
    spi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE written");
    spi_write(REG_EPOCH_PERIOD, 32'hFF00_1000);
    expect_read(REG_EPOCH_PERIOD, 32'h0000_1000, "EPOCH_PERIOD written");
    check(epoch_period == 24'h001000, "epoch_period output");
    spi_write(REG_LOOP_CTRL, 32'hFFFF_FE73);
    expect_read(REG_LOOP_CTRL, 32'h0000_0073, "LOOP_CTRL written");
    check(loop_kp == 4'h3 && loop_ki == 4'h7 && !loop_enable, "loop outputs");
    spi_write(REG_EPOCH_CTRL, 32'h3);
    expect_read(REG_EPOCH_CTRL, 32'h1, "EPOCH_CTRL written");
    check(epoch_enable, "epoch_enable output");
    spi_write(REG_EPOCH_CTRL, 32'h0);
    spi_write(REG_ENG_CTRL, 32'h1);
    expect_read(REG_ENG_CTRL, 32'h1, "ENG_CTRL written");
    check(eng_enable, "eng_enable output");
    spi_write(REG_ENG_CTRL, 32'h0);
    spi_write(REG_ENG_REF, 32'h0000_00F7);
    expect_read(REG_ENG_REF, 32'h7, "ENG_REF written");
    check(eng_ref == 4'h7, "eng_ref output");
    for (int p = 0; p < NUM_PAIRS; p++) begin
      spi_write(REG_COEF_BASE + 16'(p), 32'hC000_0000 + 32'(p * 32'h0101_0101));
    end
    for (int p = 0; p < NUM_PAIRS; p++) begin
      logic [31:0] value = 32'hC000_0000 + 32'(p * 32'h0101_0101);
      expect_read(REG_COEF_BASE + 16'(p), value, $sformatf("COEF %0d written", p));
      check(eng_coef[32*p +: 32] == value, $sformatf("eng_coef pair %0d", p));
    end
    spi_write(REG_ENG_COMMIT, 32'h0);
    check(commit_count == 0, "ENG_COMMIT of 0 committed");
    spi_write(REG_ENG_COMMIT, 32'h1);
    check(commit_count == 1, "ENG_COMMIT of 1 gave no single commit");
    spi_write(REG_SAMPLE_COUNT, 32'h0);
    spi_write(REG_ID, 32'h0);
    expect_read(REG_ID, CHIP_ID, "ID after a write");
  endtask

  task automatic test_channels();
    int first = config_log.size();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int f = 0; f < 3; f++) begin
        spi_write(REG_CHANNEL_BASE + 16'(4 * c + f), 32'h5A00_0000 + 32'(16 * c + f));
      end
    end
    spi_write(16'h0103, 32'hDEAD_0001);
    spi_write(16'h0120, 32'hDEAD_0002);
    spi_write(16'h0140, 32'hDEAD_0003);
    check(config_log.size() == first + 3 * NUM_CHANNELS, "channel_config pulse count");
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int f = 0; f < 3; f++) begin
        channel_config_t entry = config_log[first + 3 * c + f];
        check(entry.channel == 4'(c) && entry.field == 2'(f) && entry.data == 32'h5A00_0000 + 32'(16 * c + f),
              $sformatf("channel_config of channel %0d field %0d", c, f));
      end
    end
    expect_read(REG_CHANNEL_BASE + 16'd5, 32'd0, "channel register read");

    spi_write(REG_CH_ENABLE, 32'hFFFF_F0A5);
    check(enable_pulses == 1 && set_log == 8'hA5 && clear_log == 8'h5A, "CH_ENABLE set and clear pulses");
    expect_read(REG_CH_ENABLE, 32'h0A5, "CH_ENABLE readback");
    spi_write(REG_CH_ENABLE, 32'h0);
    expect_read(REG_CH_ENABLE, 32'h0, "CH_ENABLE cleared");

    spi_write(REG_CH_START, 32'hF123_BEEF);
    check(arm_count == 1 && armed_time == 16'hBEEF && armed_mask == 8'h23, "CH_START arm");
    spi_write(REG_CH_START, 32'h0FFF_0042);
    check(arm_count == 2 && armed_time == 16'h0042 && armed_mask == 8'hFF, "second CH_START arm");
    expect_read(REG_CH_START, 32'd0, "CH_START reads 0");
  endtask

  task automatic test_interrupts();
    int releases;

    spi_write(REG_IRQ_ENABLE, 32'h0);
    pulse_input(eng_published);
    core_cycles(8);
    check(!irq_out, "irq_out with IRQ_ENABLE clear");
    expect_read(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS RESULT");
    spi_write(REG_IRQ_ENABLE, 32'h1);
    core_cycles(8);
    check(irq_out, "irq_out with RESULT enabled");
    pulse_input(eng_overrun);
    pulse_input(mbist_done);
    expect_read(REG_IRQ_STATUS, 32'h7, "IRQ_STATUS all set");

    releases = release_count;
    spi_write(REG_IRQ_STATUS, 32'h2);
    check(release_count == releases, "OVERRUN clear released the map");
    expect_read(REG_IRQ_STATUS, 32'h5, "OVERRUN cleared");
    spi_write(REG_IRQ_STATUS, 32'h1);
    check(release_count == releases + 1, "RESULT clear gave no release");
    expect_read(REG_IRQ_STATUS, 32'h4, "RESULT cleared");
    core_cycles(8);
    check(!irq_out, "irq_out with only MBIST_DONE set and not enabled");
    spi_write(REG_IRQ_ENABLE, 32'h4);
    core_cycles(8);
    check(irq_out, "irq_out with MBIST_DONE enabled");
    spi_write(REG_IRQ_STATUS, 32'h4);
    core_cycles(8);
    check(!irq_out, "irq_out after clearing");

    // Hardware set against host clear. The clear of a RESULT that reads 1
    // releases the map, and the clear of one that reads 0 releases nothing.
    pulse_input(eng_published);
    releases = release_count;
    helper_action = HELPER_PUBLISH;
    spi_write(REG_IRQ_STATUS, 32'h1);
    wait (helper_action == HELPER_IDLE);
    check(release_count == releases + 1, "clear of a RESULT that read 1 gave no release");
    expect_read(REG_IRQ_STATUS, 32'h1, "RESULT set in the cycle of its clear");
    spi_write(REG_IRQ_STATUS, 32'h1);
    expect_read(REG_IRQ_STATUS, 32'h0, "RESULT cleared");
    releases = release_count;
    spi_write(REG_IRQ_STATUS, 32'h1);
    check(release_count == releases, "clear of a RESULT that read 0 released the map");
    helper_action = HELPER_PUBLISH;
    spi_write(REG_IRQ_STATUS, 32'h1);
    wait (helper_action == HELPER_IDLE);
    check(release_count == releases, "map released in the cycle of its publication");
    expect_read(REG_IRQ_STATUS, 32'h1, "RESULT published in the cycle of a clear");
    spi_write(REG_IRQ_STATUS, 32'h1);
    expect_read(REG_IRQ_STATUS, 32'h0, "RESULT cleared");

    pulse_input(eng_epoch_skipped);
    expect_read(REG_STICKY, 32'h4, "STICKY EPOCH_SKIPPED");
    helper_action = HELPER_SKIP;
    spi_write(REG_STICKY, 32'h4);
    wait (helper_action == HELPER_IDLE);
    expect_read(REG_STICKY, 32'h4, "EPOCH_SKIPPED set in the cycle of its clear");
    spi_write(REG_STICKY, 32'hFFFF_FFFF);
    expect_read(REG_STICKY, 32'h0, "STICKY cleared");
    spi_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_status();
    eng_busy           = 1'b1;
    eng_commit_pending = 1'b1;
    start_armed        = 1'b1;
    mbist_busy         = 1'b1;
    eng_map_held       = 1'b1;
    eng_published_bank = 1'b0;
    expect_read(REG_STATUS, 32'hF, "STATUS all set");
    expect_read(REG_ENG_STATUS, 32'h5C05, "ENG_STATUS held and busy");
    expect_read(REG_MBIST_STATUS, 32'h3, "MBIST_STATUS busy after an earlier run");
    eng_busy           = 1'b0;
    start_armed        = 1'b0;
    mbist_busy         = 1'b0;
    eng_map_held       = 1'b0;
    eng_published_bank = 1'b1;

    spi_write(REG_COEF_BASE + 16'd3, 32'h1111_2222);
    spi_write(REG_ENG_REF, 32'h2);
    expect_read(REG_COEF_BASE + 16'd3, 32'hC303_0303, "COEF kept while a commit is pending");
    expect_read(REG_ENG_REF, 32'h7, "ENG_REF kept while a commit is pending");
    expect_read(REG_STICKY, 32'h2, "STICKY COEF_REFUSED");
    spi_write(REG_STICKY, 32'h2);
    eng_commit_pending = 1'b0;
    spi_write(REG_COEF_BASE + 16'd3, 32'h1111_2222);
    expect_read(REG_COEF_BASE + 16'd3, 32'h1111_2222, "COEF after the commit");
    expect_read(REG_STICKY, 32'h0, "STICKY clear after the commit");
  endtask

  task automatic report_with_command();
    wait (host_cmd_valid);
    latency_valid = 2'b10;
    latency_value = 8'h60;
    @(posedge clk);
    #0.5;
    latency_valid = '0;
  endtask

  task automatic test_latency();
    @(posedge clk);
    #0.5;
    latency_valid = 2'b01;
    latency_value = 8'hF5;
    @(posedge clk);
    #0.5;
    latency_valid = 2'b10;
    latency_value = 8'h9F;
    @(posedge clk);
    #0.5;
    latency_valid = 2'b11;
    latency_value = 8'h72;
    @(posedge clk);
    #0.5;
    latency_valid = '0;
    expect_read(REG_LOOP_LATENCY, 32'd9, "LOOP_LATENCY maximum");
    spi_write(REG_LOOP_LATENCY, 32'h0);
    expect_read(REG_LOOP_LATENCY, 32'd0, "LOOP_LATENCY cleared");
    helper_action = HELPER_LATENCY;
    spi_write(REG_LOOP_LATENCY, 32'h0);
    wait (helper_action == HELPER_IDLE);
    expect_read(REG_LOOP_LATENCY, 32'd6, "report in the cycle of the clear");
  endtask

  task automatic test_windows();
    logic [15:0] bases [6] = '{WIN_TABLE, WIN_SCORE, WIN_MASTER0, WIN_MASTER1, WIN_SLAVE, WIN_LOOP};
    int          sizes [6] = '{1024, 1024, 1024, 1024, 512, 512};
    int          requests;

    for (int w = 0; w < 6; w++) begin
      for (int i = 0; i < 3; i++) begin
        int offset = (i == 0) ? 0 : ((i == 1) ? sizes[w] - 1 : 37 * (w + 1));
        requests = window_requests[w];
        shift_phase(w * 3 + i);
        expect_read(bases[w] + 16'(offset), window_seed(w, offset), $sformatf("window %0d word %0d", w, offset));
        check(window_requests[w] == requests + 1, $sformatf("window %0d request count", w));
      end
    end

    spi_write(WIN_TABLE + 16'd5, 32'h7FFF_0000);
    expect_read(WIN_TABLE + 16'd5, 32'h7FFF_0000, "table write");
    spi_write(WIN_LOOP + 16'd23, 32'h1234_ABCD);
    expect_read(WIN_LOOP + 16'd23, 32'h1234_ABCD, "loop state write");
    requests = window_writes[2];
    spi_write(WIN_MASTER0 + 16'd9, 32'h5555_5555);
    core_cycles(20);
    check(window_writes[2] == requests + 1, "master window write not forwarded");
    expect_read(WIN_MASTER0 + 16'd9, window_seed(2, 9), "master window after a write");

    // Worst answer in the turnaround at 20 MHz, every phase
    window_latency[3] = 25;
    for (int step = 0; step < 16; step++) begin
      shift_phase(step);
      expect_read(WIN_MASTER1 + 16'(step), window_seed(3, step), $sformatf("window at 25 cycles, phase %0d", step));
    end

    // A late answer returns 0 and leaves the next read intact
    window_latency[3] = 60;
    expect_read(WIN_MASTER1 + 16'd1, 32'd0, "late answer");
    window_latency[3] = 12;
    expect_read(WIN_MASTER1 + 16'd2, window_seed(3, 2), "read after a late answer");
    expect_read(REG_ID, CHIP_ID, "register read after a late answer");

    table_refuse = 1'b1;
    expect_read(WIN_TABLE + 16'd5, 32'd0, "refused table read");
    spi_write(WIN_TABLE + 16'd5, 32'h0000_1111);
    expect_read(REG_STICKY, 32'h1, "STICKY TABLE_REFUSED");
    table_refuse = 1'b0;
    expect_read(WIN_TABLE + 16'd5, 32'h7FFF_0000, "table after a refused write");
    spi_write(REG_STICKY, 32'h1);
    expect_read(REG_STICKY, 32'h0, "TABLE_REFUSED cleared");
  endtask

  task automatic test_mbist();
    int          starts;
    int          requests;
    int          configs;

    // Each condition alone refuses the start
    starts = bist_start_count;
    for (int condition = 0; condition < 6; condition++) begin
      case (condition)
        0: spi_write(REG_CH_ENABLE, 32'h80);
        1: start_armed = 1'b1;
        2: spi_write(REG_EPOCH_CTRL, 32'h1);
        3: spi_write(REG_ENG_CTRL, 32'h1);
        4: eng_busy = 1'b1;
        default: loop_idle = 1'b0;
      endcase
      spi_write(REG_MBIST_CTRL, 32'h1);
      expect_read(REG_STICKY, 32'h8, $sformatf("MBIST_REFUSED for condition %0d", condition));
      spi_write(REG_STICKY, 32'h8);
      case (condition)
        0: spi_write(REG_CH_ENABLE, 32'h0);
        1: start_armed = 1'b0;
        2: spi_write(REG_EPOCH_CTRL, 32'h0);
        3: spi_write(REG_ENG_CTRL, 32'h0);
        4: eng_busy = 1'b0;
        default: loop_idle = 1'b1;
      endcase
    end
    check(bist_start_count == starts, "refused start pulsed mbist_start");

    spi_write(REG_MBIST_CTRL, 32'h0);
    check(bist_start_count == starts, "MBIST_CTRL of 0 started a run");
    spi_write(REG_MBIST_CTRL, 32'h1);
    check(bist_start_count == starts + 1, "accepted start gave no mbist_start");
    expect_read(REG_STICKY, 32'h0, "STICKY after an accepted start");

    // Window accesses and enable writes are refused during the run
    requests = window_requests.sum();
    configs  = config_log.size();
    expect_read(WIN_LOOP + 16'd23, 32'd0, "loop state read during MBIST");
    spi_write(WIN_TABLE + 16'd5, 32'h0);
    check(window_requests.sum() == requests, "window request issued during MBIST");
    expect_read(REG_STICKY, 32'h10, "STICKY MBIST_BLOCKED for windows");
    spi_write(REG_STICKY, 32'h10);
    spi_write(REG_CH_ENABLE, 32'h0);
    expect_read(REG_STICKY, 32'h0, "CH_ENABLE write of 0 during MBIST");
    spi_write(REG_CH_ENABLE, 32'h1);
    spi_write(REG_CH_START, 32'h0001_0000);
    spi_write(REG_EPOCH_CTRL, 32'h1);
    spi_write(REG_ENG_CTRL, 32'h1);
    expect_read(REG_CH_ENABLE, 32'h0, "CH_ENABLE during MBIST");
    expect_read(REG_EPOCH_CTRL, 32'h0, "EPOCH_CTRL during MBIST");
    expect_read(REG_ENG_CTRL, 32'h0, "ENG_CTRL during MBIST");
    check(arm_count == 2, "CH_START armed during MBIST");
    expect_read(REG_STICKY, 32'h10, "STICKY MBIST_BLOCKED for enables");
    spi_write(REG_STICKY, 32'h10);
    spi_write(REG_CHANNEL_BASE, 32'h1);
    check(config_log.size() == configs + 1, "channel write during MBIST");
    spi_write(REG_MBIST_CTRL, 32'h1);
    check(bist_start_count == starts + 1, "second start during MBIST");
    expect_read(REG_STICKY, 32'h8, "MBIST_REFUSED during MBIST");
    spi_write(REG_STICKY, 32'h8);
    expect_read(REG_MBIST_STATUS, 32'h1, "MBIST_STATUS during the run");

    wait (!mbist_block);
    mbist_fail = 7'b0100100;
    expect_read(REG_MBIST_STATUS, 32'h126, "MBIST_STATUS after the run");
    expect_read(REG_IRQ_STATUS, 32'h4, "MBIST_DONE");
    spi_write(REG_IRQ_STATUS, 32'h4);
    expect_read(WIN_LOOP + 16'd23, 32'h1234_ABCD, "loop state read after MBIST");
    mbist_fail = '0;
  endtask

  function automatic int channel_offset(input int index);
    return 4 * ((index % (3 * NUM_CHANNELS)) / 3) + (index % 3);
  endfunction

  task automatic test_frames();
    logic [127:0] in_bits;
    int           configs = config_log.size();

    // Short, unknown and long frames
    spi_frame(55, {73'd0, CMD_WRITE, REG_CHANNEL_BASE, 31'h0BAD}, in_bits);
    spi_frame(56, {72'd0, 8'h0B, REG_CHANNEL_BASE, 32'h0BAD}, in_bits);
    spi_frame(56, {72'd0, 8'h82, REG_CHANNEL_BASE, 32'h0BAD}, in_bits);
    spi_frame(23, {105'd0, CMD_READ, 15'h0}, in_bits);
    check(config_log.size() == configs, "short or unknown frame executed");
    spi_frame(80, {48'd0, CMD_WRITE, REG_CHANNEL_BASE + 16'd1, 32'h600D_0001, 24'hFFFFFF}, in_bits);
    check(config_log.size() == configs + 1 && config_log[configs].data == 32'h600D_0001, "long write frame");
    spi_repeat(3, {CMD_WRITE, REG_CHANNEL_BASE + 16'd2, 32'h600D_0002, 8'h00});
    check(config_log.size() == configs + 2, "write repeated after 128 bits");
    spi_frame(80, {48'd0, CMD_READ, REG_ID, 8'hFF, 32'hFFFF_FFFF, 16'hFFFF}, in_bits);
    check(in_bits[47:16] == CHIP_ID && in_bits[15:0] == '0 && in_bits[79:48] == '0, "long read frame");
    spi_frame(40, {88'd0, CMD_READ, REG_ID, 8'h00, 8'h00}, in_bits);
    check(in_bits[7:0] == CHIP_ID[31:24], "short read frame");
    expect_read(REG_ID, CHIP_ID, "read after a short read frame");

    // Back-to-back writes, select raised at the earliest time, every phase
    configs   = config_log.size();
    frame_gap = 100.0;
    for (int i = 0; i < 48; i++) begin
      shift_phase(i);
      spi_write(REG_CHANNEL_BASE + 16'(channel_offset(i)), 32'h7000_0000 + 32'(i));
    end
    check(config_log.size() == configs + 48, "back-to-back write count");
    for (int i = 0; i < 48; i++) begin
      if (config_log.size() > configs + i) begin
        channel_config_t entry = config_log[configs + i];
        check(entry.data == 32'h7000_0000 + 32'(i) && {entry.channel, entry.field} == 6'(channel_offset(i)),
              $sformatf("back-to-back write %0d", i));
      end
    end

    // Reads at the shortest select lead and every phase
    cs_lead = 3.0;
    for (int i = 0; i < 16; i++) begin
      shift_phase(i);
      expect_read(REG_COEF_BASE + 16'(i % NUM_PAIRS), eng_coef[32*(i % NUM_PAIRS) +: 32], $sformatf("read at phase %0d", i));
    end
    cs_lead = 25.0;
  endtask

  // MISO must fall as soon as the core reset is asserted
  task automatic reset_pulse(input real start, input real length);
    #(start);
    rst_n = 1'b0;
    #1.0;
    check(spi_miso == 1'b0, "spi_miso high in reset");
    #(length);
    @(posedge clk);
    rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    int           configs;
    logic [31:0]  data;

    // Reset asserted and released inside a write frame
    configs = config_log.size();
    reset_start   = 20.0 * 50.0;
    reset_length  = 10.0 * 50.0;
    helper_action = HELPER_RESET;
    spi_frame_only(56, {72'd0, CMD_WRITE, REG_CHANNEL_BASE, 32'hBAD0_0001});
    wait (helper_action == HELPER_IDLE);
    check(config_log.size() == configs, "write overlapping a reset executed");

    // Frame that begins in reset, with reset released after its first edge
    rst_n = 1'b0;
    reset_start   = 0.0;
    reset_length  = cs_lead + 2.0 * 50.0;
    helper_action = HELPER_RESET;
    spi_frame_only(56, {72'd0, CMD_WRITE, REG_IRQ_ENABLE, 32'h7});
    wait (helper_action == HELPER_IDLE);
    expect_read(REG_IRQ_ENABLE, 32'h0, "write that began in reset");

    // MISO is low while the core is in reset
    reset_start   = cs_lead + 40.0 * 50.0 + 10.0;
    reset_length  = 10.0 * 50.0;
    helper_action = HELPER_RESET;
    spi_frame_only(64, {64'd0, CMD_READ, REG_ID, 8'd0, 32'd0});
    wait (helper_action == HELPER_IDLE);
    check(frame_in_bits[31:0] == {CHIP_ID[31:23], 23'd0}, "read cut by a reset");

    // A frame in the first core cycle after reset is served
    rst_n = 1'b0;
    #(200.0);
    @(posedge clk);
    rst_n = 1'b1;
    #1.0;
    cs_lead = 3.0;
    spi_write(REG_IRQ_ENABLE, 32'h3);
    cs_lead = 25.0;
    expect_read(REG_IRQ_ENABLE, 32'h3, "write in the first cycle after reset");

    rst_n = 1'b0;
    #(200.0);
    @(posedge clk);
    rst_n = 1'b1;
    #1.0;
    cs_lead = 3.0;
    spi_read(REG_IRQ_ENABLE, data);
    check_word(data, 32'h0, "read in the first cycle after reset");
    spi_read(REG_ID, data);
    check_word(data, CHIP_ID, "ID in the first cycle after reset");
    cs_lead = 25.0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(5.3 * CORE_PERIOD);
    @(posedge clk);
    rst_n = 1'b1;
    #(3.1);

    test_reset_values();
    test_control_registers();
    test_channels();
    test_interrupts();
    test_status();
    test_latency();
    test_windows();
    test_mbist();
    test_frames();
    test_core_reset();

    if (errors == 0) begin
      $display("HOST UNIT PASS");
      $finish;
    end else begin
      $display("HOST UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #(20_000_000.0);
    $display("HOST UNIT FAIL: time-out");
    $fatal(1);
  end

endmodule
