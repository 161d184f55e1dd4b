// Port A release reads with beat read-out, SEC-DED decode and the push into the R queue.
module niu_release_a #(
  parameter int R_QUEUE_DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_active,

  // SELECTION
  input  logic            select_valid,
  input  logic [8:0]      select_entry,
  output logic            select_take,
  output logic            select_look,
  output logic            select_expect,

  // ENTRY LOOKUP
  output logic            look_valid,
  output logic [8:0]      look_entry,
  input  logic            look_grant,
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
  input  logic            follow_complete,
  input  logic            link_valid,
  input  logic [8:0]      link_tail,
  input  logic [8:0]      link_entry,
  output logic            head_set_valid,
  output logic [8:0]      head_set_entry,
  output logic            free_valid,
  output logic [8:0]      free_entry,
  output logic [4:0]      free_id,
  output logic            free_tail,

  // BUFFER
  output logic            read_valid,
  output logic [9:0]      read_slot,
  input  logic            read_ready,
  input  logic [255:0]    read_data,
  input  logic [31:0]     read_check,
  output logic            chunk_free_valid,
  output logic [8:0]      chunk_free,

  // PORT
  output logic            r_push,
  output logic [4:0]      r_id,
  output logic [255:0]    r_data,
  output logic [1:0]      r_resp,
  output logic            r_last,
  input  logic            r_credit,

  // ERROR COUNTING
  output logic            ecc_corr,
  output logic            ecc_uncorr,
  output logic [8:0]      ecc_tag,
  output logic [7:0]      ecc_beat
);

  logic         beat_valid;
  logic         beat_last;
  logic [4:0]   beat_id;
  logic [1:0]   beat_status;
  logic [8:0]   beat_tag;
  logic [7:0]   beat_index;

  logic         read_stage_valid;
  logic         read_stage_last;
  logic [4:0]   read_stage_id;
  logic [1:0]   read_stage_status;
  logic [8:0]   read_stage_tag;
  logic [7:0]   read_stage_beat;

  logic         data_valid;
  logic         data_last;
  logic [4:0]   data_id;
  logic [1:0]   data_status;
  logic [8:0]   data_tag;
  logic [7:0]   data_beat;
  logic [255:0] data_word;
  logic [31:0]  data_check;

  logic [255:0] corrected;
  logic [3:0]   single_error;
  logic [3:0]   double_error;

  logic         unused_b_push;
  logic [4:0]   unused_b_id;
  logic [1:0]   unused_b_resp;
  logic         unused_b_slot_return;

  // SEQUENCING
  niu_release_ctrl #(
    .SW        (10),
    .ID_W      (5),
    .R_CREDITS (R_QUEUE_DEPTH),
    .WRITE     (1'b0),
    .DEFER     (1'b1)
  ) u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_active      (port_active),
    .select_valid     (select_valid),
    .select_entry     (select_entry),
    .select_take      (select_take),
    .select_look      (select_look),
    .select_expect    (select_expect),
    .look_valid       (look_valid),
    .look_entry       (look_entry),
    .look_grant       (look_grant),
    .info_complete    (info_complete),
    .info_has_next    (info_has_next),
    .info_next        (info_next),
    .info_status      (info_status),
    .info_orphan      (info_orphan),
    .attr_id          (attr_id),
    .attr_len         (attr_len),
    .attr_first       (attr_first),
    .follow_entry     (follow_entry),
    .follow_complete  (follow_complete),
    .link_valid       (link_valid),
    .link_tail        (link_tail),
    .link_entry       (link_entry),
    .head_set_valid   (head_set_valid),
    .head_set_entry   (head_set_entry),
    .free_valid       (free_valid),
    .free_entry       (free_entry),
    .free_id          (free_id),
    .free_tail        (free_tail),
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .read_ready       (read_ready),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_id          (beat_id),
    .beat_status      (beat_status),
    .beat_tag         (beat_tag),
    .beat_index       (beat_index),
    .chunk_free_valid (chunk_free_valid),
    .chunk_free       (chunk_free),
    .r_credit         (r_credit),
    .b_push           (unused_b_push),
    .b_id             (unused_b_id),
    .b_resp           (unused_b_resp),
    .b_slot_return    (unused_b_slot_return)
  );

  // BUFFER READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      read_stage_last   <= beat_last;
      read_stage_id     <= beat_id;
      read_stage_status <= beat_status;
      read_stage_tag    <= beat_tag;
      read_stage_beat   <= beat_index;
    end
  end

  // DATA REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage_valid) begin
      data_last   <= read_stage_last;
      data_id     <= read_stage_id;
      data_status <= read_stage_status;
      data_tag    <= read_stage_tag;
      data_beat   <= read_stage_beat;
      data_word   <= read_data;
      data_check  <= read_check;
    end
  end

  // DECODE
  for (genvar lane = 0; lane < 4; lane++) begin : g_decode
    niu_secded_dec u_dec (
      .data         (data_word[lane * 64 +: 64]),
      .check        (data_check[lane * 8 +: 8]),
      .data_out     (corrected[lane * 64 +: 64]),
      .single_error (single_error[lane]),
      .double_error (double_error[lane])
    );
  end

  // PUSH
  // Every beat of a read carries the worst status of the read, unless the
  // beat itself is uncorrectable. The decoded beat goes straight into the R
  // queue, which registers it.
  assign r_push = data_valid;
  assign r_id   = data_id;
  assign r_data = corrected;
  assign r_resp = (double_error != '0) ? 2'b10 : ((data_status == 2'b01) ? 2'b00 : data_status);
  assign r_last = data_last;

  // ERROR COUNTING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corr   <= 1'b0;
      ecc_uncorr <= 1'b0;
    end else begin
      ecc_corr   <= data_valid && (single_error != '0) && (double_error == '0);
      ecc_uncorr <= data_valid && (double_error != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      ecc_tag  <= data_tag;
      ecc_beat <= data_beat;
    end
  end

endmodule
