`timescale 1ns/1ps

module rate_order_monitor (
  input logic        clk,
  input logic        arm,
  input int          switches_made,
  input logic [1:0]  ord_valid,
  input logic [15:0] ord_tag,
  input logic        ord_ready,
  input logic        flit_valid,
  input logic [1:0]  flit_line_valid,
  input logic [15:0] flit_line_tag
);

  int order [$];
  int records = 0;
  int lines = 0;
  int errors = 0;
  int lines_by_phase [3] = '{0, 0, 0};

  function automatic void error(string message);
    errors++;
    if (errors <= 5) begin
      $display("rate-check order: %s at %0.3f ns", message, $realtime);
    end
  endfunction

  // lines leave in record order, lane 0 first
  always @(posedge clk) begin
    if (arm) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (flit_valid && flit_line_valid[lane]) begin
          int tag;
          int found;
          tag = int'(flit_line_tag[8*lane +: 8]);
          lines++;
          lines_by_phase[(switches_made < 2) ? switches_made : 2]++;
          found = -1;
          foreach (order[i]) begin
            if (found < 0 && order[i] == tag) begin
              found = i;
            end
          end
          if (found < 0) begin
            error($sformatf("tag %0d left with no record outstanding (duplicated)", tag));
          end else begin
            if (found > 0) begin
              error($sformatf("tag %0d left ahead of tag %0d (reordered)", tag, order[0]));
            end
            order.delete(found);
          end
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (ord_valid[lane] && ord_ready) begin
          order.push_back(int'(ord_tag[8*lane +: 8]));
          records++;
        end
      end
    end
  end

  final begin
    string verdict;
    if (order.size() != 0) begin
      error($sformatf("%0d lines never left (lost), the oldest tag %0d", order.size(), order[0]));
    end
    verdict = (errors == 0 && switches_made >= 2 && lines_by_phase[0] > 0 && lines_by_phase[1] > 0
               && lines_by_phase[2] > 0) ? "pass" : "fail";
    $display("rate-check order: %0d records, %0d lines checked (%0d before, %0d between, %0d after the switches), %0d switches made, %0d errors: %s",
             records, lines, lines_by_phase[0], lines_by_phase[1], lines_by_phase[2], switches_made, errors, verdict);
  end

endmodule
