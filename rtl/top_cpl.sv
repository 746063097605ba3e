module top_cpl
  import rpk_pkg::*;
(
  input  logic                      lclk,
  input  logic                      lrst,

  input  logic [CHANNELS-1:0]       cpl_valid,
  output logic [CHANNELS-1:0]       cpl_ready,
  input  logic [CHANNELS-1:0][7:0]  cpl_id,
  input  logic [CHANNELS-1:0][1:0]  cpl_resp,

  output logic [1:0]                cpl_head_valid,
  output cpl_t [1:0]                cpl_head,
  input  logic [1:0]                cpl_take,
  output logic [1:0]                cpl_sent
);

  localparam int DEPTH = 4;

  cpl_t [DEPTH-1:0] buffer;
  cpl_t [DEPTH-1:0] buffer_next;
  logic [2:0]       count;
  logic [2:0]       count_kept;
  logic [1:0]       pop;
  logic             push;
  cpl_t             incoming;
  logic [2:0]       grant;
  logic [2:0]       last;
  logic [2:0]       pick;
  logic             pick_found;
  logic [2:0]       candidate;

  // heads
  assign cpl_head_valid = {count > 3'd1, count > 3'd0};
  assign cpl_head = buffer[1:0];

  assign pop = {1'b0, cpl_take[0] & cpl_head_valid[0]} + {1'b0, cpl_take[1] & cpl_head_valid[1]};
  assign cpl_sent = pop;

  // one partition is offered ready per cycle, so at most one word enters
  assign push = |(cpl_valid & cpl_ready);
  assign incoming.chan = grant;
  assign incoming.id = cpl_id[grant];
  assign incoming.resp = cpl_resp[grant];

  always_comb begin
    buffer_next = buffer;
    for (int index = 0; index < DEPTH; index++) begin
      if (index + int'(pop) < DEPTH) begin
        buffer_next[index] = buffer[index + int'(pop)];
      end
    end
    count_kept = count - {1'b0, pop};
    if (push) begin
      buffer_next[count_kept[1:0]] = incoming;
    end
  end

  always_ff @(posedge lclk) begin
    if (lrst) begin
      count <= '0;
    end else begin
      count <= count_kept + {2'b0, push};
    end
    buffer <= buffer_next;
  end

  // round robin from the partition after the last grant
  always_comb begin
    pick = last;
    pick_found = 1'b0;
    for (int offset = 1; offset <= CHANNELS; offset++) begin
      candidate = last + 3'(offset);
      if (~pick_found & cpl_valid[candidate]) begin
        pick = candidate;
        pick_found = 1'b1;
      end
    end
  end

  // ready is registered, so it is offered only when the buffer has room for
  // the word even if nothing leaves in the next cycle
  always_ff @(posedge lclk) begin
    if (lrst) begin
      cpl_ready <= '0;
      last <= '0;
      grant <= '0;
    end else begin
      cpl_ready <= '0;
      if (pick_found & (count + {2'b0, push} < 3'(DEPTH))) begin
        cpl_ready[pick] <= 1'b1;
        last <= pick;
        grant <= pick;
      end
    end
  end

endmodule
