module top_order
  import rpk_pkg::*;
(
  input  logic            lclk,
  input  logic            lrst,
  input  logic            mlost,
  input  logic            hold,

  input  logic [1:0]      ord_valid,
  input  logic [15:0]     ord_tag,
  input  logic [5:0]      ord_chan,
  input  logic [9:0]      ord_entry,
  output logic            ord_ready,

  output logic [1:0]      arrival_valid,
  output logic [1:0][7:0] arrival_index,
  input  logic [1:0]      record_in_use,
  input  logic            stale_any,

  output logic            ordmem_wen,
  output logic [5:0]      ordmem_waddr,
  output logic [63:0]     ordmem_wdata,
  output logic [63:0]     ordmem_wmask,
  output logic [8:0]      order_tail,

  output logic            flag_dup_record
);

  localparam int STAGING = 4;

  typedef struct packed {
    logic [7:0] tag;
    logic [2:0] chan;
    logic [4:0] entry;
  } record_t;

  typedef struct packed {
    logic    keep;
    record_t record;
  } staged_t;

  record_t [1:0]         arrival;
  logic                  arrival_same;
  staged_t [1:0]         incoming;
  staged_t [STAGING-1:0] staging;
  staged_t               first;
  staged_t               second;
  logic    [1:0]         head;
  logic    [1:0]         tail;
  logic    [2:0]         count;
  logic    [2:0]         count_next;
  logic    [2:0]         count_ahead;
  logic    [1:0]         taken;
  logic    [1:0]         keep;
  logic    [1:0]         pop;
  logic                  write_first;
  logic                  write_second;
  logic    [8:0]         write_pointer;
  logic    [1:0]         slot;
  logic                  ready;
  logic                  lrst_before;
  logic    [1:0]         mlost_before;

  // records are registered at the port, since they arrive late in the cycle.
  // Record contents are used only under their valid bits and take no reset.
  assign ord_ready = ready & ~lrst & ~mlost;
  assign taken = ord_valid & {2{ord_ready}};

  always_ff @(posedge lclk) begin
    arrival[0] <= {ord_tag[7:0], ord_chan[2:0], ord_entry[4:0]};
    arrival[1] <= {ord_tag[15:8], ord_chan[5:3], ord_entry[9:5]};
    arrival_same <= taken[0] & (ord_chan[2:0] == ord_chan[5:3]) & (ord_entry[4:0] == ord_entry[9:5]);
    if (lrst) begin
      arrival_valid <= '0;
    end else begin
      arrival_valid <= taken;
    end
  end

  // a duplicate is dropped before the staging fifo. record_in_use holds the
  // table as it stood at the edge that took the record.
  assign keep[0] = ~record_in_use[0];
  assign keep[1] = ~record_in_use[1] & ~arrival_same;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign arrival_index[lane] = {arrival[lane].chan, arrival[lane].entry};
    assign incoming[lane].keep = keep[lane];
    assign incoming[lane].record = arrival[lane];
  end

  always_ff @(posedge lclk) begin
    if (lrst) begin
      flag_dup_record <= 1'b0;
    end else begin
      flag_dup_record <= |(arrival_valid & ~keep);
    end
  end

  // staging fifo
  assign tail = head + count[1:0];

  always_ff @(posedge lclk) begin
    if (arrival_valid[0]) begin
      staging[tail] <= incoming[0];
    end
    if (arrival_valid[1]) begin
      staging[tail + 2'(arrival_valid[0])] <= incoming[1];
    end
  end

  // macro write, two records when both lie in one word
  assign first = staging[head];
  assign second = staging[head + 2'd1];
  assign slot = write_pointer[1:0];
  assign write_first = (count != 3'd0) & first.keep;
  assign write_second = write_first & (count > 3'd1) & second.keep & (slot != 2'd3);
  assign pop[0] = count != 3'd0;
  assign pop[1] = write_first & (count > 3'd1) & (~second.keep | (slot != 2'd3));

  assign ordmem_wen = write_first;
  assign ordmem_waddr = write_pointer[7:2];

  for (genvar lane = 0; lane < 4; lane++) begin : g_macro_lane
    assign ordmem_wdata[16*lane +: 16] = (lane % 2 == int'(slot[0])) ? first.record : second.record;
    assign ordmem_wmask[16*lane +: 16] = {16{(write_first & (slot == 2'(lane))) | (write_second & (slot + 2'd1 == 2'(lane)))}};
  end

  assign count_next = count + 3'(arrival_valid[0]) + 3'(arrival_valid[1]) - 3'(pop[0]) - 3'(pop[1]);

  always_ff @(posedge lclk) begin
    if (lrst) begin
      head <= '0;
      count <= '0;
      write_pointer <= '0;
    end else begin
      head <= head + 2'(pop[0]) + 2'(pop[1]);
      count <= count_next;
      write_pointer <= write_pointer + 9'(write_first) + 9'(write_second);
    end
  end

  assign order_tail = write_pointer;

  // a record reaches the staging fifo one edge after it is taken, and at
  // least one record leaves a fifo that is not empty at every edge. Records
  // taken in the next cycle therefore fit when the fifo, after its next edge,
  // holds at most three.
  assign count_ahead = count_next - 3'(count_next != 3'd0) + 3'(taken[0]) + 3'(taken[1]);

  // the status table sets its stale bits one edge after the lclk reset and
  // frees them two edges after the lclk copy of mrst_n releases, so ready
  // waits that long before it looks at them. The copies follow the resets
  // themselves and need none.
  always_ff @(posedge lclk) begin
    lrst_before <= lrst;
    mlost_before <= {mlost_before[0], mlost};
    if (lrst) begin
      ready <= 1'b0;
    end else begin
      ready <= ~lrst_before & ~mlost & ~|mlost_before & ~hold & ~stale_any & (count_ahead < 3'd4);
    end
  end

endmodule
