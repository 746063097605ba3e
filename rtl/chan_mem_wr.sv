module chan_mem_wr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         line_valid,
  output logic         line_ready,
  input  logic [511:0] line_granules,
  input  logic [4:0]   line_entry,
  input  logic [2:0]   line_len,
  input  logic [3:0]   line_code,
  input  logic         line_poison,

  output logic [3:0]   mem_wen,
  output logic [5:0]   mem_waddr,
  output logic [255:0] mem_wdata,

  output logic         sts_push,
  output logic [4:0]   sts_entry,
  output logic [2:0]   sts_len,
  output logic [3:0]   sts_code,
  output logic         sts_poison,
  input  logic [3:0]   sts_free
);

  logic second_half;
  logic write_last;

  // a line starts only if the status fifo has room for it after the pushes still due
  logic [1:0] pending;
  logic       room;
  logic       short;
  logic       start;
  logic       load;

  assign pending = {1'b0, write_last} + {1'b0, sts_push};
  assign room = sts_free > {2'b0, pending};
  assign short = line_len < 3'd3;
  assign start = line_valid & ~second_half & room;
  assign load = start | second_half;
  assign line_ready = second_half | (room & short);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      write_last <= 1'b0;
      sts_push <= 1'b0;
      mem_wen <= '0;
      mem_waddr <= '0;
    end else begin
      second_half <= start & ~short;
      write_last <= (start & short) | second_half;
      sts_push <= write_last;
      if (second_half) begin
        mem_wen <= {{2{line_len == 3'd4}}, 2'b11};
      end else if (start) begin
        mem_wen <= {{2{line_len >= 3'd2}}, {2{line_len >= 3'd1}}};
      end else begin
        mem_wen <= '0;
      end
      if (load) begin
        mem_waddr <= {line_entry, second_half};
      end
    end
  end

  // write data
  logic data_clk;

  rpk_clkgate u_gate_data (
    .clk        (clk),
    .enable     (second_half | (start & (line_len != 3'd0))),
    .test_enable(scan_en),
    .gclk       (data_clk)
  );

  always_ff @(posedge data_clk) begin
    mem_wdata <= second_half ? line_granules[511:256] : line_granules[255:0];
  end

  // status push after the last write
  logic [4:0] write_entry;
  logic [2:0] write_len;
  logic [3:0] write_code;
  logic       write_poison;

  always_ff @(posedge clk) begin
    if (load) begin
      write_entry <= line_entry;
      write_len <= line_len;
      write_code <= line_code;
      write_poison <= line_poison;
    end
    if (write_last) begin
      sts_entry <= write_entry;
      sts_len <= write_len;
      sts_code <= write_code;
      sts_poison <= write_poison;
    end
  end

endmodule
