// Bench top that moves the scheduler's cycle counter on when a case asks for it.
module drm_tb_clock;

  drm_tb bench ();

  // The sum wraps at the counter's own width.
  always @(negedge bench.clk) begin
    if (scheduler_clock::moved != scheduler_clock::asked) begin
      bench.dut.u_scheduler.now = bench.dut.u_scheduler.now + scheduler_clock::cycles;
      scheduler_clock::moved = scheduler_clock::asked;
    end
  end

endmodule
