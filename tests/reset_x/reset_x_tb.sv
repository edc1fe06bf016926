// ============================================================================
// reset_x_tb.sv : four-state reset of a stopped cluster
// ============================================================================

// Power-up leaves every register and memory unknown. rst_n is then held
// low with the cluster stopped, and each control output must reach its
// reset value by a stated edge of reset (edge 1 is the first edge with
// rst_n low) and keep it to the end of reset. After rst_n rises the cluster
// stays stopped, and no checked signal may be unknown in any cycle of the
// window. A write in the first cycle after reset must read back (DR-1),
// and after a second reset the flit of a configuration write in the first
// cycle must reach its tile after the tile's reset.
// Closed clock gates must not keep a register from resetting (DR-2).
//
// Tile signals are probed at the ports of dut.u_tile_N, which the RTL and
// the cluster netlist share.

`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [17:0] REGISTERS     = 18'h20000;
  localparam logic [17:0] STATUS        = REGISTERS + 18'h04;
  localparam logic [17:0] SCHEDULE_LAST = REGISTERS + 18'h08;
  localparam logic [17:0] LINK_SELECT   = REGISTERS + 18'h10;
  localparam logic [17:0] CONFIG_BEAT   = 18'h00008;   // tile 2, memory 0, word 0, beat 0

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int POWER_UP_CYCLES = 2;
  localparam int WINDOW          = 40;    // stopped cycles checked after reset
  localparam int TILES           = 8;
  localparam int SIGNALS         = 14;
  localparam int TILE_SIGNALS    = 5;     // signals from 5 on are per tile
  localparam int WATCHDOG        = 1000;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
  logic        ahb_hsel;
  logic [17:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;

  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [31:0] link_out;
  wire  [7:0]  scan_out;

  emu_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .link_in       (32'd0),
    .link_out      (link_out),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Tile port probes
  // ==========================================================================

  wire [7:0]         tile_rst_n;
  wire [7:0][5:0]    tile_ctl_step;
  wire [7:0]         tile_ctl_run;
  wire [7:0]         tile_ctl_enable;
  wire [7:0]         tile_cfg_valid;
  wire [7:0][7:0]    tile_cfg_data;
  wire [7:0][31:0]   tile_net_in_data;
  wire [7:0][31:0]   tile_net_out_data;
  wire [7:0][127:0]  tile_net_out_sel;

`define TILE_PROBES(n) \
  assign tile_rst_n[n]        = dut.u_tile_``n.rst_n; \
  assign tile_ctl_step[n]     = dut.u_tile_``n.ctl_step; \
  assign tile_ctl_run[n]      = dut.u_tile_``n.ctl_run; \
  assign tile_ctl_enable[n]   = dut.u_tile_``n.ctl_enable; \
  assign tile_cfg_valid[n]    = dut.u_tile_``n.cfg_valid; \
  assign tile_cfg_data[n]     = dut.u_tile_``n.cfg_data; \
  assign tile_net_in_data[n]  = dut.u_tile_``n.net_in_data; \
  assign tile_net_out_data[n] = dut.u_tile_``n.net_out_data; \
  assign tile_net_out_sel[n]  = dut.u_tile_``n.net_out_sel;

  `TILE_PROBES(0)
  `TILE_PROBES(1)
  `TILE_PROBES(2)
  `TILE_PROBES(3)
  `TILE_PROBES(4)
  `TILE_PROBES(5)
  `TILE_PROBES(6)
  `TILE_PROBES(7)

`undef TILE_PROBES

  // ==========================================================================
  // Checked signals
  // ==========================================================================

  // name, reset value and the edge of reset by which it must hold
  function automatic string name(input int signal);
    case (signal)
      0:  return "ahb_hreadyout";
      1:  return "ahb_hresp";
      2:  return "ahb_hrdata";
      3:  return "link_out";
      4:  return "scan_out";
      5:  return "tile rst_n";
      6:  return "tile ctl_step";
      7:  return "tile ctl_run";
      8:  return "tile ctl_enable";
      9:  return "tile cfg_valid";
      10: return "tile cfg_data";
      11: return "tile net_in_data";
      12: return "tile net_out_data";
      default: return "tile net_out_sel";
    endcase
  endfunction

  function automatic logic [127:0] reset_value(input int signal);
    return (signal == 0) ? 128'd1 : 128'd0;
  endfunction

  // On a routed netlist (+netlist) scan_out is the last flop of each
  // stitched chain, whose inverting scan flops (QN only) and order decide
  // its value: there it must only be known by its edge of reset. The RTL
  // ties it low.
  bit netlist;
  initial netlist = $test$plusargs("netlist");

  function automatic bit at_reset_value(input int signal, input logic [127:0] value);
    if (netlist && signal == 4)
      return !$isunknown(value);
    return value === reset_value(signal);
  endfunction

  // The reset chain of datasheet section 4.1: the AHB response and read
  // data from edge 1, the column's registers behind its reset register from
  // edge 2 (the per-tile reset register among them), and the tile's own
  // registers from edge 4, behind that register and the tile's.
  localparam int TILE_RESET_EDGES = 4;

  // On a routed netlist, scan_out comes from the last flop of each chain,
  // a column register behind the reset register: edge 2, as the others.
  function automatic int limit(input int signal);
    case (signal)
      0, 1, 2:    return 1;
      4:          return netlist ? 2 : 1;
      12, 13:     return TILE_RESET_EDGES;
      default:    return 2;
    endcase
  endfunction

  function automatic logic [127:0] probe(input int signal, input int tile);
    case (signal)
      0:  return 128'(ahb_hreadyout);
      1:  return 128'(ahb_hresp);
      2:  return 128'(ahb_hrdata);
      3:  return 128'(link_out);
      4:  return 128'(scan_out);
      5:  return 128'(tile_rst_n[tile]);
      6:  return 128'(tile_ctl_step[tile]);
      7:  return 128'(tile_ctl_run[tile]);
      8:  return 128'(tile_ctl_enable[tile]);
      9:  return 128'(tile_cfg_valid[tile]);
      10: return 128'(tile_cfg_data[tile]);
      11: return 128'(tile_net_in_data[tile]);
      12: return 128'(tile_net_out_data[tile]);
      default: return 128'(tile_net_out_sel[tile]);
    endcase
  endfunction

  function automatic int tiles_of(input int signal);
    return (signal < TILE_SIGNALS) ? 1 : TILES;
  endfunction

  function automatic string where(input int signal, input int tile);
    string text;

    text = name(signal);
    if (signal >= TILE_SIGNALS)
      text = $sformatf("%s of tile %0d", text, tile);
    return text;
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors;

  task automatic complain(input string reason);
    $display("ERROR %s", reason);
    errors++;
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // Samples a quarter period after each rising edge, clear of the falling
  // edge at which the bench drives its inputs.
  int reset_edges;
  int stopped_edges;
  int settled [SIGNALS][TILES];   // first edge of reset from which the value held, 0 if none
  bit flit_seen [TILES];
  bit unknown_seen [SIGNALS][TILES];
  logic tile_rst_n_before [TILES];

  // Called at a falling edge, clear of the monitor's samples
  task automatic clear_monitor();
    reset_edges   = 0;
    stopped_edges = 0;
    for (int t = 0; t < TILES; t++) begin
      flit_seen[t]         = 1'b0;
      tile_rst_n_before[t] = 1'bx;
      for (int s = 0; s < SIGNALS; s++) begin
        settled[s][t]      = 0;
        unknown_seen[s][t] = 1'b0;
      end
    end
  endtask

  always @(posedge clk) begin : monitor
    logic in_reset;
    logic [127:0] value;

    in_reset = rst_n === 1'b0;
    #0.25;

    if (in_reset) begin
      reset_edges++;
      for (int s = 0; s < SIGNALS; s++)
        for (int t = 0; t < tiles_of(s); t++) begin
          value = probe(s, t);
          if (!at_reset_value(s, value))
            settled[s][t] = 0;
          else if (settled[s][t] == 0)
            settled[s][t] = reset_edges;
        end
    end else if (reset_edges > 0 && stopped_edges < WINDOW) begin
      stopped_edges++;
      for (int s = 0; s < SIGNALS; s++)
        for (int t = 0; t < tiles_of(s); t++) begin
          value = probe(s, t);
          if ($isunknown(value) && !unknown_seen[s][t]) begin
            unknown_seen[s][t] = 1'b1;
            complain($sformatf("%s is %h at edge %0d after reset", where(s, t), value, stopped_edges));
          end
        end

      // A flit seen here is taken at the next edge, by the tile reset
      // register's value from this edge.
      for (int t = 0; t < TILES; t++) begin
        if (tile_cfg_valid[t] === 1'b1 && !flit_seen[t]) begin
          flit_seen[t] = 1'b1;
          if (tile_rst_n_before[t] !== 1'b1)
            complain($sformatf("first flit reaches tile %0d before its reset ends", t));
          else
            $display("first flit taken by tile %0d at edge %0d after reset, its reset released", t,
                     stopped_edges + 1);
        end
      end
    end

    for (int t = 0; t < TILES; t++)
      tile_rst_n_before[t] = tile_rst_n[t];
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Inputs change at the falling edge. A transfer returns at the falling
  // edge before the edge that ends its data phase, so the next address
  // phase overlaps it as on a pipelined bus.
  task automatic transfer(input bit write, input logic [17:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    @(negedge clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    if (write)
      ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1)
      @(negedge clk);
    error     = ahb_hresp !== 1'b0;
    read_data = ahb_hrdata;
  endtask

  task automatic write(input logic [17:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;

    transfer(1'b1, address, data, unused, error);
    if (error)
      complain($sformatf("write of %08h to %05h got ERROR", data, address));
  endtask

  task automatic read_expect(input logic [17:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    bit          error;

    transfer(1'b0, address, 32'd0, data, error);
    if (error)
      complain($sformatf("read of %05h got ERROR", address));
    else if ((data & mask) !== (expected & mask))
      complain($sformatf("read of %05h gave %08h, expected %08h under mask %08h", address, data, expected, mask));
    else
      $display("read of %05h gave %08h", address, data);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : watchdog
    #(WATCHDOG * 1.0);
    $display("ERROR watchdog: no verdict after %0d cycles", WATCHDOG);
    $display("BENCH FAIL");
    $finish;
  end

  // rst_n low for reset_cycles with the cluster stopped, then released
  // with the first address phase on the first edge with rst_n high
  task automatic reset_cluster(input int reset_cycles);
    int worst;

    clear_monitor();
    rst_n = 1'b0;
    repeat (reset_cycles) @(negedge clk);

    for (int s = 0; s < SIGNALS; s++) begin
      worst = 0;
      for (int t = 0; t < tiles_of(s); t++) begin
        if (settled[s][t] == 0) begin
          complain($sformatf("%s is %h at the end of reset", where(s, t), probe(s, t)));
          worst = reset_cycles + 1;
        end else if (settled[s][t] > limit(s)) begin
          complain($sformatf("%s at its reset value from edge %0d of reset, limit %0d", where(s, t),
                             settled[s][t], limit(s)));
          worst = reset_cycles + 1;
        end else if (settled[s][t] > worst)
          worst = settled[s][t];
      end
      if (worst <= reset_cycles)
        $display("%-18s at reset value from edge %0d of reset, limit %0d", name(s), worst, limit(s));
    end
    rst_n = 1'b1;
  endtask

  task automatic stay_stopped();
    wait (stopped_edges == WINDOW);
    @(negedge clk);
    $display("%0d stopped cycles after reset checked for unknown values", WINDOW);
  endtask

  initial begin : run
    int reset_cycles;

    errors     = 0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = '0;
    clear_monitor();

    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 6;
    if (reset_cycles < TILE_RESET_EDGES) begin
      $display("ERROR reset_cycles %0d: the tile registers need %0d edges of reset", reset_cycles,
               TILE_RESET_EDGES);
      $display("BENCH FAIL");
      $finish;
    end

    // power-up: no reset yet
    rst_n = 1'b1;
    repeat (POWER_UP_CYCLES) @(negedge clk);

    $display("reset 1: rst_n low for %0d cycles after %0d power-up cycles, cluster stopped",
             reset_cycles, POWER_UP_CYCLES);
    reset_cluster(reset_cycles);
    write(SCHEDULE_LAST, 32'h15);
    write(LINK_SELECT, 32'h5);
    read_expect(SCHEDULE_LAST, 32'h3F, 32'h15);
    read_expect(LINK_SELECT, 32'h7, 32'h5);
    read_expect(STATUS, 32'h1F, 32'h00);
    stay_stopped();

    // The flit of a configuration write in the first cycle must find its
    // tile out of reset (R2-4)
    $display("reset 2: rst_n low for %0d cycles, configuration write first", reset_cycles);
    reset_cluster(reset_cycles);
    write(CONFIG_BEAT, 32'h12345678);
    read_expect(SCHEDULE_LAST, 32'h3F, 32'h3F);
    read_expect(STATUS, 32'h17, 32'h00);   // LOAD_BUSY while the packet is sent
    stay_stopped();
    if (!flit_seen[2])
      complain("the configuration write sent no flit to tile 2");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
