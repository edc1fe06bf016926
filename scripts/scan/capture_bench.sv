// ============================================================================
// capture_bench.sv : scan load, one capture pulse and unload
// ============================================================================

`timescale 1ns / 1ps

module capture_bench;

  reg                clk = 1'b0;
  reg                scan_en = 1'b1;
  reg  [`CHAINS-1:0] scan_in = '0;
  wire [`CHAINS-1:0] scan_out;
  reg  [`CHAINS-1:0] patterns [0:`LOAD+`UNLOAD-1];
  string             pattern_file, observed_file;
  integer            observed, cycle, capture_gap;

  localparam real SETTLE = 10.0;

  `DUT dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  scan_en_protocol #(.SETTLE(SETTLE)) protocol (
    .clk     (clk),
    .scan_en (scan_en)
  );

  // Shift cycles run at 10 ns, with scan_in set on the falling edge and
  // scan_out read 1 ns before the rising one.
  task automatic shift(input integer line, input bit record);
    scan_in = patterns[line];
    #4 if (record) $fdisplay(observed, "%b", scan_out);
    #1 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file)) begin
      $display("CAPTURE ERROR: +patterns= and +observed= are required");
      $finish;
    end
    if (!$value$plusargs("capture_gap=%d", capture_gap)) capture_gap = SETTLE;
    $readmemb(pattern_file, patterns);
    observed = $fopen(observed_file, "w");
    if (observed == 0) begin
      $display("CAPTURE ERROR: cannot write %s", observed_file);
      $finish;
    end

    // load
    for (cycle = 0; cycle < `LOAD; cycle = cycle + 1) shift(cycle, 1'b0);

    // capture
    scan_en = 1'b0;
    #(capture_gap) clk = 1'b1;
    #0.5 clk = 1'b0;
    #(SETTLE) scan_en = 1'b1;
    #(SETTLE);

    // unload
    for (cycle = `LOAD; cycle < `LOAD + `UNLOAD; cycle = cycle + 1) shift(cycle, 1'b1);

    $fclose(observed);
    $display("CAPTURE DONE %0d load %0d unload cycles, capture %0d ns after scan_en fell",
             `LOAD, `UNLOAD, capture_gap);
    $finish;
  end

endmodule
