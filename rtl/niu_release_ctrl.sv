// Release sequencing of one port's reads or writes over list heads and followers.
module niu_release_ctrl #(
  parameter int SW        = 10,    // response buffer slot bits
  parameter int ID_W      = 5,
  parameter int R_CREDITS = 8,
  parameter bit WRITE     = 1'b0,  // the engine releases writes
  parameter bit DEFER     = 1'b0   // a passed-over complete successor is kept for the next lookup
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_active,

  // SELECTION
  input  logic            select_valid,
  input  logic [8:0]      select_entry,
  output logic            select_take,
  output logic            select_look,    // a selected entry is being looked up
  output logic            select_expect,  // the selected entry is likely asked for in this cycle

  // ENTRY LOOKUP (shared, made a cycle after the request, attributes a cycle later)
  output logic            look_valid,
  output logic [8:0]      look_entry,
  input  logic            look_grant,     // the lookup requested last cycle is made now
  input  logic            info_complete,
  input  logic            info_has_next,
  input  logic [8:0]      info_next,
  input  logic [1:0]      info_status,
  input  logic            info_orphan,
  input  logic [4:0]      attr_id,
  input  logic [7:0]      attr_len,
  input  logic [8:0]      attr_first,

  // TRACKER
  output logic [8:0]      follow_entry,
  input  logic            follow_complete,  // complete from the next cycle on
  input  logic            link_valid,
  input  logic [8:0]      link_tail,
  input  logic [8:0]      link_entry,
  output logic            head_set_valid,
  output logic [8:0]      head_set_entry,
  output logic            free_valid,
  output logic [8:0]      free_entry,
  output logic [4:0]      free_id,
  output logic            free_tail,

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

  // Current entry, read out beat by beat.
  logic            cur_valid;
  logic            cur_fresh;      // attributes are on the store output this cycle
  logic [8:0]      cur_entry;
  logic [7:0]      cur_beat;
  logic [7:0]      cur_len;
  logic [4:0]      cur_id;
  logic [SW-1:0]   cur_slot;
  logic            cur_drop;
  logic [1:0]      cur_status;
  logic            cur_has_next;
  logic [8:0]      cur_next;
  logic            cur_tried;      // its successor was looked up
  logic            cur_followed;   // its successor is already taken

  // Staged entry, looked up while the current one is read out.
  logic            stage_valid;
  logic            stage_fresh;
  logic [8:0]      stage_entry;
  logic [7:0]      stage_len;
  logic [4:0]      stage_id;
  logic [8:0]      stage_first;
  logic            stage_drop;
  logic [1:0]      stage_status;
  logic            stage_has_next;
  logic [8:0]      stage_next;
  logic            stage_tried;
  logic            stage_followed;

  logic            last_follow;
  logic            pend_follow;    // the lookup in progress is a follower
  logic            pend_orphan;    // its predecessor left with the request
  logic [8:0]      pend_entry;
  logic            hand_over;      // the entry ends while its successor is requested
  logic            hand_retry;     // that lookup was not made, so it is asked for again
  logic            orphan_head;    // that successor was found incomplete, so it becomes a head
  logic [CW-1:0]   credits;
  logic            follow_ready;
  logic            follow_known;   // the flag was made for a written next field
  logic [8:0]      follow_ready_entry;
  logic            defer_valid;    // a complete successor waits for the next lookup
  logic [8:0]      defer_entry;
  logic            pend_defer;     // the lookup in progress is that successor
  logic            defer_set;

  logic [4:0]      id_now;
  logic [SW-1:0]   slot_now;
  logic            drop_now;
  logic            last_now;
  logic            maybe_last;
  logic            issue;
  logic            done;
  logic            moving;
  logic            may_finish;
  logic            cur_link;
  logic            stage_link;
  logic            look_link;
  logic            next_known;

  logic            tail_valid;
  logic            tail_has_next;
  logic [8:0]      tail_next;
  logic            tail_tried;
  logic            follow_try;
  logic            follow_match;   // the flag was made for the present tail
  logic            follow_has;
  logic            space;
  logic            look_ok;
  logic            found;
  logic            to_cur;
  logic            to_stage;
  logic            mark_tried;
  logic            mark_followed;

  logic [4:0]      stage_id_now;
  logic [7:0]      stage_len_now;
  logic [8:0]      stage_first_now;

  function automatic logic [1:0] response_of(input logic [1:0] status);
    return (status == 2'b01) ? 2'b00 : status;
  endfunction

  // CURRENT BEAT
  assign id_now     = cur_fresh ? attr_id : cur_id;
  assign slot_now   = cur_fresh ? {attr_first[SW-2:0], 1'b0} : cur_slot;
  assign drop_now   = cur_drop || !port_active;
  assign last_now   = WRITE || (cur_fresh ? (attr_len == 8'd0) : (cur_beat == cur_len));
  assign maybe_last = WRITE || cur_fresh || (cur_beat == cur_len);

  // A dropped beat is not read, so it needs neither a credit nor the bank.
  assign read_valid = !WRITE && cur_valid && !drop_now && (credits != '0);
  assign read_slot  = slot_now;
  assign issue      = cur_valid && (WRITE || drop_now || ((credits != '0) && read_ready));
  assign done       = issue && last_now;
  assign moving     = !cur_valid || done;
  assign may_finish = !cur_valid || (maybe_last && (WRITE || drop_now || (credits != '0)));

  assign beat_valid  = !WRITE && issue && !drop_now;
  assign beat_last   = last_now;
  assign beat_id     = ID_W'(id_now);
  assign beat_status = cur_status;
  assign beat_tag    = cur_entry;
  assign beat_index  = cur_beat;

  assign chunk_free_valid = !WRITE && issue && (slot_now[0] || last_now);
  assign chunk_free       = slot_now[SW-1:1];

  // Appends are watched in every stage, since a successor can be linked
  // after the lookup and even in the cycle in which the entry ends.
  assign cur_link   = link_valid && link_tail == cur_entry;
  assign stage_link = link_valid && link_tail == stage_entry;
  assign look_link  = link_valid && link_tail == pend_entry;
  assign next_known = cur_has_next || cur_link;

  // NEXT LOOKUP
  // The successor of the last entry in the engine is followed when it is
  // complete, unless the last take was a follower and another list has a
  // ready head. A follower of unknown state is tried only when no head is
  // ready and only once, then again when the tracker reports it complete.
  // One that the flag shows incomplete is not tried.
  assign tail_valid    = stage_valid || cur_valid;
  assign tail_has_next = stage_valid ? stage_has_next : cur_has_next;
  assign tail_next     = stage_valid ? stage_next : cur_next;
  assign tail_tried    = stage_valid ? stage_tried : cur_tried;

  // The flag is made a cycle ahead for the tail of the next cycle, which is
  // the entry being loaded from the lookup, else the present tail. The
  // tracker returns the completion as it will stand then, so a successor is
  // followed from the cycle in which it completes. The next field of a tail
  // without a successor was never written, so its completion is not taken,
  // and a flag made without a successor matches no later tail.
  assign follow_entry = look_ok ? info_next : tail_next;
  assign follow_has   = look_ok ? info_has_next : (tail_valid && tail_has_next);
  assign follow_match = follow_ready_entry == tail_next;
  assign follow_try   = tail_valid && tail_has_next && !(last_follow && select_valid) && !defer_valid
                        && ((follow_known && follow_match) ? follow_ready : (!tail_tried && !select_valid));

  // The request does not wait for the current beat, so the lookup is made
  // even if the entry then finds no room and is looked up again. No request
  // is made while a lookup is in progress, because it can change the tail.
  assign look_valid  = hand_retry || (!look_grant && (!stage_valid || may_finish) && (defer_valid || follow_try || select_valid));
  assign look_entry  = hand_retry ? pend_entry : (defer_valid ? defer_entry : (follow_try ? tail_next : select_entry));

  // An entry that ends while the engine requests its successor leaves the
  // successor to that lookup. Where another engine won the lookup, the
  // successor is asked for again in the next cycle, because a detour through
  // the selector would cost a port B read its clk_b edge. The engine is empty
  // meanwhile.
  assign hand_over  = done && !stage_valid && look_valid && follow_try;
  assign hand_retry = pend_orphan && !look_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_orphan <= 1'b0;
    end else begin
      pend_orphan <= hand_over || hand_retry;
    end
  end

  always_ff @(posedge clk) begin
    pend_follow <= follow_try || hand_retry || defer_valid;
    pend_entry  <= look_entry;
  end

  // LOOKUP
  // A looked-up entry is loaded whatever the lookup finds, and a follower
  // found incomplete is loaded as invalid. This keeps the wide lookup off
  // the load enables.
  assign space       = !stage_valid || moving;
  assign look_ok     = look_grant && space;
  assign found       = !pend_follow || info_complete;
  assign select_take = look_ok && !pend_follow;
  assign select_look = look_grant && !pend_follow;
  assign to_cur      = look_ok && !stage_valid && moving;
  assign to_stage    = look_ok && !to_cur;

  assign mark_tried    = look_ok && pend_follow && !pend_defer;
  assign mark_followed = look_ok && pend_follow && !pend_defer && info_complete;

  // DEFERRED SUCCESSOR
  // When the engine asks for another list's head right after a follower, the
  // complete successor that it passes over is kept here and looked up at the
  // next chance, ahead of the new head's own successor. Its predecessor is
  // marked as followed, even if it ends in this cycle, so that it does not
  // make the successor a list head, which would reach the selector's output
  // a cycle after that chance. A complete entry stays complete until it is
  // released, so the deferred lookup always finds it, and on a port in reset
  // it is dropped like any other entry.
  assign defer_set = DEFER && look_valid && !hand_retry && !defer_valid && last_follow && select_valid
                     && tail_valid && tail_has_next && follow_known && follow_match && follow_ready;

  if (DEFER) begin : g_defer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        defer_valid <= 1'b0;
        pend_defer  <= 1'b0;
        defer_entry <= '0;
      end else begin
        pend_defer <= defer_valid;
        if (defer_set) begin
          defer_valid <= 1'b1;
          defer_entry <= tail_next;
        end else if (look_ok && pend_defer) begin
          defer_valid <= 1'b0;
        end
      end
    end
  end else begin : g_no_defer
    assign defer_valid = 1'b0;
    assign pend_defer  = 1'b0;
    assign defer_entry = '0;
  end

  // EXPECTED HEAD REQUEST
  // The engine asks for the selector's head whenever it can and has no
  // complete next entry to follow. The selector hides that head from its
  // first level, so that the group offers another entry in the cycle in
  // which the head is looked up. The flag is made from registers alone to
  // keep it off the lookup path.
  assign select_expect = !look_grant && !pend_orphan && !defer_valid && (!stage_valid || may_finish)
                         && (last_follow || !follow_ready);

  assign stage_id_now    = stage_fresh ? attr_id : stage_id;
  assign stage_len_now   = stage_fresh ? attr_len : stage_len;
  assign stage_first_now = stage_fresh ? attr_first : stage_first;

  // ENTRY END
  assign free_valid = done;
  assign free_entry = cur_entry;
  assign free_id    = id_now;
  assign free_tail  = !next_known;

  assign orphan_head    = pend_orphan && look_grant && !info_complete;
  assign head_set_valid = (done && next_known && !cur_followed && !((mark_followed || defer_set) && !stage_valid) && !hand_over)
                          || orphan_head;
  assign head_set_entry = pend_orphan ? pend_entry : (cur_link ? link_entry : cur_next);

  // CONTROL STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid    <= 1'b0;
      cur_fresh    <= 1'b0;
      stage_valid  <= 1'b0;
      stage_fresh  <= 1'b0;
      last_follow  <= 1'b0;
      follow_ready <= 1'b0;
      credits      <= CW'(R_CREDITS);
    end else begin
      if (moving) begin
        cur_valid <= stage_valid || (to_cur && found);
        cur_fresh <= to_cur;
      end else begin
        cur_fresh <= 1'b0;
      end
      if (to_stage) begin
        stage_valid <= found;
        stage_fresh <= 1'b1;
      end else begin
        stage_valid <= stage_valid && !moving;
        stage_fresh <= 1'b0;
      end
      if (look_ok) begin
        last_follow <= pend_follow && info_complete;
      end
      follow_ready <= follow_has && follow_complete;
      // An inactive port's R queue is emptied, so every credit is back.
      credits      <= port_active ? credits + CW'(r_credit) - CW'(beat_valid) : CW'(R_CREDITS);
    end
  end

  always_ff @(posedge clk) begin
    follow_known       <= follow_has;
    follow_ready_entry <= follow_entry;
  end

  // CURRENT ENTRY
  always_ff @(posedge clk) begin
    if (moving && stage_valid) begin
      cur_entry    <= stage_entry;
      cur_beat     <= '0;
      cur_len      <= stage_len_now;
      cur_id       <= stage_id_now;
      cur_slot     <= {stage_first_now[SW-2:0], 1'b0};
      cur_status   <= stage_status;
      cur_drop     <= stage_drop || !port_active;
      cur_has_next <= stage_has_next || stage_link;
      cur_next     <= stage_link ? link_entry : stage_next;
      cur_tried    <= stage_tried || mark_tried;
      cur_followed <= stage_followed || mark_followed || defer_set;
    end else if (to_cur) begin
      cur_entry    <= pend_entry;
      cur_beat     <= '0;
      cur_status   <= info_status;
      cur_drop     <= info_orphan || !port_active;
      cur_has_next <= info_has_next || look_link;
      cur_next     <= look_link ? link_entry : info_next;
      cur_tried    <= 1'b0;
      cur_followed <= 1'b0;
    end else begin
      if (cur_fresh) begin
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
      if (!stage_valid && mark_tried) begin
        cur_tried <= 1'b1;
      end
      if (!stage_valid && (mark_followed || defer_set)) begin
        cur_followed <= 1'b1;
      end
    end
  end

  // STAGED ENTRY
  always_ff @(posedge clk) begin
    if (to_stage) begin
      stage_entry    <= pend_entry;
      stage_status   <= info_status;
      stage_drop     <= info_orphan || !port_active;
      stage_has_next <= info_has_next || look_link;
      stage_next     <= look_link ? link_entry : info_next;
      stage_tried    <= 1'b0;
      stage_followed <= 1'b0;
    end else begin
      stage_drop <= stage_drop || !port_active;
      if (stage_link) begin
        stage_has_next <= 1'b1;
        stage_next     <= link_entry;
      end
      if (stage_valid && mark_tried) begin
        stage_tried <= 1'b1;
      end
      if (stage_valid && (mark_followed || defer_set)) begin
        stage_followed <= 1'b1;
      end
    end
    if (stage_fresh) begin
      stage_id    <= attr_id;
      stage_len   <= attr_len;
      stage_first <= attr_first;
    end
  end

  // WRITE RESPONSES
  // A response that is dropped returns its B slot to admission directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_push        <= 1'b0;
      b_slot_return <= 1'b0;
    end else begin
      b_push        <= WRITE && done && !drop_now;
      b_slot_return <= WRITE && done && drop_now;
    end
  end

  always_ff @(posedge clk) begin
    if (WRITE && done) begin
      b_id   <= ID_W'(id_now);
      b_resp <= response_of(cur_status);
    end
  end

endmodule
