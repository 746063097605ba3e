`timescale 1ns/1ps

module rate_pulse_monitor #(
  parameter string NAME = "mux"
) (
  input logic clk0,
  input logic clk1,
  input logic clk_out,
  input logic arm,
  input int   switches_made
);

  // the bench's half periods are rounded to 1 ps
  localparam realtime TOLERANCE = 0.002;

  realtime clk0_rise = -1.0;
  realtime clk1_rise = -1.0;
  realtime clk0_period = 0.0;
  realtime clk1_period = 0.0;
  realtime last_edge = -1.0;
  realtime last_rise = -1.0;
  realtime shortest = 1.0e9;
  realtime limit = 0.0;
  bit armed = 1'b0;
  int pulses = 0;
  int short_pulses = 0;
  int rate = -1;
  int switches = 0;

  // input periods, measured rather than assumed
  always @(posedge clk0) begin
    if (clk0_rise >= 0.0) begin
      clk0_period = $realtime - clk0_rise;
    end
    clk0_rise = $realtime;
  end

  always @(posedge clk1) begin
    if (clk1_rise >= 0.0) begin
      clk1_period = $realtime - clk1_rise;
    end
    clk1_rise = $realtime;
  end

  always @(posedge arm) begin
    armed = 1'b1;
  end

  // every high and low pulse of the output
  always @(clk_out) begin
    realtime width;
    realtime period;
    if (armed && last_edge >= 0.0 && clk0_period > 0.0 && clk1_period > 0.0) begin
      width = $realtime - last_edge;
      limit = 0.5 * ((clk0_period < clk1_period) ? clk0_period : clk1_period);
      pulses++;
      if (width < shortest) begin
        shortest = width;
      end
      if (width < limit - TOLERANCE) begin
        short_pulses++;
        if (short_pulses <= 5) begin
          $display("rate-check %s: pulse of %0.3f ns ending at %0.3f ns, shorter than %0.3f ns",
                   NAME, width, $realtime, limit);
        end
      end
    end

    // a switch is a change of the output period from one input's to the other's
    if (armed && clk_out === 1'b1) begin
      if (last_rise >= 0.0) begin
        period = $realtime - last_rise;
        if (period > 0.98 * clk0_period && period < 1.02 * clk0_period) begin
          switches += (rate == 1) ? 1 : 0;
          rate = 0;
        end else if (period > 0.98 * clk1_period && period < 1.02 * clk1_period) begin
          switches += (rate == 0) ? 1 : 0;
          rate = 1;
        end
      end
      last_rise = $realtime;
    end
    last_edge = $realtime;
  end

  final begin
    string verdict;
    verdict = (pulses > 0 && short_pulses == 0 && switches == switches_made) ? "pass" : "fail";
    $display("rate-check %s: shortest pulse %0.3f ns against %0.3f ns, %0d pulses, %0d short, %0d of %0d switches seen: %s",
             NAME, shortest, limit, pulses, short_pulses, switches, switches_made, verdict);
  end

endmodule
