module top_clkrst (
  input  logic       lclk_f,
  input  logic       lclk_r,
  input  logic       mclk_f,
  input  logic       mclk_r,
  input  logic       pclk_in,
  input  logic       scan_clk,
  input  logic       test_mode,

  input  logic       lrst_n,
  input  logic       mrst_n,
  input  logic       prst_n,

  input  logic       rate_req,
  input  logic       rate_sel,
  input  logic       rate_done,
  output logic       rate_idle,
  output logic       rate_hold,
  input  logic [7:0] rate_held,
  input  logic       pipe_busy,
  output logic       rate_now,

  output logic       lclk,
  output logic       mclk,
  output logic       pclk,
  output logic       lrst,
  output logic       mlost,
  output logic       prst
);

  typedef enum logic [2:0] {
    RATE_START,
    RATE_RUN,
    RATE_HOLD,
    RATE_IDLE,
    RATE_DONE
  } rate_state_t;

  logic [1:0]  lclk_leg;
  logic [1:0]  mclk_leg;
  logic        lrst_sync_n;
  logic        mrst_sync_n;
  logic        prst_sync_n;
  logic        req_sync;
  logic        done_sync;
  logic [1:0]  lclk_leg_sync;
  logic [1:0]  mclk_leg_sync;
  logic [7:0]  held_sync;
  logic [1:0]  leg_wanted;
  logic        muxes_switched;
  rate_state_t rate_state;
  rate_state_t rate_state_next;

  // clock muxes
  rpk_clkmux u_lclk_mux (
    .clk0     (lclk_f),
    .clk1     (lclk_r),
    .scan_clk (scan_clk),
    .select   (rate_sel),
    .test_mode(test_mode),
    .clk_out  (lclk),
    .leg_on   (lclk_leg)
  );

  rpk_clkmux u_mclk_mux (
    .clk0     (mclk_f),
    .clk1     (mclk_r),
    .scan_clk (scan_clk),
    .select   (rate_sel),
    .test_mode(test_mode),
    .clk_out  (mclk),
    .leg_on   (mclk_leg)
  );

  rpk_clktest u_pclk_mux (
    .clk      (pclk_in),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (pclk)
  );

  // reset synchronizers
  rpk_sync u_lrst_sync (
    .clk  (lclk),
    .clear(1'b0),
    .d    (lrst_n),
    .q    (lrst_sync_n)
  );

  rpk_sync u_mrst_sync (
    .clk  (lclk),
    .clear(1'b0),
    .d    (mrst_n),
    .q    (mrst_sync_n)
  );

  rpk_sync u_prst_sync (
    .clk  (pclk),
    .clear(1'b0),
    .d    (prst_n),
    .q    (prst_sync_n)
  );

  assign lrst = ~lrst_sync_n;
  assign mlost = ~mrst_sync_n;
  assign prst = ~prst_sync_n;

  // rate pins, mux legs and partition answers into lclk
  // these synchronizers are not cleared, so that they already hold the pins
  // when lrst_n releases and the controller sees no request that was never made
  rpk_sync #(.WIDTH(2)) u_rate_sync (
    .clk  (lclk),
    .clear(1'b0),
    .d    ({rate_done, rate_req}),
    .q    ({done_sync, req_sync})
  );

  rpk_sync #(.WIDTH(4)) u_leg_sync (
    .clk  (lclk),
    .clear(1'b0),
    .d    ({mclk_leg, lclk_leg}),
    .q    ({mclk_leg_sync, lclk_leg_sync})
  );

  rpk_sync #(.WIDTH(8)) u_held_sync (
    .clk  (lclk),
    .clear(1'b0),
    .d    (rate_held),
    .q    (held_sync)
  );

  // rate change handshake
  assign rate_now = lclk_leg_sync[1];
  assign leg_wanted = {req_sync, ~req_sync};
  assign muxes_switched = (lclk_leg_sync == leg_wanted) & (mclk_leg_sync == leg_wanted);

  always_comb begin
    rate_state_next = rate_state;
    case (rate_state)
      RATE_START: begin
        if (muxes_switched) begin
          rate_state_next = RATE_DONE;
        end else begin
          rate_state_next = RATE_HOLD;
        end
      end
      RATE_RUN: begin
        if ((req_sync != rate_now) & ~done_sync) begin
          rate_state_next = RATE_HOLD;
        end
      end
      RATE_HOLD: begin
        if ((&held_sync) & ~pipe_busy) begin
          rate_state_next = RATE_IDLE;
        end
      end
      RATE_IDLE: begin
        if (muxes_switched & done_sync) begin
          rate_state_next = RATE_DONE;
        end
      end
      // a held answer left over from this change must not count for the next
      RATE_DONE: begin
        if (~done_sync & ~(|held_sync)) begin
          rate_state_next = RATE_RUN;
        end
      end
      default: begin
        rate_state_next = RATE_START;
      end
    endcase
  end

  // the partitions stay held through an lclk reset, and the block leaves it
  // by checking its muxes against rate_req as if a change were under way
  always_ff @(posedge lclk) begin
    if (lrst) begin
      rate_state <= RATE_START;
      rate_hold <= 1'b1;
      rate_idle <= 1'b0;
    end else begin
      rate_state <= rate_state_next;
      rate_hold <= (rate_state_next == RATE_START) | (rate_state_next == RATE_HOLD) | (rate_state_next == RATE_IDLE);
      rate_idle <= rate_state_next == RATE_IDLE;
    end
  end

endmodule
