// ============================================================================
// mbist_port.sv
// Per-macro BIST request pipeline and read comparator
// ============================================================================

module mbist_port
  import nanyuki_pkg::*;
#(
  parameter int ADDR_BITS = 10,
  parameter int DATA_BITS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  mbist_cmd_t           command,
  output bist_req_t            request,
  input  logic [DATA_BITS-1:0] dout,
  output logic                 fail
);

  logic                 in_range;
  logic                 enable_q;
  logic                 access_q;
  logic                 write_q;
  logic                 read_q;
  logic [ADDR_BITS-1:0] address_q;
  logic                 data_q;
  logic                 read_pending;
  logic                 pending_bit;
  logic                 compare;
  logic                 expected;
  logic [DATA_BITS-1:0] read_data;
  logic                 mismatch;

  // ==========================================================================
  // Request register
  // ==========================================================================

  // Addresses beyond this macro are skipped, so smaller macros wait
  assign in_range = (command.addr >> ADDR_BITS) == '0;

  // A core reset clears the access at once. The BIST enable has no
  // asynchronous clear and falls at the first core edge in reset, where the
  // controller's command is already clear, so the macro sees no access at
  // the edge before the change or at the edge after it. With the core clock
  // stopped in reset it stays high, with no access, until the clock runs.
  always_ff @(posedge clk) begin
    enable_q <= command.bist_enable;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q  <= 1'b0;
      write_q   <= 1'b0;
      read_q    <= 1'b0;
      address_q <= '0;
      data_q    <= 1'b0;
    end else begin
      access_q  <= (command.read || command.write) && in_range;
      write_q   <= command.write;
      read_q    <= command.read;
      address_q <= command.addr[ADDR_BITS-1:0];
      data_q    <= command.data_bit;
    end
  end

  assign request.enable = enable_q;
  assign request.men    = access_q;
  assign request.wen    = write_q;
  assign request.ren    = read_q;
  assign request.addr   = 10'(address_q);
  assign request.din    = 64'({DATA_BITS{data_q}});

  // ==========================================================================
  // Read compare
  // ==========================================================================

  // Read data is registered beside the macro before the compare, because
  // the 1,024-word macros leave too little of the period for both
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      pending_bit  <= 1'b0;
      compare      <= 1'b0;
      expected     <= 1'b0;
      read_data    <= '0;
    end else begin
      read_pending <= access_q && read_q;
      pending_bit  <= data_q;
      compare      <= read_pending;
      expected     <= pending_bit;
      read_data    <= dout;
    end
  end

  assign mismatch = |(read_data ^ {DATA_BITS{expected}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (command.clear) begin
      fail <= 1'b0;
    end else if (compare && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
