// ============================================================================
// grade_clock.sv   Core clock at the run's period
// ============================================================================

// The period comes from +period_ns, and the measured period is printed for
// the run's grade check.
module grade_clock #(
  parameter string CHECK = "SIMULATION"
) (
  output logic clk
);

  real period = 0.0;
  real first_edge;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period) || period <= 0.0) begin
      $fatal(1, "%s FAIL: no +period_ns given for clk", CHECK);
    end
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    @(posedge clk);
    first_edge = $realtime;
    @(posedge clk);
    $display("CLOCK clk period %.3f ns", $realtime - first_edge);
  end

endmodule
