`timescale 1ns/1ps

module apb_snapshot_monitor (
  input logic        pclk,
  input logic        lclk,
  input logic        request,
  input logic        request_write,
  input logic        acknowledge,
  input logic        acknowledge_sync,
  input logic [31:0] snapshot
);

  // the hold of a read starts at the first rise of acknowledge after its request rose
  bit holding = 1'b0;
  realtime held_at = 0.0;
  realtime changed_at = 0.0;
  realtime least_margin = 1.0e9;
  int loads = 0;
  int changes_held = 0;

  // snapshot is an lclk register, so it is compared just after each lclk edge
  logic [31:0] last_snapshot = '0;

  always @(posedge lclk) begin
    realtime edge_at;
    edge_at = $realtime;
    #(0.01);
    if (snapshot !== last_snapshot) begin
      changed_at = edge_at;
      last_snapshot = snapshot;
    end
  end

  always @(posedge request or negedge request) begin
    holding = 1'b0;
  end

  always @(posedge acknowledge) begin
    if (request === 1'b1 && request_write === 1'b0 && !holding) begin
      holding = 1'b1;
      held_at = $realtime;
    end
  end

  // values before the edge, as the edge's own registers take them
  always @(posedge pclk) begin
    if (request === 1'b1 && acknowledge_sync === 1'b1 && request_write === 1'b0) begin
      loads++;
      if ($realtime - changed_at < least_margin) begin
        least_margin = $realtime - changed_at;
      end
      if (holding && changed_at > held_at) begin
        changes_held++;
        $display("apb-snapshot FAIL at %0.3f ns: snapshot changed at %0.3f ns, after acknowledge rose at %0.3f ns and %0.3f ns before pclk loads apb_prdata",
                 $realtime, changed_at, held_at, $realtime - changed_at);
      end
    end
  end

  final begin
    $display("apb-snapshot: %0d reads loaded, least time from a snapshot change to the load %0.3f ns, %0d changes while held: %s",
             loads, least_margin, changes_held, (changes_held == 0 && loads > 0) ? "pass" : "fail");
  end

endmodule

bind rpk_tb apb_snapshot_monitor u_apb_snapshot_monitor (
  .pclk            (dut.u_apb.pclk),
  .lclk            (dut.u_apb.lclk),
  .request         (dut.u_apb.request),
  .request_write   (dut.u_apb.request_write),
  .acknowledge     (dut.u_apb.acknowledge),
  .acknowledge_sync(dut.u_apb.acknowledge_sync),
  .snapshot        (dut.u_apb.snapshot)
);
