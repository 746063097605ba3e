module chan_line_asm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic [4:0]   beat_id,
  input  logic         beat_error,
  input  logic         beat_last,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [511:0] line_data,
  output logic [4:0]   line_entry,
  output logic         line_poison,
  output logic [3:0]   line_present
);

  logic       open;
  logic       dropping;
  logic [1:0] next_slot;

  // beat decode
  logic       mismatch;
  logic       discard;
  logic       room;
  logic       write;
  logic [1:0] slot;
  logic       fourth;
  logic       closing;
  logic       protocol_error;

  assign mismatch = open & (beat_id != line_entry);
  assign discard = dropping & (beat_id == line_entry);
  assign room = ~line_valid | line_ready;
  assign beat_ready = discard | (~mismatch & room);
  assign write = beat_valid & ~discard & ~mismatch & room;

  assign slot = open ? next_slot : 2'd0;
  assign fourth = slot == 2'd3;
  assign closing = beat_last | fourth;
  assign protocol_error = beat_last ^ fourth;

  // a beat under another rid closes the open line first and waits one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      open <= 1'b0;
      dropping <= 1'b0;
      next_slot <= '0;
    end else if (beat_valid & mismatch) begin
      line_valid <= 1'b1;
      open <= 1'b0;
    end else if (write) begin
      line_valid <= closing;
      open <= ~closing;
      dropping <= fourth & ~beat_last;
      next_slot <= slot + 2'd1;
    end else begin
      if (line_ready) begin
        line_valid <= 1'b0;
      end
      if (beat_valid & discard) begin
        dropping <= ~beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & mismatch) begin
      line_poison <= 1'b1;
    end else if (write) begin
      if (slot == 2'd0) begin
        line_entry <= beat_id;
        line_poison <= beat_error | protocol_error;
        line_present <= 4'b0001;
      end else begin
        line_poison <= line_poison | beat_error | protocol_error;
        line_present[slot] <= 1'b1;
      end
    end
  end

  // line buffer banks
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic         gclk;
    logic [127:0] data;

    rpk_clkgate u_gate (
      .clk        (clk),
      .enable     (write & (slot == s)),
      .test_enable(scan_en),
      .gclk       (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= beat_data;
    end
  end

  assign line_data = {g_slot[3].data, g_slot[2].data, g_slot[1].data, g_slot[0].data};

endmodule
