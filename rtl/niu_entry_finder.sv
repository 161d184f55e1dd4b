// Free tracker entries found ahead of admission, two of them held at a time.
module niu_entry_finder #(
  parameter int ENTRIES = 416,
  localparam int GROUPS = (ENTRIES + 31) / 32
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [ENTRIES-1:0] busy,

  input  logic               take,
  output logic               found,
  output logic [8:0]         entry
);

  logic [1:0]        held_count;
  logic [8:0]        held [2];
  logic [GROUPS-1:0] cand_valid;
  logic [4:0]        cand_index [GROUPS];
  logic [GROUPS-1:0] promote_select;
  logic              promote;
  logic [8:0]        promote_entry;
  logic [3:0]        pointer;
  logic              pending_valid;   // taken last cycle, busy from the next cycle on
  logic [8:0]        pending_entry;

  assign found = (held_count != 2'd0);
  assign entry = held[0];

  // PROMOTION
  // Groups take turns, so that entries granted one after another sit in
  // different groups of the head-ready selection.
  always_comb begin
    promote_select = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (cand_valid[group]) begin
        promote_select = '0;
        promote_select[group] = 1'b1;
      end
    end
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (cand_valid[group] && 4'(group) >= pointer) begin
        promote_select = '0;
        promote_select[group] = 1'b1;
      end
    end
  end

  always_comb begin
    promote_entry = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (promote_select[group]) begin
        promote_entry = {4'(group), cand_index[group]};
      end
    end
  end

  assign promote = (held_count != 2'd2) && (cand_valid != '0);

  // GROUP SEARCH
  // The group that would promote hides its candidate whether or not a
  // promotion is made, which keeps the held count off the search.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [31:0] open;
    logic [4:0]  first;
    logic        any;

    always_comb begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (group * 32 + bit_index < ENTRIES) begin
          open[bit_index] = !busy[group * 32 + bit_index];
        end else begin
          open[bit_index] = 1'b0;
        end
      end
      if (held_count != 2'd0 && held[0][8:5] == 4'(group)) begin
        open[held[0][4:0]] = 1'b0;
      end
      if (held_count == 2'd2 && held[1][8:5] == 4'(group)) begin
        open[held[1][4:0]] = 1'b0;
      end
      if (pending_valid && pending_entry[8:5] == 4'(group)) begin
        open[pending_entry[4:0]] = 1'b0;
      end
      if (promote_select[group]) begin
        open[cand_index[group]] = 1'b0;
      end
    end

    always_comb begin
      first = '0;
      any   = 1'b0;
      for (int bit_index = 31; bit_index >= 0; bit_index--) begin
        if (open[bit_index]) begin
          first = 5'(bit_index);
          any   = 1'b1;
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

  // HELD ENTRIES
  // The taken entry is kept here rather than read back from the grant
  // register, which has enough loads already.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pending_entry <= held[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 2'd0;
      pointer    <= '0;
    end else begin
      held_count <= held_count - {1'b0, take} + {1'b0, promote};
      if (promote) begin
        pointer <= (promote_entry[8:5] == 4'(GROUPS - 1)) ? 4'd0 : promote_entry[8:5] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held[0] <= (held_count == 2'd2) ? held[1] : promote_entry;
    end else if (held_count == 2'd0) begin
      held[0] <= promote_entry;
    end
    if (!take && held_count == 2'd1) begin
      held[1] <= promote_entry;
    end
  end

endmodule
