// ---------------------------------------------------------------------------
// npdfe_writer.sv   sample input and delay-line writer
// ---------------------------------------------------------------------------

module npdfe_writer
  import npdfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Sample input
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [11:0]           in_data,
  output logic                  smp_accept,
  output logic                  smp_field,

  // Sequencer
  input  logic                  pass_start,
  output logic                  block_accepted,
  output logic                  block_stored,
  output logic                  fill_active,
  output logic [ADDR_W-1:0]     fill_addr,
  input  logic                  dly_read,
  input  logic [ADDR_W-1:0]     read_addr_f0,
  input  logic [ADDR_W-1:0]     read_addr_f1,
  input  logic [ADDR_W-1:0]     read_addr_u0,
  input  logic [ADDR_W-1:0]     read_addr_u1,

  // Delay-line copies
  output logic                  dly_men,
  output logic                  dly_wen,
  output logic [ADDR_W-1:0]     dly_addr_f0,
  output logic [ADDR_W-1:0]     dly_addr_f1,
  output logic [ADDR_W-1:0]     dly_addr_u0,
  output logic [ADDR_W-1:0]     dly_addr_u1,
  output logic [WORD_W-1:0]     dly_wdata
);

  localparam int SLOT_W = $clog2(SLOT_CYCLES);

  logic                      running;
  logic [SLOT_W-1:0]         slot;
  logic [WAITING_W-1:0]      waiting;
  logic                      accept_q;
  logic [SAMPLE_W-1:0]       sample_q;
  logic [LANE_INDEX_W-1:0]   position;
  logic [SAMPLE_W-1:0]       even_sample;
  logic                      word_ready;
  logic                      write_pending;
  logic                      write_last;
  logic [ADDR_W-1:0]         write_addr;
  logic [ADDR_W-1:0]         next_word;
  logic [WORD_W-1:0]         write_word;
  logic                      do_write;

  // -------------------------------------------------------------------------
  // Zero fill after reset
  // -------------------------------------------------------------------------

  // The fill also gives the address of the coefficient reset values, which
  // the sequencer writes on port B.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b1;
      fill_addr <= '0;
    end else if (fill_active) begin
      fill_addr <= fill_addr + 1'b1;
      fill_active <= (fill_addr != ADDR_W'(DLY_WORDS - 1));
    end
  end

  assign running = !fill_active;

  // -------------------------------------------------------------------------
  // Input handshake
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (running) begin
      slot <= (slot == SLOT_W'(SLOT_CYCLES - 1)) ? '0 : slot + 1'b1;
    end
  end

  // The count can only fall between the decision and the ready cycle, so
  // deciding one cycle early is safe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= running && (slot == SLOT_W'(SLOT_CYCLES - 1)) && (waiting < WAITING_W'(2 * LANES));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      smp_field <= 1'b0;
    end else begin
      accept_q <= in_valid && in_ready;
      smp_field <= in_valid && in_ready && in_data[11];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
    end else if (in_ready) begin
      sample_q <= in_data[SAMPLE_W-1:0];
    end
  end

  assign smp_accept = accept_q;

  // Samples accepted and not yet in a started pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= waiting + WAITING_W'(accept_q) - (pass_start ? WAITING_W'(LANES) : '0);
    end
  end

  // -------------------------------------------------------------------------
  // Two samples a word
  // -------------------------------------------------------------------------

  assign word_ready = accept_q && position[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_accepted <= 1'b0;
    end else begin
      block_accepted <= accept_q && (position == LANE_INDEX_W'(LANES - 1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      even_sample <= '0;
    end else if (accept_q) begin
      position <= (position == LANE_INDEX_W'(LANES - 1)) ? '0 : position + 1'b1;
      if (!position[0]) begin
        even_sample <= sample_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_addr <= '0;
      write_last <= 1'b0;
      next_word <= '0;
    end else if (word_ready) begin
      write_word <= {6'd0, sample_q, 6'd0, even_sample};
      write_addr <= next_word;
      write_last <= (position == LANE_INDEX_W'(LANES - 1));
      next_word <= next_word + 1'b1;
    end
  end

  // Reads of the sequencer come first. A word waits at most a few cycles,
  // against at least 24 cycles between words.
  assign do_write = write_pending && !dly_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      block_stored <= 1'b0;
    end else begin
      write_pending <= word_ready || (write_pending && !do_write);
      block_stored <= do_write && write_last;
    end
  end

  // -------------------------------------------------------------------------
  // Delay-line ports
  // -------------------------------------------------------------------------

  assign dly_men = dly_read || do_write || fill_active;
  assign dly_wen = !dly_read && (do_write || fill_active);
  assign dly_wdata = fill_active ? '0 : write_word;

  always_comb begin
    if (dly_read) begin
      dly_addr_f0 = read_addr_f0;
      dly_addr_f1 = read_addr_f1;
      dly_addr_u0 = read_addr_u0;
      dly_addr_u1 = read_addr_u1;
    end else if (fill_active) begin
      dly_addr_f0 = fill_addr;
      dly_addr_f1 = fill_addr;
      dly_addr_u0 = fill_addr;
      dly_addr_u1 = fill_addr;
    end else begin
      dly_addr_f0 = write_addr;
      dly_addr_f1 = write_addr;
      dly_addr_u0 = write_addr;
      dly_addr_u1 = write_addr;
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(dly_read && fill_active));
      assert (!(word_ready && write_pending && !do_write));
      assert (!(pass_start && (waiting < WAITING_W'(LANES))));
    end
  end

endmodule
