// ============================================================================
// gate_monitor.sv
// Rising-edge record of every clock gate
// ============================================================================

module gate_monitor (
  input logic clk,
  input logic gclk
);

  timeunit 1ns;
  timeprecision 1ps;

  // A run is a train of edges at equal spacing, in ps
  typedef struct {
    longint first;
    longint spacing;
    longint count;
  } edge_run_t;

  edge_run_t clk_runs[$];
  edge_run_t gclk_runs[$];
  longint    clk_edges  = 0;
  longint    gclk_edges = 0;

  function automatic void add_edge(ref edge_run_t runs[$], input longint at);
    edge_run_t run;
    if (runs.size() > 0) begin
      run = runs[$];
      if (run.count == 1) begin
        runs[$].spacing = at - run.first;
        runs[$].count   = 2;
        return;
      end
      if (at == run.first + run.spacing * run.count) begin
        runs[$].count = run.count + 1;
        return;
      end
    end
    run.first   = at;
    run.spacing = 0;
    run.count   = 1;
    runs.push_back(run);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // An edge counts only where it ends at 1, so that 0 to X to 1 at start-up
  // counts once
  always @(posedge clk) begin
    if (clk === 1'b1) begin
      clk_edges++;
      add_edge(clk_runs, now_ps());
    end
  end

  always @(posedge gclk) begin
    if (gclk === 1'b1) begin
      gclk_edges++;
      add_edge(gclk_runs, now_ps());
    end
  end

  function automatic void write_runs(string name, ref edge_run_t runs[$]);
    $write(" %s", name);
    if (runs.size() == 0) begin
      $write(" -");
    end
    foreach (runs[i]) begin
      $write("%s%0d+%0d*%0d", (i == 0) ? " " : ",", runs[i].first, runs[i].spacing, runs[i].count);
    end
  endfunction

  // One line a gate: path, totals, then the edge runs of clk and gclk
  final begin
    $write("GATE %m clk %0d gclk %0d", clk_edges, gclk_edges);
    write_runs("clk_runs", clk_runs);
    write_runs("gclk_runs", gclk_runs);
    $write("\n");
  end

endmodule

bind clock_gate gate_monitor u_edge_monitor (
  .clk  (clk),
  .gclk (gclk)
);
