// Head-ready selection over all tracker entries of one class, in two registered levels.
module niu_head_select #(
  parameter int ENTRIES = 416,
  parameter bit EARLY   = 1'b0,  // offer a first-level result while the output is empty
  localparam int GROUPS = (ENTRIES + 31) / 32
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [ENTRIES-1:0] ready,
  input  logic               take,
  input  logic [8:0]         take_entry,  // an entry shown at the output in an earlier cycle
  input  logic               look,        // take_entry is being looked up, and may be taken
  output logic               out_valid,
  output logic [8:0]         out_entry,
  output logic               early_valid,
  output logic [8:0]         early_entry
);


  logic [GROUPS-1:0] cand_valid;
  logic [4:0]        cand_index [GROUPS];
  logic [3:0]        pointer;
  logic [GROUPS-1:0] live;
  logic [GROUPS-1:0] upper;
  logic              pick_valid;
  logic [3:0]        pick_group;
  logic [4:0]        pick_index;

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
  // A first-level result can still hold the entry being looked up. It is
  // hidden, so that the next request finds another entry at the output.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      live[group] = cand_valid[group] && !(look && take_entry == {4'(group), cand_index[group]});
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      pointer   <= '0;
    end else begin
      out_valid <= pick_valid;
      if (take) begin
        pointer <= (take_entry[8:5] == 4'(GROUPS - 1)) ? 4'd0 : take_entry[8:5] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_entry <= {pick_group, pick_index};
  end

  // EARLY HEAD
  // While the output is empty, the lowest group's first-level result is
  // offered, a cycle before the second level would show it. Port A's read
  // engine reads this only in cycles without a lookup of its own, so the
  // results need no look mask here.
  if (EARLY) begin : g_early
    logic       first_valid;
    logic [8:0] first_entry;

    always_comb begin
      first_valid = 1'b0;
      first_entry = '0;
      for (int group = 0; group < GROUPS; group++) begin
        if (cand_valid[group] && !first_valid) begin
          first_valid = 1'b1;
          first_entry = {4'(group), cand_index[group]};
        end
      end
    end

    assign early_valid = out_valid || first_valid;
    assign early_entry = out_valid ? out_entry : first_entry;
  end else begin : g_late
    assign early_valid = out_valid;
    assign early_entry = out_entry;
  end

endmodule
