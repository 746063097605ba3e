`timescale 1ns/1ps

module scan_clocks #(
  parameter int CLOCK_PROBES = 1,
  parameter int ENABLE_PROBES = 1,
  parameter int CYCLES = 8
) (
  input  logic                     clk,
  input  logic                     start,
  input  logic [CLOCK_PROBES-1:0]  clock,
  input  logic [ENABLE_PROBES-1:0] enable
);

  localparam int REPORTS = 8;

  int failures;
  int reports;

  // probe names
  function automatic string probe_name(string kind, int wanted);
    string path;
    string line_kind;
    string name;
    int index;
    int file;
    if (!$value$plusargs("probes=%s", path)) begin
      return "?";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      return "?";
    end
    while ($fscanf(file, "%s %d %s\n", line_kind, index, name) == 3) begin
      if (line_kind == kind && index == wanted) begin
        $fclose(file);
        return name;
      end
    end
    $fclose(file);
    return "?";
  endfunction

  task automatic sample(logic level);
    if (clock !== {CLOCK_PROBES{level}}) begin
      failures++;
      for (int probe = 0; probe < CLOCK_PROBES && reports < REPORTS; probe++) begin
        if (clock[probe] !== level) begin
          $display("scan-clocks: CLK of %s is %b at %0.1f ns, expected %b",
                   probe_name("clock", probe), clock[probe], $realtime, level);
          reports++;
        end
      end
    end
    if (enable !== {ENABLE_PROBES{1'b1}}) begin
      failures++;
      for (int probe = 0; probe < ENABLE_PROBES && reports < REPORTS; probe++) begin
        if (enable[probe] !== 1'b1) begin
          $display("scan-clocks: SE of %s is %b at %0.1f ns",
                   probe_name("enable", probe), enable[probe], $realtime);
          reports++;
        end
      end
    end
  endtask

  // samples 1 ns after each edge
  initial begin
    failures = 0;
    reports = 0;
    wait (start);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      sample(1'b1);
      @(negedge clk);
      #1;
      sample(1'b0);
    end
    $display("scan-clocks: %0d clock nets and %0d scan enable nets over %0d cycles, %0d failed samples, %s",
             CLOCK_PROBES, ENABLE_PROBES, CYCLES, failures, failures == 0 ? "PASS" : "FAIL");
    $display("scan-sim %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
