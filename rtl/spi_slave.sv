// ============================================================================
// spi_slave.sv
// SPI mode 0 target and command crossing
// ============================================================================

module spi_slave
  import nanyuki_pkg::*;
(
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,
  input  logic        test_mode,
  output logic        host_cmd_valid,
  output logic        host_cmd_write,
  output logic [15:0] host_cmd_addr,
  output logic [31:0] host_cmd_wdata,
  input  logic        host_cmd_done,
  input  logic [31:0] host_cmd_rdata
);

  // ==========================================================================
  // SPI clock
  // ==========================================================================

  logic spi_clk;

  clock_mux u_clock_mux (
    .func_clk    (spi_sclk),
    .test_clk    (clk),
    .select_test (test_mode),
    .clk_out     (spi_clk)
  );

  // ==========================================================================
  // Frame logic, cleared while spi_cs_n is high
  // ==========================================================================

  // Bit count before the rising edge that completes each field
  localparam logic [6:0] BIT_COMMAND    = 7'd7;
  localparam logic [6:0] BIT_READ_DONE  = 7'd23;
  localparam logic [6:0] BIT_READ_LOAD  = 7'd31;
  localparam logic [6:0] BIT_WRITE_DONE = 7'd55;

  logic [6:0]  bit_count;
  logic [46:0] shift_reg;
  logic        frame_read;
  logic        frame_write;
  logic        read_loaded;
  logic        read_load;
  logic        read_ready;
  logic [31:0] read_data;
  logic [7:0]  command_byte;
  logic        frame_clear_n;

  assign frame_clear_n = ~spi_cs_n;
  assign command_byte  = {shift_reg[6:0], spi_mosi};
  assign read_load     = frame_read && read_ready && (bit_count == BIT_READ_LOAD);

  // The counter stops at 64, so bits beyond the last never start a new field.
  // Read data is loaded into the top of the same shift register and leaves
  // from bit 46.
  always_ff @(posedge spi_clk or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      bit_count   <= '0;
      shift_reg   <= '0;
      frame_read  <= 1'b0;
      frame_write <= 1'b0;
      read_loaded <= 1'b0;
    end else begin
      bit_count <= bit_count + {6'd0, ~bit_count[6]};
      if (read_load) begin
        shift_reg   <= {read_data, shift_reg[13:0], spi_mosi};
        read_loaded <= 1'b1;
      end else begin
        shift_reg <= {shift_reg[45:0], spi_mosi};
      end
      if (bit_count == BIT_COMMAND) begin
        frame_read  <= (command_byte == CMD_READ);
        frame_write <= (command_byte == CMD_WRITE);
      end
    end
  end

  // ==========================================================================
  // Frame valid, cleared by the core reset
  // ==========================================================================

  // Set only at the first rising edge, so a frame that overlaps a core reset
  // stays invalid to its end even when the reset is released mid-frame. The
  // clear is the chip reset before its synchronizer, released at least one
  // core edge before the core leaves reset, so that a frame whose first edge
  // comes in the first core cycle after the core's release is served. Its
  // command completes at least 23 SCLK periods after that edge, with the core
  // out of reset.
  logic frame_valid;

  always_ff @(posedge spi_clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      frame_valid <= 1'b0;
    end else if (bit_count == '0) begin
      frame_valid <= 1'b1;
    end
  end

  // ==========================================================================
  // Held command and request toggle
  // ==========================================================================

  logic        read_complete;
  logic        write_complete;
  logic        request_toggle;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  assign read_complete  = frame_valid && frame_read && (bit_count == BIT_READ_DONE);
  assign write_complete = frame_valid && frame_write && (bit_count == BIT_WRITE_DONE);

  // Reset by the core reset only, so that raising spi_cs_n early never
  // disturbs a command that is still crossing.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      held_write     <= 1'b0;
      held_addr      <= '0;
      held_wdata     <= '0;
    end else begin
      if (read_complete || write_complete) begin
        request_toggle <= ~request_toggle;
        held_write     <= write_complete;
      end
      if (read_complete) begin
        held_addr <= {shift_reg[14:0], spi_mosi};
      end
      if (write_complete) begin
        held_addr  <= shift_reg[46:31];
        held_wdata <= {shift_reg[30:0], spi_mosi};
      end
    end
  end

  // ==========================================================================
  // Command crossing into clk_core
  // ==========================================================================

  logic request_sync;
  logic request_seen;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign host_cmd_valid = request_sync ^ request_seen;
  assign host_cmd_write = held_write;
  assign host_cmd_addr  = held_addr;
  assign host_cmd_wdata = held_wdata;

  // ==========================================================================
  // Read data and ready toggle
  // ==========================================================================

  logic ready_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data    <= '0;
      ready_toggle <= 1'b0;
    end else if (host_cmd_done) begin
      read_data    <= host_cmd_rdata;
      ready_toggle <= request_sync;
    end
  end

  // ==========================================================================
  // Ready crossing into the SPI clock
  // ==========================================================================

  // SCLK runs only inside frames, so the answer to a read is seen only on the
  // turnaround edges. That leaves 25 core cycles for a memory window at 20 MHz.
  logic ready_sync;

  sync_2ff u_ready_sync (
    .clk   (spi_clk),
    .rst_n (rst_n),
    .d     (ready_toggle),
    .q     (ready_sync)
  );

  assign read_ready = (ready_sync == request_toggle);

  // ==========================================================================
  // MISO
  // ==========================================================================

  logic miso_bit;

  // Data bits leave after the falling edges that follow rising edges 32 to 63
  always_ff @(negedge spi_clk or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      miso_bit <= 1'b0;
    end else begin
      miso_bit <= shift_reg[46] && read_loaded && (bit_count[6:5] == 2'b01);
    end
  end

  // Frame valid also forces MISO low while the core is in reset
  assign spi_miso = miso_bit & frame_valid;

endmodule
