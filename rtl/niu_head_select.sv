// Head-ready selection over all tracker entries of one class, in two registered levels.
module niu_head_select #(
  parameter int ENTRIES = 416,
  localparam int GROUPS = (ENTRIES + 31) / 32
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [ENTRIES-1:0] ready,
  input  logic               take,        // the entry at the output is taken in this cycle
  output logic               out_valid,
  output logic [8:0]         out_entry
);


  logic [GROUPS-1:0] cand_valid;
  logic [4:0]        cand_index [GROUPS];
  logic              taken_valid;
  logic [8:0]        taken_entry;
  logic              taken_old_valid;
  logic [8:0]        taken_old_entry;
  logic [3:0]        pointer;
  logic [GROUPS-1:0] live;
  logic [GROUPS-1:0] upper;
  logic              pick_valid;
  logic [3:0]        pick_group;
  logic [4:0]        pick_index;
  logic              repeat_taken;

  // FIRST LEVEL
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [4:0] first;
    logic       any;

    always_comb begin
      first = '0;
      any   = 1'b0;
      for (int bit_index = 31; bit_index >= 0; bit_index--) begin
        if (group * 32 + bit_index < ENTRIES) begin
          if (ready[group * 32 + bit_index]) begin
            first = 5'(bit_index);
            any   = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cand_valid[group] <= 1'b0;
      end else begin
        cand_valid[group] <= any;
      end
    end

    always_ff @(posedge clk) begin
      cand_index[group] <= first;
    end
  end

  // SECOND LEVEL
  // A first-level result can still hold an entry taken in the last two
  // cycles, since the tracker clears its head flag a cycle after the take.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      live[group] = cand_valid[group]
                    && !(taken_valid && taken_entry == {4'(group), cand_index[group]})
                    && !(taken_old_valid && taken_old_entry == {4'(group), cand_index[group]});
      upper[group] = live[group] && (4'(group) >= pointer);
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_group = '0;
    pick_index = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (live[group]) begin
        pick_valid = 1'b1;
        pick_group = 4'(group);
        pick_index = cand_index[group];
      end
    end
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (upper[group]) begin
        pick_group = 4'(group);
        pick_index = cand_index[group];
      end
    end
  end

  // A new output can still be the entry taken in this cycle.
  assign repeat_taken = take && {pick_group, pick_index} == out_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      taken_valid     <= 1'b0;
      taken_old_valid <= 1'b0;
      pointer     <= '0;
    end else begin
      out_valid       <= pick_valid && !repeat_taken;
      taken_valid     <= take;
      taken_old_valid <= taken_valid;
      if (take) begin
        pointer <= (out_entry[8:5] == 4'(GROUPS - 1)) ? 4'd0 : out_entry[8:5] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_entry       <= {pick_group, pick_index};
    taken_entry     <= out_entry;
    taken_old_entry <= taken_entry;
  end

endmodule
