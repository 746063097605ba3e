module chan_cpl_fifo (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic       push,
  input  logic [7:0] push_id,
  input  logic [1:0] push_resp,
  output logic [2:0] free,

  input  logic       rd_clk,
  input  logic       rd_rst_n,
  output logic       cpl_valid,
  input  logic       cpl_ready,
  output logic [7:0] cpl_id,
  output logic [1:0] cpl_resp
);

  localparam int DEPTH = 4;

  logic [9:0] storage [DEPTH];

  // gray pointers cross through rpk_sync
  logic [2:0] wr_gray;
  logic [2:0] rd_gray;

  // write side
  logic [2:0] wr_ptr;
  logic [2:0] wr_ptr_next;
  logic [2:0] rd_gray_seen;
  logic [2:0] rd_ptr_seen;

  assign wr_ptr_next = wr_ptr + {2'b0, push};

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
      storage[wr_ptr[1:0]] <= {push_id, push_resp};
    end
  end

  rpk_sync #(
    .WIDTH(3)
  ) u_sync_rd_ptr (
    .clk  (wr_clk),
    .clear(~wr_rst_n),
    .d    (rd_gray),
    .q    (rd_gray_seen)
  );

  for (genvar b = 0; b < 3; b++) begin : g_rd_binary
    assign rd_ptr_seen[b] = ^rd_gray_seen[2:b];
  end

  assign free = 3'(DEPTH) - (wr_ptr - rd_ptr_seen);

  // read side
  logic [2:0] rd_ptr;
  logic [2:0] rd_ptr_next;
  logic [2:0] wr_gray_seen;
  logic       empty;
  logic       load;
  logic       pop;

  rpk_sync #(
    .WIDTH(3)
  ) u_sync_wr_ptr (
    .clk  (rd_clk),
    .clear(~rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_seen)
  );

  assign empty = rd_gray == wr_gray_seen;
  assign load = ~cpl_valid | cpl_ready;
  assign pop = load & ~empty;
  assign rd_ptr_next = rd_ptr + {2'b0, pop};

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      cpl_valid <= 1'b0;
      cpl_id <= '0;
      cpl_resp <= '0;
    end else begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
      if (load) begin
        cpl_valid <= ~empty;
      end
      if (pop) begin
        {cpl_id, cpl_resp} <= storage[rd_ptr[1:0]];
      end
    end
  end

endmodule
