`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int REPORTS = 4;

  int count;
  bit passed;
  int input_index [CHAINS];
  int output_index [CHAINS];
  int length [CHAINS];
  bit parity [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int flush;
  int cycles;
  bit stream [];
  bit [31:0] lfsr [CHAINS];

  function automatic bit pattern(int chain, int cycle);
    if (cycle < flush) begin
      return 1'b0;
    end
    if (cycle < 2 * flush) begin
      return 1'b1;
    end
    lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04C11DB7 : 32'h0);
    return lfsr[chain][0];
  endfunction

  function automatic string phase(int cycle);
    if (cycle < flush) begin
      return "flush of 0s";
    end
    if (cycle < 2 * flush) begin
      return "flush of 1s";
    end
    return "random pattern";
  endfunction

  // chain table
  task automatic read_table;
    string path;
    int file;
    int fields;
    int in_bit;
    int out_bit;
    int flops;
    int inverted;
    if (!$value$plusargs("table=%s", path)) begin
      $display("scan-sim: no +table given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan-sim: cannot open %s", path);
      $finish;
    end
    count = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d\n", in_bit, out_bit, flops, inverted);
      if (fields == 4) begin
        if (count >= CHAINS || in_bit >= CHAINS || out_bit >= CHAINS) begin
          $display("scan-sim: the table has more chains than the %0d scan ports", CHAINS);
          $finish;
        end
        input_index[count] = in_bit;
        output_index[count] = out_bit;
        length[count] = flops;
        parity[count] = inverted[0];
        count++;
      end else if (fields > 0) begin
        $display("scan-sim: bad line in %s", path);
        $finish;
      end
    end
    $fclose(file);
  endtask

  initial begin
    int seed;
    int longest;
    bit expected;
    bit source;
    logic observed;

    scan_in = '0;
    read_table();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // pattern lengths
    longest = 0;
    for (int chain = 0; chain < count; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 32'h9E3779B9 * (seed + chain + 1);
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    flush = longest + 16;
    cycles = 4 * flush;
    stream = new[count * cycles];
    wait (start);

    // scan_in is driven and scan_out strobed at the falling edge, so the bit
    // driven in cycle n is expected at scan_out in cycle n + length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < count; chain++) begin
        if (cycle >= length[chain]) begin
          source = stream[chain * cycles + cycle - length[chain]];
          expected = source ^ parity[chain];
          observed = scan_out[output_index[chain]];
          if (observed !== expected) begin
            if (mismatches[chain] < REPORTS) begin
              $display("scan-sim: scan_out[%0d] cycle %0d: %b, expected %b from the %s",
                       output_index[chain], cycle, observed, expected, phase(cycle - length[chain]));
            end
            mismatches[chain]++;
            unknowns[chain] += $isunknown(observed);
          end
        end
        stream[chain * cycles + cycle] = pattern(chain, cycle);
        scan_in[input_index[chain]] = stream[chain * cycles + cycle];
      end
    end

    passed = count > 0;
    for (int chain = 0; chain < count; chain++) begin
      $display("scan-chain scan_in[%0d] scan_out[%0d] length %0d parity %0d: %0d cycles, %0d mismatches (%0d unknown), %s",
               input_index[chain], output_index[chain], length[chain], parity[chain],
               cycles - length[chain], mismatches[chain], unknowns[chain],
               mismatches[chain] == 0 ? "PASS" : "FAIL");
      if (mismatches[chain] != 0) begin
        passed = 1'b0;
      end
    end
    $display("scan-sim %s", passed ? "PASS" : "FAIL");
    $finish;
  end

endmodule
