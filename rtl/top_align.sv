module top_align (
  input  logic [1:0]        line_valid,
  input  logic [1:0][2:0]   len,
  input  logic [1:0][255:0] phase_a_data,
  input  logic [255:0]      phase_b_data,
  output logic [511:0]      data
);

  logic [1:0][2:0]         length;
  logic [5:0][127:0]       granule;

  // granules 0 and 1 of each line, then granules 2 and 3 of the one long line
  assign granule[0] = phase_a_data[0][127:0];
  assign granule[1] = phase_a_data[0][255:128];
  assign granule[2] = phase_a_data[1][127:0];
  assign granule[3] = phase_a_data[1][255:128];
  assign granule[4] = phase_b_data[127:0];
  assign granule[5] = phase_b_data[255:128];

  assign length[0] = line_valid[0] ? len[0] : 3'd0;
  assign length[1] = line_valid[1] ? len[1] : 3'd0;

  // line 0 fills slots from 0, line 1 follows it, the rest stays zero
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [3:0] first;
    logic [3:0] second;
    logic [5:0] select;

    for (genvar index = 0; index < 4; index++) begin : g_granule
      assign first[index] = (index == slot) & (3'(slot) < length[0]);
      assign second[index] = (4'(index) + {1'b0, length[0]} == 4'(slot)) & (3'(index) < length[1]);
    end

    assign select = {first[3] | second[3], first[2] | second[2], second[1:0], first[1:0]};

    assign data[128*slot +: 128] = (granule[0] & {128{select[0]}})
                                 | (granule[1] & {128{select[1]}})
                                 | (granule[2] & {128{select[2]}})
                                 | (granule[3] & {128{select[3]}})
                                 | (granule[4] & {128{select[4]}})
                                 | (granule[5] & {128{select[5]}});
  end

endmodule
