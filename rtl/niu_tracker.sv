// Reorder tracker with entry state, per-ID lists, tag lookup and head-ready selection.
module niu_tracker #(
  parameter int ENTRIES = 416,
  localparam int UPPER = (ENTRIES > 384) ? ENTRIES - 384 : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             port_active,     // [0] port A, [1] port B

  // ALLOCATION
  input  logic                   alloc_valid,
  input  logic [8:0]             alloc_entry,
  input  logic                   alloc_port,
  input  logic                   alloc_write,
  input  logic [4:0]             alloc_id,
  input  logic [7:0]             alloc_left,      // read: AXI len; write: last packet index
  input  logic [8:0]             alloc_first,
  output logic [ENTRIES-1:0]     busy,
  output logic                   link_valid,
  output logic [8:0]             link_tail,
  output logic [8:0]             link_entry,

  // INGRESS
  input  logic [8:0]             lookup_tag,
  output logic                   lookup_busy,
  output logic                   lookup_complete,
  output logic                   lookup_port,
  output logic                   lookup_write,
  output logic [7:0]             lookup_left,
  output logic [8:0]             lookup_first,
  output logic [1:0]             lookup_status,
  input  logic                   commit_valid,
  input  logic [8:0]             commit_tag,
  input  logic [7:0]             commit_left,
  input  logic [1:0]             commit_status,
  input  logic                   commit_complete,

  // SELECTION (class 0 A read, 1 A write, 2 B read, 3 B write)
  output logic [3:0]             select_valid,
  output logic [3:0][8:0]        select_entry,
  input  logic [3:0]             select_take,     // the entry of the release lookup is taken
  input  logic [3:0]             select_look,     // a selected entry is being looked up
  input  logic [3:0]             select_expect,   // the selected entry is likely asked for in this cycle
  output logic                   early_valid,     // port A read head, also from the first level
  output logic [8:0]             early_entry,

  // RELEASE (one engine per class; the entry lookup is shared)
  input  logic [8:0]             info_entry,
  output logic                   info_complete,
  output logic                   info_has_next,
  output logic [8:0]             info_next,
  output logic [1:0]             info_status,
  output logic                   info_orphan,
  output logic [UPPER-1:0][8:0]  upper_first,     // entries from 384 up
  input  logic [3:0][8:0]        follow_entry,
  output logic [3:0]             follow_complete,
  input  logic [3:0]             head_set_valid,
  input  logic [3:0][8:0]        head_set_entry,
  input  logic [3:0]             free_valid,
  input  logic [3:0][8:0]        free_entry,
  input  logic [3:0][4:0]        free_id,
  input  logic [3:0]             free_tail        // the freed entry was the last of its list
);

  logic [ENTRIES-1:0]      complete;
  logic [ENTRIES-1:0]      head;
  logic [ENTRIES-1:0]      has_next;
  logic [ENTRIES-1:0]      orphan;
  logic [ENTRIES-1:0]      port;
  logic [ENTRIES-1:0]      write;
  logic [ENTRIES-1:0][8:0] next;
  logic [ENTRIES-1:0][7:0] left;            // responses still due, less one
  logic [ENTRIES-1:0][8:0] first;
  logic [ENTRIES-1:0][1:0] status;

  // Tails of the lists of port A (index {write, ID}) and port B.
  logic [63:0]             a_tail_valid;
  logic [63:0][8:0]        a_tail_entry;
  logic [31:0]             b_tail_valid;
  logic [31:0][8:0]        b_tail_entry;

  logic                    alloc_tail_valid;
  logic [8:0]              alloc_tail;
  logic                    alloc_head;
  logic                    link_now;
  logic                    tail_leaving;
  logic [3:0][ENTRIES-1:0] ready;
  logic [1:0]              alloc_class;
  logic                    take_q;
  logic [8:0]              take_entry_q;
  logic [3:0]              head_set_q;
  logic [3:0][8:0]         head_set_entry_q;
  logic [ENTRIES-1:0]      head_new;
  logic [ENTRIES-1:0]      hidden;
  logic [3:0]              class_early_valid;
  logic [3:0][8:0]         class_early_entry;

  // LIST APPEND
  // The link into the old tail is written one cycle after the allocation.
  // A release engine that frees that tail in the same cycle sees the link
  // on its own, since the tracker offers it to both engines.
  assign alloc_tail_valid = alloc_port ? b_tail_valid[{alloc_write, alloc_id[3:0]}] : a_tail_valid[{alloc_write, alloc_id}];
  assign alloc_tail       = alloc_port ? b_tail_entry[{alloc_write, alloc_id[3:0]}] : a_tail_entry[{alloc_write, alloc_id}];
  assign alloc_class      = {alloc_port, alloc_write};
  assign tail_leaving     = free_valid[alloc_class] && free_entry[alloc_class] == alloc_tail;
  assign link_now         = alloc_valid && alloc_tail_valid && !tail_leaving;
  assign alloc_head   = !link_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= link_now;
    end
  end

  always_ff @(posedge clk) begin
    link_tail  <= alloc_tail;
    link_entry <= alloc_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_tail_valid <= '0;
      b_tail_valid <= '0;
    end else begin
      for (int list = 0; list < 64; list++) begin
        if (alloc_valid && !alloc_port && {alloc_write, alloc_id} == 6'(list)) begin
          a_tail_valid[list] <= 1'b1;
        end else if ((free_valid[0] && free_tail[0] && {1'b0, free_id[0]} == 6'(list))
                     || (free_valid[1] && free_tail[1] && {1'b1, free_id[1]} == 6'(list))) begin
          a_tail_valid[list] <= 1'b0;
        end
      end
      for (int list = 0; list < 32; list++) begin
        if (alloc_valid && alloc_port && {alloc_write, alloc_id[3:0]} == 5'(list)) begin
          b_tail_valid[list] <= 1'b1;
        end else if ((free_valid[2] && free_tail[2] && {1'b0, free_id[2][3:0]} == 5'(list))
                     || (free_valid[3] && free_tail[3] && {1'b1, free_id[3][3:0]} == 5'(list))) begin
          b_tail_valid[list] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid && !alloc_port) begin
      a_tail_entry[{alloc_write, alloc_id}] <= alloc_entry;
    end
    if (alloc_valid && alloc_port) begin
      b_tail_entry[{alloc_write, alloc_id[3:0]}] <= alloc_entry;
    end
  end

  // HEAD FLAG UPDATES
  // Takes and head sets reach the flags a cycle late, which keeps the
  // release engines' lookup out of the flags' fan-out. A registered head set
  // already counts as a head for the selection. The engines share one
  // lookup, so at most one entry is taken a cycle, and it is the entry being
  // looked up.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q     <= 1'b0;
      head_set_q <= '0;
    end else begin
      take_q     <= select_take != '0;
      head_set_q <= head_set_valid;
    end
  end

  always_ff @(posedge clk) begin
    take_entry_q     <= info_entry;
    head_set_entry_q <= head_set_entry;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      head_new[e] = (head_set_q[0] && head_set_entry_q[0] == 9'(e)) || (head_set_q[1] && head_set_entry_q[1] == 9'(e))
                    || (head_set_q[2] && head_set_entry_q[2] == 9'(e)) || (head_set_q[3] && head_set_entry_q[3] == 9'(e));
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_valid && alloc_entry == 9'(e)) begin
          busy[e] <= 1'b1;
        end else if ((free_valid[0] && free_entry[0] == 9'(e)) || (free_valid[1] && free_entry[1] == 9'(e))
                     || (free_valid[2] && free_entry[2] == 9'(e)) || (free_valid[3] && free_entry[3] == 9'(e))) begin
          busy[e] <= 1'b0;
        end
      end
    end
  end

  // Only the busy flags are reset, since every other field is written when
  // the entry is allocated and read only while it is busy.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_valid && alloc_entry == 9'(e)) begin
        port[e]     <= alloc_port;
        write[e]    <= alloc_write;
        first[e]    <= alloc_first;
        has_next[e] <= 1'b0;
      end else if (link_valid && link_tail == 9'(e)) begin
        has_next[e] <= 1'b1;
        next[e]     <= link_entry;
      end

      if (alloc_valid && alloc_entry == 9'(e)) begin
        left[e]     <= alloc_left;
        status[e]   <= 2'b00;
        complete[e] <= 1'b0;
      end else if (commit_valid && commit_tag == 9'(e)) begin
        left[e]     <= commit_left;
        status[e]   <= commit_status;
        complete[e] <= commit_complete;
      end

      if (alloc_valid && alloc_entry == 9'(e)) begin
        head[e] <= alloc_head;
      end else if (head_new[e]) begin
        head[e] <= 1'b1;
      end else if (take_q && take_entry_q == 9'(e)) begin
        head[e] <= 1'b0;
      end

      // A port reset marks every entry of that port that is still busy.
      if (alloc_valid && alloc_entry == 9'(e)) begin
        orphan[e] <= !port_active[alloc_port];
      end else if (!port_active[port[e]]) begin
        orphan[e] <= 1'b1;
      end
    end
  end

  // TAG LOOKUP
  always_comb begin
    if (lookup_tag < 9'(ENTRIES)) begin
      lookup_busy     = busy[lookup_tag];
      lookup_complete = complete[lookup_tag];
      lookup_port     = port[lookup_tag];
      lookup_write    = write[lookup_tag];
      lookup_left     = left[lookup_tag];
      lookup_first    = first[lookup_tag];
      lookup_status   = status[lookup_tag];
    end else begin
      lookup_busy     = 1'b0;
      lookup_complete = 1'b0;
      lookup_port     = 1'b0;
      lookup_write    = 1'b0;
      lookup_left     = '0;
      lookup_first    = '0;
      lookup_status   = 2'b00;
    end
  end

  // RELEASE LOOKUP
  always_comb begin
    if (info_entry < 9'(ENTRIES)) begin
      info_complete = complete[info_entry];
      info_has_next = has_next[info_entry];
      info_next     = next[info_entry];
      info_status   = status[info_entry];
      info_orphan   = orphan[info_entry];
    end else begin
      info_complete = 1'b0;
      info_has_next = 1'b0;
      info_next     = '0;
      info_status   = 2'b00;
      info_orphan   = 1'b0;
    end
  end

  if (ENTRIES > 384) begin : g_upper
    for (genvar e = 0; e < UPPER; e++) begin : g_entry
      assign upper_first[e] = first[384 + e];
    end
  end else begin : g_no_upper
    assign upper_first = '0;
  end

  // Completion as it stands from the next cycle, with the commit in flight.
  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    assign follow_complete[engine] = (commit_valid && commit_tag == follow_entry[engine]) ? commit_complete
                                     : (follow_entry[engine] < 9'(ENTRIES)) && complete[follow_entry[engine]];
  end

  // HEAD-READY SELECTION
  // An entry keeps its head flag until the end of the cycle after its take,
  // so the entry being looked up and the entry taken in the last cycle are
  // hidden from the first level of the selectors. Port A's read selector
  // also hides its head there while its engine is expected to ask for it,
  // so that the group shows another entry when the head is looked up. That
  // engine asks at most every second cycle, port A's grant rate, so a cycle
  // without a head is never made up; the other engines have lookups to spare.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      hidden[e] = ((select_look != '0) && info_entry == 9'(e)) || (take_q && take_entry_q == 9'(e));
    end
  end

  for (genvar class_index = 0; class_index < 4; class_index++) begin : g_class
    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        ready[class_index][e] = busy[e] && complete[e] && (head[e] || head_new[e]) && !hidden[e]
                                && !(class_index == 0 && select_expect[class_index] && select_valid[class_index]
                                     && select_entry[class_index] == 9'(e))
                                && port[e] == class_index[1] && write[e] == class_index[0];
      end
    end

    niu_head_select #(
      .ENTRIES (ENTRIES),
      .EARLY   (class_index == 0)
    ) u_select (
      .clk         (clk),
      .rst_n       (rst_n),
      .ready       (ready[class_index]),
      .take        (select_take[class_index]),
      .take_entry  (info_entry),
      .look        (select_look[class_index]),
      .out_valid   (select_valid[class_index]),
      .out_entry   (select_entry[class_index]),
      .early_valid (class_early_valid[class_index]),
      .early_entry (class_early_entry[class_index])
    );
  end

  // Port A's read engine also sees its selector's first level while the
  // output is empty, so a head that completes after a cycle without ready
  // heads is taken at the engine's next chance.
  assign early_valid = class_early_valid[0];
  assign early_entry = class_early_entry[0];

endmodule
