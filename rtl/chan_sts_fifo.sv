module chan_sts_fifo (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic       push,
  input  logic [4:0] push_entry,
  input  logic [2:0] push_len,
  input  logic [3:0] push_code,
  input  logic       push_poison,
  output logic [3:0] free,

  input  logic       rd_clk,
  input  logic       rd_rst_n,
  output logic       sts_valid,
  input  logic       sts_ready,
  output logic [4:0] sts_entry,
  output logic [2:0] sts_len,
  output logic [3:0] sts_code,
  output logic       sts_poison
);

  localparam int DEPTH = 8;

  logic [12:0] storage [DEPTH];

  // gray pointers cross through rpk_sync
  logic [3:0] wr_gray;
  logic [3:0] rd_gray;

  // write side
  logic [3:0] wr_ptr;
  logic [3:0] wr_ptr_next;
  logic [3:0] rd_gray_seen;
  logic [3:0] rd_ptr_seen;

  assign wr_ptr_next = wr_ptr + {3'b0, push};

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[wr_ptr[2:0]] <= {push_entry, push_len, push_code, push_poison};
    end
  end

  rpk_sync #(
    .WIDTH(4)
  ) u_sync_rd_ptr (
    .clk  (wr_clk),
    .clear(~wr_rst_n),
    .d    (rd_gray),
    .q    (rd_gray_seen)
  );

  for (genvar b = 0; b < 4; b++) begin : g_rd_binary
    assign rd_ptr_seen[b] = ^rd_gray_seen[3:b];
  end

  assign free = 4'(DEPTH) - (wr_ptr - rd_ptr_seen);

  // read side
  logic [3:0] rd_ptr;
  logic [3:0] rd_ptr_next;
  logic [3:0] wr_gray_seen;
  logic       empty;
  logic       load;
  logic       pop;

  rpk_sync #(
    .WIDTH(4)
  ) u_sync_wr_ptr (
    .clk  (rd_clk),
    .clear(~rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_seen)
  );

  assign empty = rd_gray == wr_gray_seen;
  assign load = ~sts_valid | sts_ready;
  assign pop = load & ~empty;
  assign rd_ptr_next = rd_ptr + {3'b0, pop};

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      sts_valid <= 1'b0;
      sts_entry <= '0;
      sts_len <= '0;
      sts_code <= '0;
      sts_poison <= 1'b0;
    end else begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
      if (load) begin
        sts_valid <= ~empty;
      end
      if (pop) begin
        {sts_entry, sts_len, sts_code, sts_poison} <= storage[rd_ptr[2:0]];
      end
    end
  end

endmodule
