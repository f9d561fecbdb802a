// ---------------------------------------------------------------------------
// output_tb.sv   unit testbench of the output queue
// ---------------------------------------------------------------------------

module output_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  logic        q_push = 1'b0;
  logic [15:0] q_data = '0;
  logic        q_room;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [15:0] out_data;

  npdfe_output dut (.*);

  // -------------------------------------------------------------------------
  // Checks at the rising edge, stimulus at the falling edge
  // -------------------------------------------------------------------------

  logic [15:0] expected [$];
  int errors = 0;
  int pushed = 0;
  int taken = 0;
  int push_share = 50;
  int ready_share = 50;
  int full_rate_start = 0;
  logic        held_valid = 1'b0;
  logic [15:0] held_data = '0;

  task automatic fail(input string message);
    errors++;
    $display("output_tb: ERROR at %0t: %s", $time, message);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({q_room, out_valid, out_data})) fail("unknown value on an output");
      if (q_room != (expected.size() < 2)) fail($sformatf("q_room %0b with %0d entries", q_room, expected.size()));
      if (out_valid != (expected.size() != 0)) fail("out_valid does not match the entries");
      if (held_valid && !(out_valid && out_data == held_data)) fail("word changed before it was taken");
      if (out_valid && out_data != expected[0]) fail($sformatf("word %h, expected %h", out_data, expected[0]));
      held_valid = out_valid && !out_ready;
      held_data = out_data;
      if (out_valid && out_ready) begin
        void'(expected.pop_front());
        taken++;
      end
      if (q_push) begin
        expected.push_back(q_data);
        pushed++;
      end
    end
  end

  always @(negedge clk) begin
    q_push = rst_n && q_room && (int'($urandom_range(0, 99)) < push_share);
    q_data = 16'($urandom);
    out_ready = (int'($urandom_range(0, 99)) < ready_share);
  end

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // balanced, output slow, input slow, both at full rate
    repeat (2000) @(negedge clk);
    ready_share = 10;
    repeat (2000) @(negedge clk);
    push_share = 10;
    ready_share = 90;
    repeat (2000) @(negedge clk);
    push_share = 100;
    ready_share = 100;
    full_rate_start = taken;
    repeat (2000) @(negedge clk);
    if (taken - full_rate_start < 1998)
      fail($sformatf("%0d words in 2000 cycles at full rate", taken - full_rate_start));

    // reset with words in the queue
    push_share = 100;
    ready_share = 0;
    repeat (10) @(negedge clk);
    #1;
    rst_n = 1'b0;
    #1;
    if (out_valid) fail("out_valid high in reset");
    expected.delete();
    held_valid = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    push_share = 50;
    ready_share = 50;
    repeat (2000) @(negedge clk);

    $display("output_tb: %0d words pushed, %0d taken, %0d errors", pushed, taken, errors);
    if (taken < 3000) fail("too few words taken");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
