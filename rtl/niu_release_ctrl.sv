// Release sequencing of one port over list heads and followers, beat reads, frees and B responses.
module niu_release_ctrl #(
  parameter int SW        = 10,    // response buffer slot bits
  parameter int ID_W      = 5,
  parameter int R_CREDITS = 8,
  parameter bit DIRECT    = 1      // an idle engine reads a selected head at once
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_active,

  // SELECTION ([0] reads, [1] writes)
  input  logic [1:0]      select_valid,
  input  logic [1:0][8:0] select_entry,
  output logic [1:0]      select_take,

  // TRACKER
  input  logic            info_has_next,
  input  logic [8:0]      info_next,
  input  logic [1:0]      info_status,
  input  logic            info_orphan,
  output logic [8:0]      follow_entry,
  input  logic            follow_complete,
  input  logic            link_valid,
  input  logic [8:0]      link_tail,
  input  logic [8:0]      link_entry,
  output logic            head_set_valid,
  output logic [8:0]      head_set_entry,
  output logic            free_valid,
  output logic [8:0]      free_entry,
  output logic            free_write,
  output logic [4:0]      free_id,
  output logic            free_tail,

  // ATTRIBUTES
  output logic            attr_read_valid,
  output logic [8:0]      attr_read_entry,
  input  logic            attr_ready,
  input  logic [4:0]      attr_id,
  input  logic [7:0]      attr_len,
  input  logic [8:0]      attr_first,

  // BUFFER READ
  output logic            read_valid,
  output logic [SW-1:0]   read_slot,
  input  logic            read_ready,

  // BEATS TO THE DATA PATH
  output logic            beat_valid,
  output logic            beat_last,
  output logic [ID_W-1:0] beat_id,
  output logic [1:0]      beat_status,
  output logic [8:0]      beat_tag,
  output logic [7:0]      beat_index,

  // FREED SPACE
  output logic            chunk_free_valid,
  output logic [SW-2:0]   chunk_free,

  // PORT
  input  logic            r_credit,
  output logic            b_push,
  output logic [ID_W-1:0] b_id,
  output logic [1:0]      b_resp,
  output logic            b_slot_return
);

  localparam int CW = $clog2(R_CREDITS + 1);

  logic            take_valid;
  logic [8:0]      take_entry;
  logic            take_write;

  logic            cur_valid;
  logic            cur_start;      // first cycle, with the attributes from the store
  logic [8:0]      cur_entry;
  logic            cur_write;
  logic [7:0]      cur_beat;
  logic [7:0]      cur_len;
  logic [4:0]      cur_id;
  logic [SW-1:0]   cur_slot;
  logic            cur_drop;
  logic [1:0]      cur_status;
  logic            cur_has_next;
  logic [8:0]      cur_next;
  logic            last_follow;
  logic            prefer_write;
  logic [CW-1:0]   credits;

  logic [4:0]      id_now;
  logic [SW-1:0]   slot_now;
  logic            drop_now;
  logic            last_now;
  logic            issue;
  logic            done;
  logic            want;
  logic            any_select;
  logic            follow;
  logic            pick_write;
  logic            take_next;
  logic            idle;
  logic            direct;
  logic [8:0]      request_entry;
  logic            request_write;
  logic            start;
  logic            cur_link;
  logic            take_link;
  logic            next_known;

  function automatic logic [1:0] response_of(input logic [1:0] status);
    return (status == 2'b01) ? 2'b00 : status;
  endfunction

  // CURRENT BEAT
  assign id_now   = cur_start ? attr_id : cur_id;
  assign slot_now = cur_start ? {attr_first[SW-2:0], 1'b0} : cur_slot;
  assign drop_now = cur_drop || !port_active;
  assign last_now = cur_write || (cur_start ? (attr_len == 8'd0) : (cur_beat == cur_len));

  // A dropped beat is not read, so it needs neither a credit nor the bank.
  assign read_valid = cur_valid && !cur_write && !drop_now && (credits != '0);
  assign read_slot  = slot_now;
  assign issue      = cur_valid && (cur_write || drop_now || ((credits != '0) && read_ready));
  assign done       = issue && last_now;

  assign beat_valid  = issue && !cur_write && !drop_now;
  assign beat_last   = last_now;
  assign beat_id     = ID_W'(id_now);
  assign beat_status = cur_status;
  assign beat_tag    = cur_entry;
  assign beat_index  = cur_beat;

  assign chunk_free_valid = issue && !cur_write && (slot_now[0] || last_now);
  assign chunk_free       = slot_now[SW-1:1];

  // ENTRY END
  assign free_valid = done;
  assign free_entry = cur_entry;
  assign free_write = cur_write;
  assign free_id    = id_now;
  assign free_tail  = !next_known;

  // NEXT ENTRY
  // The successor of a finished entry is taken directly when it is complete,
  // unless the last take was a follower and another list has a ready head.
  assign idle         = !cur_valid && !take_valid;
  assign want         = done || idle;
  assign any_select   = select_valid[0] || select_valid[1];
  assign follow_entry = cur_next;
  assign follow       = done && cur_has_next && follow_complete && !(last_follow && any_select);
  assign pick_write   = select_valid[1] && (prefer_write || !select_valid[0]);
  assign select_take[0] = want && !follow && select_valid[0] && !pick_write;
  assign select_take[1] = want && !follow && pick_write;
  assign take_next      = follow || select_take[0] || select_take[1];

  assign head_set_valid = done && next_known && !follow;
  assign head_set_entry = cur_link ? link_entry : cur_next;

  // An idle engine reads the attributes of a selected head in the cycle of
  // the selection. A take at the end of an entry passes the take register.
  assign direct          = DIRECT && idle && any_select;
  assign request_entry   = take_valid ? take_entry : select_entry[pick_write];
  assign request_write   = take_valid ? take_write : pick_write;
  assign start           = (take_valid || direct) && attr_ready;
  assign attr_read_valid = take_valid || direct;
  assign attr_read_entry = request_entry;

  // Appends are watched, since the successor may be linked after the lookup
  // and even in the cycle in which the entry ends.
  assign take_link  = link_valid && link_tail == request_entry;
  assign cur_link   = link_valid && link_tail == cur_entry;
  assign next_known = cur_has_next || cur_link;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid   <= 1'b0;
      cur_valid    <= 1'b0;
      cur_start    <= 1'b0;
      last_follow  <= 1'b0;
      prefer_write <= 1'b0;
      credits      <= CW'(R_CREDITS);
    end else begin
      take_valid <= (take_next && !(direct && attr_ready)) || (take_valid && !attr_ready);
      if (start) begin
        cur_valid <= 1'b1;
      end else if (done) begin
        cur_valid <= 1'b0;
      end
      cur_start <= start;
      if (take_next) begin
        last_follow <= follow;
      end
      if (select_take[0] || select_take[1]) begin
        prefer_write <= !pick_write;
      end
      credits <= credits + CW'(r_credit) - CW'(beat_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (take_next && !take_valid) begin
      take_entry <= follow ? cur_next : select_entry[pick_write];
      take_write <= follow ? cur_write : pick_write;
    end

    if (start) begin
      cur_entry    <= request_entry;
      cur_write    <= request_write;
      cur_beat     <= '0;
      cur_status   <= info_status;
      cur_drop     <= info_orphan || !port_active;
      cur_has_next <= info_has_next || take_link;
      cur_next     <= take_link ? link_entry : info_next;
    end else begin
      if (cur_start) begin
        cur_len <= attr_len;
        cur_id  <= attr_id;
      end
      if (issue) begin
        cur_beat <= cur_beat + 8'd1;
      end
      cur_slot <= slot_now + SW'(issue);
      cur_drop <= drop_now;
      if (cur_link) begin
        cur_has_next <= 1'b1;
        cur_next     <= link_entry;
      end
    end
  end

  // WRITE RESPONSES
  // A response that is dropped returns its B slot to admission directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_push        <= 1'b0;
      b_slot_return <= 1'b0;
    end else begin
      b_push        <= done && cur_write && !drop_now;
      b_slot_return <= done && cur_write && drop_now;
    end
  end

  always_ff @(posedge clk) begin
    if (done && cur_write) begin
      b_id   <= ID_W'(id_now);
      b_resp <= response_of(cur_status);
    end
  end

endmodule
