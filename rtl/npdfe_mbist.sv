// ---------------------------------------------------------------------------
// npdfe_mbist.sv   memory self-test controller, March C-
// ---------------------------------------------------------------------------

module npdfe_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             h_run,

  // Start and registers, from the crossing unit
  input  logic             start,
  input  logic [5:0]       start_mask,
  output logic             busy,
  input  logic [1:0]       reg_index,
  output logic [31:0]      reg_rdata,

  // Data-path hold
  output logic             dp_run,

  // Memory clocks and BIST enables
  output logic [5:0]       ram_clock_enable,
  output logic [5:0]       ram_bist_en,

  // Operation, taken by the macros
  output logic             op_enable,
  output logic             op_write,
  output logic [7:0]       op_addr,
  output logic [2:0]       op_background,
  output logic             op_polarity,

  // Comparison, two edges behind the operation
  output logic             compare_enable,
  output logic [2:0]       compare_background,
  output logic             compare_polarity,
  input  logic [5:0][31:0] ram_compare
);

  localparam int MEMORIES = 6;

  localparam logic [2:0] LAST_BACKGROUND = 3'd5;
  localparam logic [2:0] LAST_ELEMENT    = 3'd5;

  // Edges of the restore phase, counted from the fall of the requests: the
  // clocks run and the data path leaves reset on the third, and the test
  // ends after the 256-cycle fill and the last coefficient reset write.
  localparam logic [8:0] RESTORE_RUN  = 9'd2;
  localparam logic [8:0] RESTORE_LAST = 9'd261;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SETUP,
    PHASE_MARCH,
    PHASE_FLUSH,
    PHASE_STOP,
    PHASE_RESTORE
  } phase_t;

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------

  logic                    mbist_clk;
  logic                    clock_needed;
  logic                    abort;

  phase_t                  phase;
  logic                    setup_count;
  logic [8:0]              restore_count;
  logic                    aborted;
  logic                    done;
  logic [5:0]              mask;

  logic [5:0]              request;
  logic [5:0]              enable_first;
  logic [5:0]              enable_second;

  logic [2:0]              next_background;
  logic [2:0]              next_element;
  logic [7:0]              next_addr;
  logic                    next_second;
  logic                    element_down;
  logic                    element_pair;
  logic                    addr_last;
  logic                    element_last;
  logic                    march_last;
  logic                    op_load;
  logic                    next_write;
  logic [2:0]              op_element;

  logic                    stage_enable;
  logic [2:0]              stage_background;
  logic                    stage_polarity;
  logic [2:0]              stage_element;
  logic [7:0]              stage_addr;
  logic [2:0]              compare_element;
  logic [7:0]              compare_addr;

  logic [5:0]              fail_now;
  logic [5:0]              failed;
  logic [2:0]              fail_memory;
  logic [31:0]             fail_bits;
  logic                    fail_valid;
  logic [2:0]              record_memory;
  logic [2:0]              record_background;
  logic [2:0]              record_element;
  logic [7:0]              record_addr;
  logic [31:0]             record_bits;

  // -------------------------------------------------------------------------
  // Controller clock gate
  // -------------------------------------------------------------------------

  // The enables have no reset and settle on this clock after rst_n, so the
  // gate stays open while any of them is set. It is open during rst_n too,
  // so that a reset from power-up reaches every register on an edge as well.
  assign clock_needed = !rst_n
                     || busy
                     || start
                     || (|request)
                     || (|enable_first)
                     || (|enable_second)
                     || (!h_run && (|mask));

  npdfe_clock_gate u_cg_mbist (
    .clk         (clk),
    .enable      (clock_needed),
    .test_enable (test_mode),
    .gclk        (mbist_clk)
  );

  // hresetn ends a running test and clears the results
  assign abort = !h_run;

  // -------------------------------------------------------------------------
  // Test phases
  // -------------------------------------------------------------------------

  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      busy <= 1'b0;
      setup_count <= 1'b0;
      restore_count <= '0;
      aborted <= 1'b0;
      done <= 1'b0;
      mask <= '0;
      request <= '0;
      dp_run <= 1'b1;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (abort) begin
            done <= 1'b0;
            mask <= '0;
          end else if (start) begin
            phase <= PHASE_SETUP;
            busy <= 1'b1;
            setup_count <= 1'b0;
            aborted <= 1'b0;
            done <= 1'b0;
            mask <= start_mask;
            request <= start_mask;
            dp_run <= 1'b0;
          end
        end
        PHASE_SETUP,
        PHASE_MARCH,
        PHASE_FLUSH,
        PHASE_STOP: begin
          if (abort || phase == PHASE_STOP) begin
            phase <= PHASE_RESTORE;
            restore_count <= '0;
            request <= '0;
          end else if (phase == PHASE_SETUP) begin
            setup_count <= 1'b1;
            if (setup_count) begin
              phase <= PHASE_MARCH;
            end
          end else if (phase == PHASE_MARCH) begin
            if (march_last) begin
              phase <= PHASE_FLUSH;
            end
          end else begin
            phase <= PHASE_STOP;
          end
          if (abort) begin
            aborted <= 1'b1;
            mask <= '0;
          end
        end
        PHASE_RESTORE: begin
          restore_count <= restore_count + 1'b1;
          if (restore_count == RESTORE_RUN) begin
            dp_run <= 1'b1;
          end
          if (restore_count == RESTORE_LAST) begin
            phase <= PHASE_IDLE;
            busy <= 1'b0;
            done <= !aborted && !abort;
          end
          if (abort) begin
            aborted <= 1'b1;
            mask <= '0;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Memory clock and enable handover
  // -------------------------------------------------------------------------

  // The enables follow the request on two successive edges, and a memory's
  // clock runs only while all three agree. An enable therefore changes only
  // on an edge that the memory does not see, with the next one stopped too.
  // They have no reset, so that rst_n stops the clocks at once through the
  // request and the enables fall afterwards on stopped edges.
  always_ff @(posedge mbist_clk) begin
    enable_first <= request;
    enable_second <= enable_first;
  end

  assign ram_clock_enable = ~(request ^ enable_first) & ~(enable_first ^ enable_second);
  assign ram_bist_en = enable_first & {MEMORIES{!test_mode && !scan_en}};

  // -------------------------------------------------------------------------
  // March position of the next operation
  // -------------------------------------------------------------------------

  // Elements 1 to 4 read and then write each address, 0 only writes and 5
  // only reads. Elements 3 and 4 run down the addresses.
  assign element_down = (next_element == 3'd3) || (next_element == 3'd4);
  assign element_pair = (next_element != 3'd0) && (next_element != LAST_ELEMENT);
  assign addr_last = element_down ? (next_addr == 8'd0) : (next_addr == 8'd255);
  assign element_last = addr_last && (next_second || !element_pair);
  assign march_last = element_last && (next_element == LAST_ELEMENT) && (next_background == LAST_BACKGROUND);
  assign next_write = (next_element == 3'd0) || next_second;

  assign op_load = (phase == PHASE_SETUP && setup_count) || (phase == PHASE_MARCH);

  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_background <= '0;
      next_element <= '0;
      next_addr <= '0;
      next_second <= 1'b0;
    end else if (phase == PHASE_IDLE) begin
      next_background <= '0;
      next_element <= '0;
      next_addr <= '0;
      next_second <= 1'b0;
    end else if (op_load && !abort) begin
      if (element_pair && !next_second) begin
        next_second <= 1'b1;
      end else begin
        next_second <= 1'b0;
        if (!addr_last) begin
          next_addr <= element_down ? next_addr - 1'b1 : next_addr + 1'b1;
        end else if (next_element == LAST_ELEMENT) begin
          next_element <= '0;
          next_addr <= '0;
          next_background <= next_background + 1'b1;
        end else begin
          next_element <= next_element + 1'b1;
          next_addr <= (next_element == 3'd2 || next_element == 3'd3) ? 8'd255 : 8'd0;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Operation and comparison broadcast
  // -------------------------------------------------------------------------

  // A read taken at edge t is in the read register at t + 1, and its
  // comparison is recorded at t + 2, so the comparison fields trail the
  // operation by two edges.
  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_enable <= 1'b0;
      op_write <= 1'b0;
      op_addr <= '0;
      op_background <= '0;
      op_polarity <= 1'b0;
      op_element <= '0;
    end else if (op_load && !abort) begin
      op_enable <= 1'b1;
      op_write <= next_write;
      op_addr <= next_addr;
      op_background <= next_background;
      op_polarity <= next_write ? next_element[0] : !next_element[0];
      op_element <= next_element;
    end else begin
      op_enable <= 1'b0;
      op_write <= 1'b0;
    end
  end

  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_enable <= 1'b0;
      stage_background <= '0;
      stage_polarity <= 1'b0;
      stage_element <= '0;
      stage_addr <= '0;
      compare_enable <= 1'b0;
      compare_background <= '0;
      compare_polarity <= 1'b0;
      compare_element <= '0;
      compare_addr <= '0;
    end else begin
      stage_enable <= op_enable && !op_write && !abort;
      stage_background <= op_background;
      stage_polarity <= op_polarity;
      stage_element <= op_element;
      stage_addr <= op_addr;
      compare_enable <= stage_enable && !abort;
      compare_background <= stage_background;
      compare_polarity <= stage_polarity;
      compare_element <= stage_element;
      compare_addr <= stage_addr;
    end
  end

  // -------------------------------------------------------------------------
  // Results
  // -------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < MEMORIES; i++) begin
      fail_now[i] = compare_enable && mask[i] && (|ram_compare[i]);
    end
  end

  // Reads of several memories fail together only at one address, and the
  // lowest index is recorded.
  always_comb begin
    fail_memory = '0;
    fail_bits = '0;
    for (int i = MEMORIES - 1; i >= 0; i--) begin
      if (fail_now[i]) begin
        fail_memory = 3'(i);
        fail_bits = ram_compare[i];
      end
    end
  end

  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= '0;
      fail_valid <= 1'b0;
      record_memory <= '0;
      record_background <= '0;
      record_element <= '0;
      record_addr <= '0;
      record_bits <= '0;
    end else if (abort || (phase == PHASE_IDLE && start)) begin
      failed <= '0;
      fail_valid <= 1'b0;
      record_memory <= '0;
      record_background <= '0;
      record_element <= '0;
      record_addr <= '0;
      record_bits <= '0;
    end else begin
      failed <= failed | fail_now;
      if (!fail_valid && (|fail_now)) begin
        fail_valid <= 1'b1;
        record_memory <= fail_memory;
        record_background <= compare_background;
        record_element <= compare_element;
        record_addr <= compare_addr;
        record_bits <= fail_bits;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Register read
  // -------------------------------------------------------------------------

  always_comb begin
    reg_rdata = '0;
    case (reg_index)
      2'd0: reg_rdata[5:0] = mask;
      2'd1: begin
        reg_rdata[0] = busy;
        reg_rdata[1] = done;
        reg_rdata[2] = |failed;
        reg_rdata[13:8] = failed;
        reg_rdata[21:16] = mask;
      end
      2'd2: begin
        reg_rdata[2:0] = record_memory;
        reg_rdata[3] = record_memory[2];
        reg_rdata[6:4] = record_background;
        reg_rdata[10:8] = record_element;
        reg_rdata[23:16] = record_addr;
        reg_rdata[31] = fail_valid;
      end
      default: reg_rdata = record_bits;
    endcase
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  logic [5:0] enable_before;
  logic [5:0] clock_before;

  // An enable may change only on an edge that its memory's gate held back,
  // and the next edge must be held back as well.
  always_ff @(posedge clk) begin
    enable_before <= enable_first;
    clock_before <= ram_clock_enable;
    if (rst_n && !test_mode) begin
      for (int i = 0; i < MEMORIES; i++) begin
        if (enable_first[i] != enable_before[i]) begin
          assert (!clock_before[i] && !ram_clock_enable[i]);
        end
      end
      assert (!(start && busy));
      assert (!(op_enable && !(&(enable_first | ~mask))));
    end
  end

endmodule
