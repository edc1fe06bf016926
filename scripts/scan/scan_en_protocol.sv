// ============================================================================
// scan_en_protocol.sv : scan_en settling time before each clk edge
// ============================================================================

`timescale 1ns / 1ps

module scan_en_protocol #(
  parameter real SETTLE = 10.0    // ten 1.0 GHz functional periods, in ns
) (
  input wire clk,
  input wire scan_en
);

  realtime last_change = 0.0;
  realtime last_edge   = 0.0;
  bit      changed     = 1'b0;
  bit      clocked     = 1'b0;
  integer  changes     = 0;
  integer  errors      = 0;

  // A change in the time step of an edge is caught by whichever of the two
  // blocks runs second, because their order within the step is not defined.
  always @(scan_en) begin
    changes     = changes + 1;
    changed     = 1'b1;
    last_change = $realtime;
    if (clocked && last_edge == $realtime) begin
      errors = errors + 1;
      $error("scan_en changed to %b at the clk edge at %0.3f ns", scan_en, $realtime);
    end
  end

  always @(posedge clk) begin
    clocked   = 1'b1;
    last_edge = $realtime;
    if (scan_en !== 1'b0 && scan_en !== 1'b1) begin
      errors = errors + 1;
      $error("scan_en is %b at the clk edge at %0.3f ns", scan_en, $realtime);
    end else if (changed && $realtime - last_change < SETTLE) begin
      errors = errors + 1;
      $error("clk edge at %0.3f ns only %0.3f ns after scan_en changed to %b, %0.3f ns needed",
             $realtime, $realtime - last_change, scan_en, SETTLE);
    end
  end

  final $display("SCAN_EN PROTOCOL %0d changes %0d errors", changes, errors);

endmodule
