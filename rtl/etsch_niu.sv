// Top level of Etsch-NIU, which bridges two ordered AXI4 slave ports to an unordered, credited NoC.
module etsch_niu #(
  parameter int TRACKER_ENTRIES = 416,
  parameter int NOC_CREDITS     = 16,
  localparam int UPPER = (TRACKER_ENTRIES > 384) ? TRACKER_ENTRIES - 384 : 1
) (
  // CLOCK, RESET AND TEST
  input  logic         clk_core,
  input  logic         div_rst_n,
  input  logic         rst_core_n,
  input  logic         rst_a_n,
  input  logic         rst_b_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // PORT A
  input  logic         pa_awvalid,
  output logic         pa_awready,
  input  logic [4:0]   pa_awid,
  input  logic [39:0]  pa_awaddr,
  input  logic [7:0]   pa_awlen,
  input  logic [2:0]   pa_awsize,
  input  logic [1:0]   pa_awburst,
  input  logic         pa_awlock,
  input  logic [3:0]   pa_awcache,
  input  logic [2:0]   pa_awprot,
  input  logic [3:0]   pa_awqos,
  input  logic         pa_wvalid,
  output logic         pa_wready,
  input  logic [255:0] pa_wdata,
  input  logic [31:0]  pa_wstrb,
  input  logic         pa_wlast,
  output logic         pa_bvalid,
  input  logic         pa_bready,
  output logic [4:0]   pa_bid,
  output logic [1:0]   pa_bresp,
  input  logic         pa_arvalid,
  output logic         pa_arready,
  input  logic [4:0]   pa_arid,
  input  logic [39:0]  pa_araddr,
  input  logic [7:0]   pa_arlen,
  input  logic [2:0]   pa_arsize,
  input  logic [1:0]   pa_arburst,
  input  logic         pa_arlock,
  input  logic [3:0]   pa_arcache,
  input  logic [2:0]   pa_arprot,
  input  logic [3:0]   pa_arqos,
  output logic         pa_rvalid,
  input  logic         pa_rready,
  output logic [4:0]   pa_rid,
  output logic [255:0] pa_rdata,
  output logic [1:0]   pa_rresp,
  output logic         pa_rlast,

  // PORT B
  input  logic         pb_awvalid,
  output logic         pb_awready,
  input  logic [3:0]   pb_awid,
  input  logic [39:0]  pb_awaddr,
  input  logic [7:0]   pb_awlen,
  input  logic [2:0]   pb_awsize,
  input  logic [1:0]   pb_awburst,
  input  logic         pb_awlock,
  input  logic [3:0]   pb_awcache,
  input  logic [2:0]   pb_awprot,
  input  logic [3:0]   pb_awqos,
  input  logic         pb_wvalid,
  output logic         pb_wready,
  input  logic [127:0] pb_wdata,
  input  logic [15:0]  pb_wstrb,
  input  logic         pb_wlast,
  output logic         pb_bvalid,
  input  logic         pb_bready,
  output logic [3:0]   pb_bid,
  output logic [1:0]   pb_bresp,
  input  logic         pb_arvalid,
  output logic         pb_arready,
  input  logic [3:0]   pb_arid,
  input  logic [39:0]  pb_araddr,
  input  logic [7:0]   pb_arlen,
  input  logic [2:0]   pb_arsize,
  input  logic [1:0]   pb_arburst,
  input  logic         pb_arlock,
  input  logic [3:0]   pb_arcache,
  input  logic [2:0]   pb_arprot,
  input  logic [3:0]   pb_arqos,
  output logic         pb_rvalid,
  input  logic         pb_rready,
  output logic [3:0]   pb_rid,
  output logic [127:0] pb_rdata,
  output logic [1:0]   pb_rresp,
  output logic         pb_rlast,

  // NOC REQUEST
  output logic         noc_req_valid,
  output logic [255:0] noc_req_flit,
  output logic [31:0]  noc_req_strb,
  output logic         noc_req_head,
  output logic         noc_req_tail,
  input  logic         noc_req_credit,

  // NOC RESPONSE
  input  logic         noc_rsp_valid,
  input  logic [8:0]   noc_rsp_tag,
  input  logic [7:0]   noc_rsp_beat,
  input  logic         noc_rsp_write,
  input  logic [1:0]   noc_rsp_status,
  input  logic [255:0] noc_rsp_data,

  // REGISTER RING
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic [5:0]   ring_node_id
);

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic clk_a;
  logic clk_b;
  logic ring_clk;
  logic core_rst_n;
  logic a_rst_n;
  logic b_rst_n;
  logic ring_rst_n;
  logic a_run_core;
  logic b_run_core;
  logic a_edge_core;
  logic b_edge_core;

  niu_clocks u_clocks (
    .clk_core    (clk_core),
    .clk_ring    (clk_ring),
    .div_rst_n   (div_rst_n),
    .rst_core_n  (rst_core_n),
    .rst_a_n     (rst_a_n),
    .rst_b_n     (rst_b_n),
    .rst_ring_n  (rst_ring_n),
    .test_mode   (test_mode),
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .ring_clk    (ring_clk),
    .core_rst_n  (core_rst_n),
    .a_rst_n     (a_rst_n),
    .b_rst_n     (b_rst_n),
    .ring_rst_n  (ring_rst_n),
    .a_run_core  (a_run_core),
    .b_run_core  (b_run_core),
    .a_edge_core (a_edge_core),
    .b_edge_core (b_edge_core)
  );

  // PORT A
  logic         a_active;
  logic         a_ar_valid;
  logic [4:0]   a_ar_id;
  logic [39:0]  a_ar_addr;
  logic [7:0]   a_ar_len;
  logic [2:0]   a_ar_size;
  logic [1:0]   a_ar_burst;
  logic         a_ar_lock;
  logic [3:0]   a_ar_cache;
  logic [2:0]   a_ar_prot;
  logic [3:0]   a_ar_qos;
  logic         a_ar_pop;
  logic         a_wp_valid;
  logic [4:0]   a_wp_id;
  logic [39:0]  a_wp_addr;
  logic [7:0]   a_wp_len;
  logic [2:0]   a_wp_size;
  logic [1:0]   a_wp_burst;
  logic         a_wp_lock;
  logic [3:0]   a_wp_cache;
  logic [2:0]   a_wp_prot;
  logic [3:0]   a_wp_qos;
  logic [4:0]   a_wp_index;
  logic [3:0]   a_wp_beats;
  logic         a_wp_first;
  logic         a_wp_grant;
  logic [255:0] a_wd_data;
  logic [31:0]  a_wd_strb;
  logic         a_wd_pop;
  logic         a_r_push;
  logic [4:0]   a_r_id;
  logic [255:0] a_r_data;
  logic [1:0]   a_r_resp;
  logic         a_r_last;
  logic         a_r_credit;
  logic         a_b_push;
  logic [4:0]   a_b_id;
  logic [1:0]   a_b_resp;
  logic         a_b_slot_free;

  niu_port_a #(
    .ID_W          (5),
    .DATA_W        (256),
    .R_QUEUE_DEPTH (8),
    .B_SLOTS       (32)
  ) u_port_a (
    .clk_core    (clk_core),
    .clk_port    (clk_a),
    .core_rst_n  (core_rst_n),
    .port_rst_n  (a_rst_n),
    .port_run    (a_run_core),
    .div_rst_n   (div_rst_n),
    .port_edge   (a_edge_core),
    .scan_en     (scan_en),
    .awvalid     (pa_awvalid),
    .awready     (pa_awready),
    .awid        (pa_awid),
    .awaddr      (pa_awaddr),
    .awlen       (pa_awlen),
    .awsize      (pa_awsize),
    .awburst     (pa_awburst),
    .awlock      (pa_awlock),
    .awcache     (pa_awcache),
    .awprot      (pa_awprot),
    .awqos       (pa_awqos),
    .wvalid      (pa_wvalid),
    .wready      (pa_wready),
    .wdata       (pa_wdata),
    .wstrb       (pa_wstrb),
    .wlast       (pa_wlast),
    .bvalid      (pa_bvalid),
    .bready      (pa_bready),
    .bid         (pa_bid),
    .bresp       (pa_bresp),
    .arvalid     (pa_arvalid),
    .arready     (pa_arready),
    .arid        (pa_arid),
    .araddr      (pa_araddr),
    .arlen       (pa_arlen),
    .arsize      (pa_arsize),
    .arburst     (pa_arburst),
    .arlock      (pa_arlock),
    .arcache     (pa_arcache),
    .arprot      (pa_arprot),
    .arqos       (pa_arqos),
    .rvalid      (pa_rvalid),
    .rready      (pa_rready),
    .rid         (pa_rid),
    .rdata       (pa_rdata),
    .rresp       (pa_rresp),
    .rlast       (pa_rlast),
    .port_active (a_active),
    .ar_valid    (a_ar_valid),
    .ar_id       (a_ar_id),
    .ar_addr     (a_ar_addr),
    .ar_len      (a_ar_len),
    .ar_size     (a_ar_size),
    .ar_burst    (a_ar_burst),
    .ar_lock     (a_ar_lock),
    .ar_cache    (a_ar_cache),
    .ar_prot     (a_ar_prot),
    .ar_qos      (a_ar_qos),
    .ar_pop      (a_ar_pop),
    .wp_valid    (a_wp_valid),
    .wp_id       (a_wp_id),
    .wp_addr     (a_wp_addr),
    .wp_len      (a_wp_len),
    .wp_size     (a_wp_size),
    .wp_burst    (a_wp_burst),
    .wp_lock     (a_wp_lock),
    .wp_cache    (a_wp_cache),
    .wp_prot     (a_wp_prot),
    .wp_qos      (a_wp_qos),
    .wp_index    (a_wp_index),
    .wp_beats    (a_wp_beats),
    .wp_first    (a_wp_first),
    .wp_last     (),
    .wp_grant    (a_wp_grant),
    .wd_data     (a_wd_data),
    .wd_strb     (a_wd_strb),
    .wd_pop      (a_wd_pop),
    .r_push      (a_r_push),
    .r_id        (a_r_id),
    .r_data      (a_r_data),
    .r_resp      (a_r_resp),
    .r_last      (a_r_last),
    .r_credit    (a_r_credit),
    .b_push      (a_b_push),
    .b_id        (a_b_id),
    .b_resp      (a_b_resp),
    .b_slot_free (a_b_slot_free)
  );

  // PORT B
  logic         b_active;
  logic         b_ar_valid;
  logic [3:0]   b_ar_id;
  logic [39:0]  b_ar_addr;
  logic [7:0]   b_ar_len;
  logic [2:0]   b_ar_size;
  logic [1:0]   b_ar_burst;
  logic         b_ar_lock;
  logic [3:0]   b_ar_cache;
  logic [2:0]   b_ar_prot;
  logic [3:0]   b_ar_qos;
  logic         b_ar_pop;
  logic         b_wp_valid;
  logic [3:0]   b_wp_id;
  logic [39:0]  b_wp_addr;
  logic [7:0]   b_wp_len;
  logic [2:0]   b_wp_size;
  logic [1:0]   b_wp_burst;
  logic         b_wp_lock;
  logic [3:0]   b_wp_cache;
  logic [2:0]   b_wp_prot;
  logic [3:0]   b_wp_qos;
  logic [4:0]   b_wp_index;
  logic [3:0]   b_wp_beats;
  logic         b_wp_first;
  logic         b_wp_grant;
  logic [127:0] b_wd_data;
  logic [15:0]  b_wd_strb;
  logic         b_wd_pop;
  logic         b_r_push;
  logic [3:0]   b_r_id;
  logic [127:0] b_r_data;
  logic [1:0]   b_r_resp;
  logic         b_r_last;
  logic         b_r_credit;
  logic         b_b_push;
  logic [3:0]   b_b_id;
  logic [1:0]   b_b_resp;
  logic         b_b_slot_free;

  niu_port_b #(
    .ID_W          (4),
    .DATA_W        (128),
    .R_QUEUE_DEPTH (16),
    .B_SLOTS       (16)
  ) u_port_b (
    .clk_core    (clk_core),
    .clk_port    (clk_b),
    .core_rst_n  (core_rst_n),
    .port_rst_n  (b_rst_n),
    .port_run    (b_run_core),
    .div_rst_n   (div_rst_n),
    .port_edge   (b_edge_core),
    .scan_en     (scan_en),
    .awvalid     (pb_awvalid),
    .awready     (pb_awready),
    .awid        (pb_awid),
    .awaddr      (pb_awaddr),
    .awlen       (pb_awlen),
    .awsize      (pb_awsize),
    .awburst     (pb_awburst),
    .awlock      (pb_awlock),
    .awcache     (pb_awcache),
    .awprot      (pb_awprot),
    .awqos       (pb_awqos),
    .wvalid      (pb_wvalid),
    .wready      (pb_wready),
    .wdata       (pb_wdata),
    .wstrb       (pb_wstrb),
    .wlast       (pb_wlast),
    .bvalid      (pb_bvalid),
    .bready      (pb_bready),
    .bid         (pb_bid),
    .bresp       (pb_bresp),
    .arvalid     (pb_arvalid),
    .arready     (pb_arready),
    .arid        (pb_arid),
    .araddr      (pb_araddr),
    .arlen       (pb_arlen),
    .arsize      (pb_arsize),
    .arburst     (pb_arburst),
    .arlock      (pb_arlock),
    .arcache     (pb_arcache),
    .arprot      (pb_arprot),
    .arqos       (pb_arqos),
    .rvalid      (pb_rvalid),
    .rready      (pb_rready),
    .rid         (pb_rid),
    .rdata       (pb_rdata),
    .rresp       (pb_rresp),
    .rlast       (pb_rlast),
    .port_active (b_active),
    .ar_valid    (b_ar_valid),
    .ar_id       (b_ar_id),
    .ar_addr     (b_ar_addr),
    .ar_len      (b_ar_len),
    .ar_size     (b_ar_size),
    .ar_burst    (b_ar_burst),
    .ar_lock     (b_ar_lock),
    .ar_cache    (b_ar_cache),
    .ar_prot     (b_ar_prot),
    .ar_qos      (b_ar_qos),
    .ar_pop      (b_ar_pop),
    .wp_valid    (b_wp_valid),
    .wp_id       (b_wp_id),
    .wp_addr     (b_wp_addr),
    .wp_len      (b_wp_len),
    .wp_size     (b_wp_size),
    .wp_burst    (b_wp_burst),
    .wp_lock     (b_wp_lock),
    .wp_cache    (b_wp_cache),
    .wp_prot     (b_wp_prot),
    .wp_qos      (b_wp_qos),
    .wp_index    (b_wp_index),
    .wp_beats    (b_wp_beats),
    .wp_first    (b_wp_first),
    .wp_last     (),
    .wp_grant    (b_wp_grant),
    .wd_data     (b_wd_data),
    .wd_strb     (b_wd_strb),
    .wd_pop      (b_wd_pop),
    .r_push      (b_r_push),
    .r_id        (b_r_id),
    .r_data      (b_r_data),
    .r_resp      (b_r_resp),
    .r_last      (b_r_last),
    .r_credit    (b_r_credit),
    .b_push      (b_b_push),
    .b_id        (b_b_id),
    .b_resp      (b_b_resp),
    .b_slot_free (b_b_slot_free)
  );

  // ADMISSION
  logic [TRACKER_ENTRIES-1:0] busy;
  logic                       quiet_window;
  logic                       a_b_slot_return;
  logic                       b_b_slot_return;
  logic                       a_chunk_free_valid;
  logic [8:0]                 a_chunk_free;
  logic                       b_chunk_free_valid;
  logic [6:0]                 b_chunk_free;
  logic [3:0]                 free_valid;
  logic [3:0][8:0]            free_entry;
  logic [3:0][4:0]            free_id;
  logic [3:0]                 free_tail;
  logic [8:0]                 entries_in_use;
  logic                       header_taken;
  logic                       data_busy;

  logic                       gr_valid;
  logic                       gr_new;
  logic                       gr_alloc;
  logic [8:0]                 gr_entry;
  logic                       gr_port;
  logic                       gr_write;
  logic [8:0]                 gr_chunk;
  logic [4:0]                 gr_id;
  logic [39:0]                gr_addr;
  logic [7:0]                 gr_len;
  logic [2:0]                 gr_size;
  logic [1:0]                 gr_burst;
  logic                       gr_lock;
  logic [3:0]                 gr_cache;
  logic [2:0]                 gr_prot;
  logic [3:0]                 gr_qos;
  logic [4:0]                 gr_index;
  logic [3:0]                 gr_beats;

  niu_admission #(
    .ENTRIES     (TRACKER_ENTRIES),
    .NOC_CREDITS (NOC_CREDITS)
  ) u_admission (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .quiet_window       (quiet_window),
    .a_active           (a_active),
    .a_ar_valid         (a_ar_valid),
    .a_ar_id            (a_ar_id),
    .a_ar_addr          (a_ar_addr),
    .a_ar_len           (a_ar_len),
    .a_ar_size          (a_ar_size),
    .a_ar_burst         (a_ar_burst),
    .a_ar_lock          (a_ar_lock),
    .a_ar_cache         (a_ar_cache),
    .a_ar_prot          (a_ar_prot),
    .a_ar_qos           (a_ar_qos),
    .a_ar_pop           (a_ar_pop),
    .a_wp_valid         (a_wp_valid),
    .a_wp_id            (a_wp_id),
    .a_wp_addr          (a_wp_addr),
    .a_wp_len           (a_wp_len),
    .a_wp_size          (a_wp_size),
    .a_wp_burst         (a_wp_burst),
    .a_wp_lock          (a_wp_lock),
    .a_wp_cache         (a_wp_cache),
    .a_wp_prot          (a_wp_prot),
    .a_wp_qos           (a_wp_qos),
    .a_wp_index         (a_wp_index),
    .a_wp_beats         (a_wp_beats),
    .a_wp_first         (a_wp_first),
    .a_wp_grant         (a_wp_grant),
    .a_b_slot_free      (a_b_slot_free),
    .a_b_slot_return    (a_b_slot_return),
    .a_chunk_free_valid (a_chunk_free_valid),
    .a_chunk_free       (a_chunk_free),
    .b_active           (b_active),
    .b_ar_valid         (b_ar_valid),
    .b_ar_id            (b_ar_id),
    .b_ar_addr          (b_ar_addr),
    .b_ar_len           (b_ar_len),
    .b_ar_size          (b_ar_size),
    .b_ar_burst         (b_ar_burst),
    .b_ar_lock          (b_ar_lock),
    .b_ar_cache         (b_ar_cache),
    .b_ar_prot          (b_ar_prot),
    .b_ar_qos           (b_ar_qos),
    .b_ar_pop           (b_ar_pop),
    .b_wp_valid         (b_wp_valid),
    .b_wp_id            (b_wp_id),
    .b_wp_addr          (b_wp_addr),
    .b_wp_len           (b_wp_len),
    .b_wp_size          (b_wp_size),
    .b_wp_burst         (b_wp_burst),
    .b_wp_lock          (b_wp_lock),
    .b_wp_cache         (b_wp_cache),
    .b_wp_prot          (b_wp_prot),
    .b_wp_qos           (b_wp_qos),
    .b_wp_index         (b_wp_index),
    .b_wp_beats         (b_wp_beats),
    .b_wp_first         (b_wp_first),
    .b_wp_grant         (b_wp_grant),
    .b_b_slot_free      (b_b_slot_free),
    .b_b_slot_return    (b_b_slot_return),
    .b_chunk_free_valid (b_chunk_free_valid),
    .b_chunk_free       (b_chunk_free),
    .busy               (busy),
    .entry_free_valid   (free_valid),
    .entries_in_use     (entries_in_use),
    .noc_req_credit     (noc_req_credit),
    .header_taken       (header_taken),
    .data_busy          (data_busy),
    .gr_valid           (gr_valid),
    .gr_new             (gr_new),
    .gr_alloc           (gr_alloc),
    .gr_entry           (gr_entry),
    .gr_port            (gr_port),
    .gr_write           (gr_write),
    .gr_chunk           (gr_chunk),
    .gr_id              (gr_id),
    .gr_addr            (gr_addr),
    .gr_len             (gr_len),
    .gr_size            (gr_size),
    .gr_burst           (gr_burst),
    .gr_lock            (gr_lock),
    .gr_cache           (gr_cache),
    .gr_prot            (gr_prot),
    .gr_qos             (gr_qos),
    .gr_index           (gr_index),
    .gr_beats           (gr_beats)
  );

  // PACKETIZER
  niu_packetizer u_packetizer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .node_id       (ring_node_id),
    .gr_valid      (gr_valid),
    .gr_entry      (gr_entry),
    .gr_port       (gr_port),
    .gr_write      (gr_write),
    .gr_id         (gr_id),
    .gr_addr       (gr_addr),
    .gr_len        (gr_len),
    .gr_size       (gr_size),
    .gr_burst      (gr_burst),
    .gr_lock       (gr_lock),
    .gr_cache      (gr_cache),
    .gr_prot       (gr_prot),
    .gr_qos        (gr_qos),
    .gr_index      (gr_index),
    .gr_beats      (gr_beats),
    .header_taken  (header_taken),
    .data_busy     (data_busy),
    .a_wd_data     (a_wd_data),
    .a_wd_strb     (a_wd_strb),
    .a_wd_pop      (a_wd_pop),
    .b_wd_data     (b_wd_data),
    .b_wd_strb     (b_wd_strb),
    .b_wd_pop      (b_wd_pop),
    .noc_req_valid (noc_req_valid),
    .noc_req_flit  (noc_req_flit),
    .noc_req_strb  (noc_req_strb),
    .noc_req_head  (noc_req_head),
    .noc_req_tail  (noc_req_tail)
  );

  // TRACKER
  logic                link_valid;
  logic [8:0]          link_tail;
  logic [8:0]          link_entry;
  logic [8:0]          lookup_tag;
  logic                lookup_busy;
  logic                lookup_complete;
  logic                lookup_port;
  logic                lookup_write;
  logic [7:0]          lookup_left;
  logic [8:0]          lookup_first;
  logic [1:0]          lookup_status;
  logic                commit_valid;
  logic [8:0]          commit_tag;
  logic [7:0]          commit_left;
  logic [1:0]          commit_status;
  logic                commit_complete;
  logic [3:0]          select_valid;
  logic [3:0][8:0]     select_entry;
  logic                early_valid;
  logic [8:0]          early_entry;
  logic [3:0]          select_take;
  logic [3:0]          select_look;
  logic [3:0]          select_expect;
  logic [8:0]          info_entry;
  logic                info_complete;
  logic                info_has_next;
  logic [8:0]          info_next;
  logic [1:0]          info_status;
  logic                info_orphan;
  logic [UPPER-1:0][8:0] upper_first;
  logic [3:0]          look_valid;
  logic [3:0]          look_request;
  logic [3:0][8:0]     look_entry;
  logic [3:0]          look_pick;
  logic [8:0]          look_pick_entry;
  logic [3:0]          look_grant;
  logic                write_turn;       // a write goes before a port B read
  logic                write_b_turn;     // port B's write goes before port A's
  logic                read_meets_write;
  logic                writes_meet;
  logic [4:0]          attr_id;
  logic [7:0]          attr_len;
  logic [8:0]          attr_first;
  logic [3:0][8:0]     follow_entry;
  logic [3:0]          follow_complete;
  logic [3:0]          head_set_valid;
  logic [3:0][8:0]     head_set_entry;

  // LOOKUP ARBITRATION
  // The four release engines share the entry lookup and the attribute read.
  // Port A reads go first for their latency. Where a write meets a
  // port B read, the two take turns, so neither can hold the other off, and
  // the two ports' writes take turns in the same way. Both turns change only
  // where their requests meet. The winner and its entry are registered, and
  // the lookup is made in the next cycle.
  assign look_request = look_valid;
  assign read_meets_write = !look_request[0] && look_request[2] && (look_request[1] || look_request[3]);
  assign writes_meet = !look_request[0] && look_request[1] && look_request[3];

  always_comb begin
    look_pick = '0;
    if (look_request[0]) begin
      look_pick[0] = 1'b1;
    end else if (look_request[2] && !(write_turn && read_meets_write)) begin
      look_pick[2] = 1'b1;
    end else if (look_request[1] && !(write_b_turn && look_request[3])) begin
      look_pick[1] = 1'b1;
    end else if (look_request[3]) begin
      look_pick[3] = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_turn   <= 1'b0;
      write_b_turn <= 1'b0;
      look_grant   <= '0;
    end else begin
      look_grant <= look_pick;
      if (read_meets_write) begin
        write_turn <= !write_turn;
      end
      if (writes_meet && !look_pick[2]) begin
        write_b_turn <= !write_b_turn;
      end
    end
  end

  always_comb begin
    look_pick_entry = look_entry[0];
    for (int engine = 3; engine >= 1; engine--) begin
      if (look_pick[engine]) begin
        look_pick_entry = look_entry[engine];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    info_entry <= look_pick_entry;
  end

  niu_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .port_active     ({b_active, a_active}),
    .alloc_valid     (gr_new && gr_alloc),
    .alloc_entry     (gr_entry),
    .alloc_port      (gr_port),
    .alloc_write     (gr_write),
    .alloc_id        (gr_id),
    .alloc_left      (gr_write ? {3'd0, gr_len[7:3]} : gr_len),
    .alloc_first     (gr_chunk),
    .busy            (busy),
    .link_valid      (link_valid),
    .link_tail       (link_tail),
    .link_entry      (link_entry),
    .lookup_tag      (lookup_tag),
    .lookup_busy     (lookup_busy),
    .lookup_complete (lookup_complete),
    .lookup_port     (lookup_port),
    .lookup_write    (lookup_write),
    .lookup_left     (lookup_left),
    .lookup_first    (lookup_first),
    .lookup_status   (lookup_status),
    .commit_valid    (commit_valid),
    .commit_tag      (commit_tag),
    .commit_left     (commit_left),
    .commit_status   (commit_status),
    .commit_complete (commit_complete),
    .select_valid    (select_valid),
    .select_entry    (select_entry),
    .select_take     (select_take),
    .select_look     (select_look),
    .select_expect   (select_expect),
    .early_valid     (early_valid),
    .early_entry     (early_entry),
    .info_entry      (info_entry),
    .info_complete   (info_complete),
    .info_has_next   (info_has_next),
    .info_next       (info_next),
    .info_status     (info_status),
    .info_orphan     (info_orphan),
    .upper_first     (upper_first),
    .follow_entry    (follow_entry),
    .follow_complete (follow_complete),
    .head_set_valid  (head_set_valid),
    .head_set_entry  (head_set_entry),
    .free_valid      (free_valid),
    .free_entry      (free_entry),
    .free_id         (free_id),
    .free_tail       (free_tail)
  );

  // ATTRIBUTES
  niu_tracker_ram #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_attributes (
    .clk         (clk_core),
    .write_valid (gr_new && gr_alloc),
    .write_entry (gr_entry),
    .write_id    (gr_id),
    .write_len   (gr_len),
    .write_first (gr_chunk),
    .read_valid  (look_grant != '0),
    .read_entry  (info_entry),
    .read_id     (attr_id),
    .read_len    (attr_len),
    .read_first  (attr_first),
    .upper_first (upper_first)
  );

  // RESPONSE INGRESS
  logic         a_write_valid;
  logic [9:0]   a_write_slot;
  logic [255:0] a_write_data;
  logic [31:0]  a_write_check;
  logic         b_write_valid;
  logic [7:0]   b_write_slot;
  logic [127:0] b_write_data;
  logic [15:0]  b_write_check;
  logic [1:0]   b_write_status;
  logic         rsp_dropped;
  logic         rsp_unexpected;
  logic         inject_a_single;
  logic         inject_a_double;
  logic         inject_b_single;
  logic         inject_b_double;
  logic         inject_a_done;
  logic         inject_b_done;

  niu_rsp_ingress u_ingress (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .noc_rsp_valid      (noc_rsp_valid),
    .noc_rsp_tag        (noc_rsp_tag),
    .noc_rsp_beat       (noc_rsp_beat),
    .noc_rsp_write      (noc_rsp_write),
    .noc_rsp_status     (noc_rsp_status),
    .noc_rsp_data       (noc_rsp_data),
    .lookup_tag         (lookup_tag),
    .lookup_busy        (lookup_busy),
    .lookup_complete    (lookup_complete),
    .lookup_port        (lookup_port),
    .lookup_write       (lookup_write),
    .lookup_left        (lookup_left),
    .lookup_first       (lookup_first),
    .lookup_status      (lookup_status),
    .commit_valid       (commit_valid),
    .commit_tag         (commit_tag),
    .commit_left        (commit_left),
    .commit_status      (commit_status),
    .commit_complete    (commit_complete),
    .a_write_valid      (a_write_valid),
    .a_write_slot       (a_write_slot),
    .a_write_data       (a_write_data),
    .a_write_check      (a_write_check),
    .b_write_valid      (b_write_valid),
    .b_write_slot       (b_write_slot),
    .b_write_data       (b_write_data),
    .b_write_check      (b_write_check),
    .b_write_status     (b_write_status),
    .quiet_window       (quiet_window),
    .rsp_dropped        (rsp_dropped),
    .rsp_unexpected     (rsp_unexpected),
    .inject_a_single    (inject_a_single),
    .inject_a_double    (inject_a_double),
    .inject_b_single    (inject_b_single),
    .inject_b_double    (inject_b_double),
    .inject_a_done      (inject_a_done),
    .inject_b_done      (inject_b_done)
  );

  // RESPONSE BUFFERS
  logic         a_read_valid;
  logic [9:0]   a_read_slot;
  logic         a_read_ready;
  logic [255:0] a_read_data;
  logic [31:0]  a_read_check;
  logic         b_read_valid;
  logic [7:0]   b_read_slot;
  logic         b_read_ready;
  logic [127:0] b_read_data;
  logic [15:0]  b_read_check;
  logic [1:0]   b_read_status;

  niu_rsp_buffer_a u_buffer_a (
    .clk         (clk_core),
    .write_valid (a_write_valid),
    .write_slot  (a_write_slot),
    .write_data  (a_write_data),
    .write_check (a_write_check),
    .read_valid  (a_read_valid),
    .read_slot   (a_read_slot),
    .read_ready  (a_read_ready),
    .read_data   (a_read_data),
    .read_check  (a_read_check)
  );

  niu_rsp_buffer_b u_buffer_b (
    .clk          (clk_core),
    .write_valid  (b_write_valid),
    .write_slot   (b_write_slot),
    .write_data   (b_write_data),
    .write_check  (b_write_check),
    .write_status (b_write_status),
    .read_valid   (b_read_valid),
    .read_slot    (b_read_slot),
    .read_ready   (b_read_ready),
    .read_data    (b_read_data),
    .read_check   (b_read_check),
    .read_status  (b_read_status)
  );

  // RELEASE
  logic       a_ecc_corr;
  logic       a_ecc_uncorr;
  logic [8:0] a_ecc_tag;
  logic [7:0] a_ecc_beat;
  logic       b_ecc_corr;
  logic       b_ecc_uncorr;
  logic [8:0] b_ecc_tag;
  logic [7:0] b_ecc_beat;

  niu_release_a #(
    .R_QUEUE_DEPTH (8)
  ) u_release_a (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .port_active      (a_active),
    .select_valid     (early_valid),
    .select_entry     (early_entry),
    .select_take      (select_take[0]),
    .select_look      (select_look[0]),
    .select_expect    (select_expect[0]),
    .look_valid       (look_valid[0]),
    .look_entry       (look_entry[0]),
    .look_grant       (look_grant[0]),
    .info_complete    (info_complete),
    .info_has_next    (info_has_next),
    .info_next        (info_next),
    .info_status      (info_status),
    .info_orphan      (info_orphan),
    .attr_id          (attr_id),
    .attr_len         (attr_len),
    .attr_first       (attr_first),
    .follow_entry     (follow_entry[0]),
    .follow_complete  (follow_complete[0]),
    .link_valid       (link_valid),
    .link_tail        (link_tail),
    .link_entry       (link_entry),
    .head_set_valid   (head_set_valid[0]),
    .head_set_entry   (head_set_entry[0]),
    .free_valid       (free_valid[0]),
    .free_entry       (free_entry[0]),
    .free_id          (free_id[0]),
    .free_tail        (free_tail[0]),
    .read_valid       (a_read_valid),
    .read_slot        (a_read_slot),
    .read_ready       (a_read_ready),
    .read_data        (a_read_data),
    .read_check       (a_read_check),
    .chunk_free_valid (a_chunk_free_valid),
    .chunk_free       (a_chunk_free),
    .r_push           (a_r_push),
    .r_id             (a_r_id),
    .r_data           (a_r_data),
    .r_resp           (a_r_resp),
    .r_last           (a_r_last),
    .r_credit         (a_r_credit),
    .ecc_corr         (a_ecc_corr),
    .ecc_uncorr       (a_ecc_uncorr),
    .ecc_tag          (a_ecc_tag),
    .ecc_beat         (a_ecc_beat)
  );

  niu_release_b #(
    .R_QUEUE_DEPTH (16)
  ) u_release_b (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .port_active      (b_active),
    .select_valid     (select_valid[2]),
    .select_entry     (select_entry[2]),
    .select_take      (select_take[2]),
    .select_look      (select_look[2]),
    .select_expect    (select_expect[2]),
    .look_valid       (look_valid[2]),
    .look_entry       (look_entry[2]),
    .look_grant       (look_grant[2]),
    .info_complete    (info_complete),
    .info_has_next    (info_has_next),
    .info_next        (info_next),
    .info_status      (info_status),
    .info_orphan      (info_orphan),
    .attr_id          (attr_id),
    .attr_len         (attr_len),
    .attr_first       (attr_first),
    .follow_entry     (follow_entry[2]),
    .follow_complete  (follow_complete[2]),
    .link_valid       (link_valid),
    .link_tail        (link_tail),
    .link_entry       (link_entry),
    .head_set_valid   (head_set_valid[2]),
    .head_set_entry   (head_set_entry[2]),
    .free_valid       (free_valid[2]),
    .free_entry       (free_entry[2]),
    .free_id          (free_id[2]),
    .free_tail        (free_tail[2]),
    .read_valid       (b_read_valid),
    .read_slot        (b_read_slot),
    .read_ready       (b_read_ready),
    .read_data        (b_read_data),
    .read_check       (b_read_check),
    .read_status      (b_read_status),
    .chunk_free_valid (b_chunk_free_valid),
    .chunk_free       (b_chunk_free),
    .r_push           (b_r_push),
    .r_id             (b_r_id),
    .r_data           (b_r_data),
    .r_resp           (b_r_resp),
    .r_last           (b_r_last),
    .r_credit         (b_r_credit),
    .ecc_corr         (b_ecc_corr),
    .ecc_uncorr       (b_ecc_uncorr),
    .ecc_tag          (b_ecc_tag),
    .ecc_beat         (b_ecc_beat)
  );

  // WRITE RELEASE
  // Writes are released apart from reads, so a B response never waits
  // behind a read that the master stalls on R.
  logic            a_unused_read_valid;
  logic [9:0]      a_unused_read_slot;
  logic            a_unused_beat_valid;
  logic            a_unused_beat_last;
  logic [4:0]      a_unused_beat_id;
  logic [1:0]      a_unused_beat_status;
  logic [8:0]      a_unused_beat_tag;
  logic [7:0]      a_unused_beat_index;
  logic            a_unused_chunk_free_valid;
  logic [8:0]      a_unused_chunk_free;

  niu_release_ctrl #(
    .SW        (10),
    .ID_W      (5),
    .R_CREDITS (1),
    .WRITE     (1'b1)
  ) u_release_a_write (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .port_active      (a_active),
    .select_valid     (select_valid[1]),
    .select_entry     (select_entry[1]),
    .select_take      (select_take[1]),
    .select_look      (select_look[1]),
    .select_expect    (select_expect[1]),
    .look_valid       (look_valid[1]),
    .look_entry       (look_entry[1]),
    .look_grant       (look_grant[1]),
    .info_complete    (info_complete),
    .info_has_next    (info_has_next),
    .info_next        (info_next),
    .info_status      (info_status),
    .info_orphan      (info_orphan),
    .attr_id          (attr_id),
    .attr_len         (attr_len),
    .attr_first       (attr_first),
    .follow_entry     (follow_entry[1]),
    .follow_complete  (follow_complete[1]),
    .link_valid       (link_valid),
    .link_tail        (link_tail),
    .link_entry       (link_entry),
    .head_set_valid   (head_set_valid[1]),
    .head_set_entry   (head_set_entry[1]),
    .free_valid       (free_valid[1]),
    .free_entry       (free_entry[1]),
    .free_id          (free_id[1]),
    .free_tail        (free_tail[1]),
    .read_valid       (a_unused_read_valid),
    .read_slot        (a_unused_read_slot),
    .read_ready       (1'b0),
    .beat_valid       (a_unused_beat_valid),
    .beat_last        (a_unused_beat_last),
    .beat_id          (a_unused_beat_id),
    .beat_status      (a_unused_beat_status),
    .beat_tag         (a_unused_beat_tag),
    .beat_index       (a_unused_beat_index),
    .chunk_free_valid (a_unused_chunk_free_valid),
    .chunk_free       (a_unused_chunk_free),
    .r_credit         (1'b0),
    .b_push           (a_b_push),
    .b_id             (a_b_id),
    .b_resp           (a_b_resp),
    .b_slot_return    (a_b_slot_return)
  );

  logic            b_unused_read_valid;
  logic [7:0]      b_unused_read_slot;
  logic            b_unused_beat_valid;
  logic            b_unused_beat_last;
  logic [3:0]      b_unused_beat_id;
  logic [1:0]      b_unused_beat_status;
  logic [8:0]      b_unused_beat_tag;
  logic [7:0]      b_unused_beat_index;
  logic            b_unused_chunk_free_valid;
  logic [6:0]      b_unused_chunk_free;

  niu_release_ctrl #(
    .SW        (8),
    .ID_W      (4),
    .R_CREDITS (1),
    .WRITE     (1'b1)
  ) u_release_b_write (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .port_active      (b_active),
    .select_valid     (select_valid[3]),
    .select_entry     (select_entry[3]),
    .select_take      (select_take[3]),
    .select_look      (select_look[3]),
    .select_expect    (select_expect[3]),
    .look_valid       (look_valid[3]),
    .look_entry       (look_entry[3]),
    .look_grant       (look_grant[3]),
    .info_complete    (info_complete),
    .info_has_next    (info_has_next),
    .info_next        (info_next),
    .info_status      (info_status),
    .info_orphan      (info_orphan),
    .attr_id          (attr_id),
    .attr_len         (attr_len),
    .attr_first       (attr_first),
    .follow_entry     (follow_entry[3]),
    .follow_complete  (follow_complete[3]),
    .link_valid       (link_valid),
    .link_tail        (link_tail),
    .link_entry       (link_entry),
    .head_set_valid   (head_set_valid[3]),
    .head_set_entry   (head_set_entry[3]),
    .free_valid       (free_valid[3]),
    .free_entry       (free_entry[3]),
    .free_id          (free_id[3]),
    .free_tail        (free_tail[3]),
    .read_valid       (b_unused_read_valid),
    .read_slot        (b_unused_read_slot),
    .read_ready       (1'b0),
    .beat_valid       (b_unused_beat_valid),
    .beat_last        (b_unused_beat_last),
    .beat_id          (b_unused_beat_id),
    .beat_status      (b_unused_beat_status),
    .beat_tag         (b_unused_beat_tag),
    .beat_index       (b_unused_beat_index),
    .chunk_free_valid (b_unused_chunk_free_valid),
    .chunk_free       (b_unused_chunk_free),
    .r_credit         (1'b0),
    .b_push           (b_b_push),
    .b_id             (b_b_id),
    .b_resp           (b_b_resp),
    .b_slot_return    (b_b_slot_return)
  );

  // REGISTERS
  logic        access_req;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        a_ecc_event;

  niu_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .node_id        (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata)
  );

  // Port A's error is logged when both ports report one in the same cycle.
  assign a_ecc_event = a_ecc_corr || a_ecc_uncorr;

  niu_regs #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_regs (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .access_req      (access_req),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
    .ecc_corr_a      (a_ecc_corr),
    .ecc_uncorr_a    (a_ecc_uncorr),
    .ecc_corr_b      (b_ecc_corr),
    .ecc_uncorr_b    (b_ecc_uncorr),
    .ecc_err_tag     (a_ecc_event ? a_ecc_tag : b_ecc_tag),
    .ecc_err_beat    (a_ecc_event ? a_ecc_beat : b_ecc_beat),
    .rsp_dropped     (rsp_dropped),
    .rsp_unexpected  (rsp_unexpected),
    .entries_in_use  (entries_in_use),
    .quiet_window    (quiet_window),
    .port_a_active   (a_active),
    .port_b_active   (b_active),
    .inject_a_single (inject_a_single),
    .inject_a_double (inject_a_double),
    .inject_b_single (inject_b_single),
    .inject_b_double (inject_b_double),
    .inject_a_done   (inject_a_done),
    .inject_b_done   (inject_b_done),
    .node_id         (ring_node_id)
  );

endmodule
