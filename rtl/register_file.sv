// ============================================================================
// register_file.sv
// Host registers, status, interrupt and window decode
// ============================================================================

module register_file
  import nanyuki_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_cmd_valid,
  input  logic        host_cmd_write,
  input  logic [15:0] host_cmd_addr,
  input  logic [31:0] host_cmd_wdata,
  output logic        host_cmd_done,
  output logic [31:0] host_cmd_rdata,
  output logic [NUM_CHANNELS-1:0] ch_enable_set,
  output logic [NUM_CHANNELS-1:0] ch_enable_clear,
  output logic        start_arm,
  output logic [15:0] start_time,
  output logic [NUM_CHANNELS-1:0] start_mask,
  input  logic        start_armed,
  input  logic [NUM_CHANNELS-1:0] ch_running,
  input  logic [31:0] sample_index,
  output channel_config_t channel_config,
  output logic        epoch_enable,
  output logic [23:0] epoch_period,
  output logic        loop_enable,
  output logic [3:0]  loop_kp,
  output logic [3:0]  loop_ki,
  input  logic        loop_idle,
  input  logic [NUM_CORR-1:0]   latency_valid,
  input  logic [NUM_CORR*4-1:0] latency_value,
  output logic        eng_enable,
  output logic [3:0]  eng_ref,
  output logic [NUM_PAIRS*32-1:0] eng_coef,
  output logic        eng_commit,
  output logic        eng_release,
  input  logic        eng_busy,
  input  logic        eng_commit_pending,
  input  logic        eng_published_bank,
  input  logic        eng_map_held,
  input  logic [7:0]  eng_sweeps,
  input  logic        eng_published,
  input  logic        eng_overrun,
  input  logic        eng_epoch_skipped,
  input  logic [9:0]  result_bin,
  input  logic [31:0] result_score,
  input  logic [NUM_PAIRS*8-1:0] result_cycles,
  input  logic [31:0] sweep_cycles,
  input  logic [31:0] eng_cycles,
  input  logic [NUM_CHANNELS*16-1:0] snapshot,
  output host_req_t   host_table,
  output host_req_t   host_score,
  output host_req_t   host_master0,
  output host_req_t   host_master1,
  output host_req_t   host_slave,
  output host_req_t   host_loop,
  input  host_rsp_t   rsp_table,
  // verilator lint_off UNUSEDSIGNAL
  input  host_rsp_t   rsp_score,
  input  host_rsp_t   rsp_master0,
  input  host_rsp_t   rsp_master1,
  input  host_rsp_t   rsp_slave,
  input  host_rsp_t   rsp_loop,
  // verilator lint_on UNUSEDSIGNAL
  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_block,
  input  logic        mbist_pass,
  input  logic [NUM_MACROS-1:0] mbist_fail,
  input  logic [15:0] mbist_cycles,
  input  logic        launch_slot,
  output logic        irq_out
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int NUM_WINDOWS = 6;

  localparam int WINDOW_TABLE   = 0;
  localparam int WINDOW_SCORE   = 1;
  localparam int WINDOW_MASTER0 = 2;
  localparam int WINDOW_MASTER1 = 3;
  localparam int WINDOW_SLAVE   = 4;
  localparam int WINDOW_LOOP    = 5;

  localparam logic [15:0] REG_SNAPSHOT_BASE = 16'h0030;
  localparam logic [23:0] EPOCH_PERIOD_INIT = 24'd25575;
  localparam logic [8:0]  LOOP_CTRL_INIT    = 9'h184;

  localparam int STICKY_TABLE_REFUSED = 0;
  localparam int STICKY_COEF_REFUSED  = 1;
  localparam int STICKY_EPOCH_SKIPPED = 2;
  localparam int STICKY_MBIST_REFUSED = 3;
  localparam int STICKY_MBIST_BLOCKED = 4;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic                   write_command;
  logic                   write_irq_status;
  logic                   write_irq_enable;
  logic                   write_sticky;
  logic                   write_ch_enable;
  logic                   write_ch_start;
  logic                   write_epoch_ctrl;
  logic                   write_epoch_period;
  logic                   write_loop_ctrl;
  logic                   write_loop_latency;
  logic                   write_eng_ctrl;
  logic                   write_eng_ref;
  logic                   write_eng_commit;
  logic                   write_mbist_ctrl;
  logic                   coef_space;
  logic                   snapshot_space;
  logic                   write_coef;
  logic                   write_channel;
  logic [NUM_WINDOWS-1:0] window_hit;

  assign write_command      = host_cmd_valid && host_cmd_write;
  assign write_irq_status   = write_command && (host_cmd_addr == REG_IRQ_STATUS);
  assign write_irq_enable   = write_command && (host_cmd_addr == REG_IRQ_ENABLE);
  assign write_sticky       = write_command && (host_cmd_addr == REG_STICKY);
  assign write_ch_enable    = write_command && (host_cmd_addr == REG_CH_ENABLE);
  assign write_ch_start     = write_command && (host_cmd_addr == REG_CH_START);
  assign write_epoch_ctrl   = write_command && (host_cmd_addr == REG_EPOCH_CTRL);
  assign write_epoch_period = write_command && (host_cmd_addr == REG_EPOCH_PERIOD);
  assign write_loop_ctrl    = write_command && (host_cmd_addr == REG_LOOP_CTRL);
  assign write_loop_latency = write_command && (host_cmd_addr == REG_LOOP_LATENCY);
  assign write_eng_ctrl     = write_command && (host_cmd_addr == REG_ENG_CTRL);
  assign write_eng_ref      = write_command && (host_cmd_addr == REG_ENG_REF);
  assign write_eng_commit   = write_command && (host_cmd_addr == REG_ENG_COMMIT);
  assign write_mbist_ctrl   = write_command && (host_cmd_addr == REG_MBIST_CTRL);

  assign coef_space     = (host_cmd_addr[15:4] == REG_COEF_BASE[15:4]) && (host_cmd_addr[3:0] < 4'(NUM_PAIRS));
  assign snapshot_space = (host_cmd_addr[15:4] == REG_SNAPSHOT_BASE[15:4]) && (host_cmd_addr[3:0] < 4'(NUM_CHANNELS));
  assign write_coef     = write_command && coef_space;

  // Channel c, field f at 0x0100 + 4c + f
  assign write_channel = write_command
                      && (host_cmd_addr[15:8] == REG_CHANNEL_BASE[15:8])
                      && (host_cmd_addr[7:2] < 6'(NUM_CHANNELS))
                      && (host_cmd_addr[1:0] != 2'd3);

  assign window_hit[WINDOW_TABLE]   = (host_cmd_addr[15:10] == WIN_TABLE[15:10]);
  assign window_hit[WINDOW_SCORE]   = (host_cmd_addr[15:10] == WIN_SCORE[15:10]);
  assign window_hit[WINDOW_MASTER0] = (host_cmd_addr[15:10] == WIN_MASTER0[15:10]);
  assign window_hit[WINDOW_MASTER1] = (host_cmd_addr[15:10] == WIN_MASTER1[15:10]);
  assign window_hit[WINDOW_SLAVE]   = (host_cmd_addr[15:9] == WIN_SLAVE[15:9]);
  assign window_hit[WINDOW_LOOP]    = (host_cmd_addr[15:9] == WIN_LOOP[15:9]);

  // ==========================================================================
  // Refusal rules
  // ==========================================================================

  logic                    mbist_starting;
  logic                    blocked;
  logic                    enable_refused;
  logic                    window_refused;
  logic                    window_issue;
  logic                    coef_refused;
  logic                    bist_request;
  logic                    bist_allowed;
  logic                    bist_accepted;

  // The own flag covers the cycles between the accepted start and the
  // controller's block, so that the block begins with mbist_start.
  assign blocked = mbist_starting || mbist_block;

  assign enable_refused = blocked
                       && ((write_ch_enable && (host_cmd_wdata[NUM_CHANNELS-1:0] != '0))
                        || write_ch_start
                        || (write_epoch_ctrl && host_cmd_wdata[0])
                        || (write_eng_ctrl && host_cmd_wdata[0]));

  assign window_refused = host_cmd_valid && (window_hit != '0) && blocked;
  assign window_issue   = host_cmd_valid && (window_hit != '0) && !blocked;

  assign coef_refused = (write_coef || write_eng_ref) && eng_commit_pending;

  assign bist_request  = write_mbist_ctrl && host_cmd_wdata[0];
  assign bist_allowed  = (ch_running == '0)
                      && !start_armed
                      && !epoch_enable
                      && !eng_enable
                      && !eng_busy
                      && loop_idle
                      && !blocked;
  assign bist_accepted = bist_request && bist_allowed;

  // ==========================================================================
  // Command registers
  // ==========================================================================

  logic [9:0]             command_addr;
  logic [31:0]            command_data;
  logic                   command_write;
  logic                   request_pulse;
  logic [NUM_WINDOWS-1:0] window_select;
  logic [NUM_WINDOWS-1:0] window_response;
  logic                   window_done;
  logic                   channel_strobe;
  logic                   enable_strobe;
  logic                   start_strobe;
  logic                   commit_strobe;
  logic                   release_strobe;
  logic                   bist_strobe;
  logic [2:0]             irq_status;

  assign window_response = {rsp_loop.done, rsp_slave.done, rsp_master1.done,
                            rsp_master0.done, rsp_score.done, rsp_table.done};
  assign window_done     = (window_select & window_response) != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_addr  <= '0;
      command_data  <= '0;
      command_write <= 1'b0;
    end else if (host_cmd_valid) begin
      command_addr  <= host_cmd_addr[9:0];
      command_data  <= host_cmd_wdata;
      command_write <= host_cmd_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_select <= '0;
    end else if (host_cmd_valid) begin
      window_select <= window_hit & {NUM_WINDOWS{!blocked}};
    end else if (window_done) begin
      window_select <= '0;
    end
  end

  // A write of 1 to RESULT releases the map only while RESULT reads 1, so a
  // write in the last cycle of a run cannot release the map that the run
  // publishes at its end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pulse  <= 1'b0;
      channel_strobe <= 1'b0;
      enable_strobe  <= 1'b0;
      start_strobe   <= 1'b0;
      commit_strobe  <= 1'b0;
      release_strobe <= 1'b0;
      bist_strobe    <= 1'b0;
    end else begin
      request_pulse  <= window_issue;
      channel_strobe <= write_channel;
      enable_strobe  <= write_ch_enable && !enable_refused;
      start_strobe   <= write_ch_start && !enable_refused;
      commit_strobe  <= write_eng_commit && host_cmd_wdata[0];
      release_strobe <= write_irq_status && host_cmd_wdata[0] && irq_status[0];
      bist_strobe    <= bist_accepted;
    end
  end

  // ==========================================================================
  // Memory window requests
  // ==========================================================================

  host_req_t window_request;

  assign window_request.valid = request_pulse;
  assign window_request.write = command_write;
  assign window_request.addr  = {2'b00, command_addr};
  assign window_request.wdata = command_data;

  always_comb begin
    host_table         = window_request;
    host_score         = window_request;
    host_master0       = window_request;
    host_master1       = window_request;
    host_slave         = window_request;
    host_loop          = window_request;
    host_table.valid   = request_pulse && window_select[WINDOW_TABLE];
    host_score.valid   = request_pulse && window_select[WINDOW_SCORE];
    host_master0.valid = request_pulse && window_select[WINDOW_MASTER0];
    host_master1.valid = request_pulse && window_select[WINDOW_MASTER1];
    host_slave.valid   = request_pulse && window_select[WINDOW_SLAVE];
    host_loop.valid    = request_pulse && window_select[WINDOW_LOOP];
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic [2:0] irq_enable;
  logic [8:0] loop_ctrl;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable   <= '0;
      epoch_enable <= 1'b0;
      epoch_period <= EPOCH_PERIOD_INIT;
      loop_ctrl    <= LOOP_CTRL_INIT;
      eng_enable   <= 1'b0;
      eng_ref      <= '0;
    end else begin
      if (write_irq_enable) begin
        irq_enable <= host_cmd_wdata[2:0];
      end
      if (write_epoch_ctrl && !enable_refused) begin
        epoch_enable <= host_cmd_wdata[0];
      end
      if (write_epoch_period) begin
        epoch_period <= host_cmd_wdata[23:0];
      end
      if (write_loop_ctrl) begin
        loop_ctrl <= host_cmd_wdata[8:0];
      end
      if (write_eng_ctrl && !enable_refused) begin
        eng_enable <= host_cmd_wdata[0];
      end
      if (write_eng_ref && !coef_refused) begin
        eng_ref <= host_cmd_wdata[3:0];
      end
    end
  end

  assign loop_kp     = loop_ctrl[3:0];
  assign loop_ki     = loop_ctrl[7:4];
  assign loop_enable = loop_ctrl[8];

  // ==========================================================================
  // Channel control and configuration
  // ==========================================================================

  // Start time and mask are valid only with start_arm, which captures them
  assign ch_enable_set   = {NUM_CHANNELS{enable_strobe}} & command_data[NUM_CHANNELS-1:0];
  assign ch_enable_clear = {NUM_CHANNELS{enable_strobe}} & ~command_data[NUM_CHANNELS-1:0];
  assign start_arm       = start_strobe;
  assign start_time      = command_data[15:0];
  assign start_mask      = command_data[16 +: NUM_CHANNELS];

  assign channel_config.valid   = channel_strobe;
  assign channel_config.channel = command_addr[5:2];
  assign channel_config.field   = command_addr[1:0];
  assign channel_config.data    = command_data;

  // ==========================================================================
  // Coefficient shadow bank
  // ==========================================================================

  // Each pair is loaded from command_data one cycle after its write, through
  // its own clock gate, because the bank is wide and written rarely. The
  // gates also open during reset, so the pairs clear even in a simulation
  // that starts with the core reset already low and never sees its edge.
  logic [NUM_PAIRS-1:0]       coef_load;
  logic [NUM_PAIRS-1:0][31:0] coef;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_load <= '0;
    end else begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        coef_load[p] <= write_coef && !coef_refused && (host_cmd_addr[3:0] == 4'(p));
      end
    end
  end

  for (genvar p = 0; p < NUM_PAIRS; p++) begin : g_coef
    logic        gated_clk;
    logic [31:0] pair;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (coef_load[p] | ~rst_n),
      .test_enable (1'b0),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair <= '0;
      end else begin
        pair <= command_data;
      end
    end

    assign coef[p]              = pair;
    assign eng_coef[32*p +: 32] = pair;
  end

  // ==========================================================================
  // Engine and memory BIST pulses
  // ==========================================================================

  logic mbist_finished;

  assign eng_commit  = commit_strobe;
  assign eng_release = release_strobe;
  assign mbist_start = bist_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_starting <= 1'b0;
      mbist_finished <= 1'b0;
    end else begin
      if (bist_accepted) begin
        mbist_starting <= 1'b1;
      end else if (mbist_block) begin
        mbist_starting <= 1'b0;
      end
      if (mbist_done) begin
        mbist_finished <= 1'b1;
      end else if (bist_accepted) begin
        mbist_finished <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Interrupt and sticky status
  // ==========================================================================

  logic [2:0] irq_set;
  logic [2:0] irq_clear;
  logic [4:0] sticky;
  logic [4:0] sticky_set;
  logic [4:0] sticky_clear;

  assign irq_set   = {mbist_done, eng_overrun, eng_published};
  assign irq_clear = write_irq_status ? host_cmd_wdata[2:0] : 3'd0;

  assign sticky_set[STICKY_TABLE_REFUSED] = window_select[WINDOW_TABLE] && rsp_table.done && rsp_table.refused;
  assign sticky_set[STICKY_COEF_REFUSED]  = coef_refused;
  assign sticky_set[STICKY_EPOCH_SKIPPED] = eng_epoch_skipped;
  assign sticky_set[STICKY_MBIST_REFUSED] = bist_request && !bist_allowed;
  assign sticky_set[STICKY_MBIST_BLOCKED] = window_refused || enable_refused;

  assign sticky_clear = write_sticky ? host_cmd_wdata[4:0] : 5'd0;

  // A hardware set in the same cycle as a host clear leaves the bit set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      sticky     <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      sticky     <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // The pad path to the forwarded sample clock is a multicycle path that
  // relies on this register changing only in the launch slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_out <= 1'b0;
    end else if (launch_slot) begin
      irq_out <= (irq_status & irq_enable) != '0;
    end
  end

  // ==========================================================================
  // Offset latency
  // ==========================================================================

  logic [3:0] loop_latency;
  logic [3:0] latency_next;

  always_comb begin
    latency_next = write_loop_latency ? 4'd0 : loop_latency;
    for (int k = 0; k < NUM_CORR; k++) begin
      if (latency_valid[k] && (latency_value[4*k +: 4] > latency_next)) begin
        latency_next = latency_value[4*k +: 4];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_latency <= '0;
    end else begin
      loop_latency <= latency_next;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] register_rdata;
  logic [31:0] window_rdata;
  logic [95:0] cycles_word;

  // Integer cycles, four signed bytes to a word, unused pairs read 0
  assign cycles_word = 96'(result_cycles);

  always_comb begin
    register_rdata = '0;
    case (host_cmd_addr)
      REG_ID:           register_rdata = CHIP_ID;
      REG_STATUS:       register_rdata = {28'd0, start_armed, eng_commit_pending, mbist_busy, eng_busy};
      REG_IRQ_STATUS:   register_rdata = {29'd0, irq_status};
      REG_IRQ_ENABLE:   register_rdata = {29'd0, irq_enable};
      REG_STICKY:       register_rdata = {27'd0, sticky};
      REG_CH_ENABLE:    register_rdata = {{(32-NUM_CHANNELS){1'b0}}, ch_running};
      REG_SAMPLE_COUNT: register_rdata = sample_index;
      REG_EPOCH_CTRL:   register_rdata = {31'd0, epoch_enable};
      REG_EPOCH_PERIOD: register_rdata = {8'd0, epoch_period};
      REG_LOOP_CTRL:    register_rdata = {23'd0, loop_ctrl};
      REG_LOOP_LATENCY: register_rdata = {28'd0, loop_latency};
      REG_ENG_CTRL:     register_rdata = {31'd0, eng_enable};
      REG_ENG_REF:      register_rdata = {28'd0, eng_ref};
      REG_ENG_STATUS:   register_rdata = {16'd0, eng_sweeps, 5'd0, eng_map_held, eng_published_bank, eng_busy};
      REG_RESULT_BIN:   register_rdata = {22'd0, result_bin};
      REG_RESULT_SCORE: register_rdata = result_score;
      REG_RESULT_CYC0:  register_rdata = cycles_word[31:0];
      REG_RESULT_CYC1:  register_rdata = cycles_word[63:32];
      REG_RESULT_CYC2:  register_rdata = cycles_word[95:64];
      REG_SWEEP_CYCLES: register_rdata = sweep_cycles;
      REG_ENG_CYCLES:   register_rdata = eng_cycles;
      REG_MBIST_STATUS: register_rdata = {22'd0, mbist_fail, mbist_pass, mbist_finished, mbist_busy};
      REG_MBIST_CYCLES: register_rdata = {16'd0, mbist_cycles};
      default:          register_rdata = '0;
    endcase
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (snapshot_space && (host_cmd_addr[3:0] == 4'(c))) begin
        register_rdata = {16'd0, snapshot[16*c +: 16]};
      end
    end
    for (int p = 0; p < NUM_PAIRS; p++) begin
      if (coef_space && (host_cmd_addr[3:0] == 4'(p))) begin
        register_rdata = coef[p];
      end
    end
  end

  // A window address decodes to no register, so the two sources are ORed
  always_comb begin
    window_rdata = '0;
    if (window_select[WINDOW_TABLE]) begin
      window_rdata = window_rdata | rsp_table.rdata;
    end
    if (window_select[WINDOW_SCORE]) begin
      window_rdata = window_rdata | rsp_score.rdata;
    end
    if (window_select[WINDOW_MASTER0]) begin
      window_rdata = window_rdata | rsp_master0.rdata;
    end
    if (window_select[WINDOW_MASTER1]) begin
      window_rdata = window_rdata | rsp_master1.rdata;
    end
    if (window_select[WINDOW_SLAVE]) begin
      window_rdata = window_rdata | rsp_slave.rdata;
    end
    if (window_select[WINDOW_LOOP]) begin
      window_rdata = window_rdata | rsp_loop.rdata;
    end
  end

  assign host_cmd_rdata = register_rdata | window_rdata;
  assign host_cmd_done  = (host_cmd_valid && !window_issue) || window_done;

endmodule
