// Port A unit, the 256-bit AXI4 slave on clk_a.
module niu_port_a #(
  parameter int ID_W          = 5,
  parameter int DATA_W        = 256,
  parameter int R_QUEUE_DEPTH = 8,
  parameter int B_SLOTS       = 32,
  localparam int STRB_W = DATA_W / 8
) (
  input  logic              clk_core,
  input  logic              clk_port,
  input  logic              core_rst_n,
  input  logic              port_rst_n,      // synchronized to clk_port
  input  logic              port_run,        // core copy of the port, core and divider resets
  input  logic              div_rst_n,       // divider reset pin, synchronous to clk_core
  input  logic              port_edge,       // this core cycle ends on a clk_port edge
  input  logic              scan_en,

  // AXI write address
  input  logic              awvalid,
  output logic              awready,
  input  logic [ID_W-1:0]   awid,
  input  logic [39:0]       awaddr,
  input  logic [7:0]        awlen,
  input  logic [2:0]        awsize,
  input  logic [1:0]        awburst,
  input  logic              awlock,
  input  logic [3:0]        awcache,
  input  logic [2:0]        awprot,
  input  logic [3:0]        awqos,

  // AXI write data
  input  logic              wvalid,
  output logic              wready,
  input  logic [DATA_W-1:0] wdata,
  input  logic [STRB_W-1:0] wstrb,
  input  logic              wlast,

  // AXI write response
  output logic              bvalid,
  input  logic              bready,
  output logic [ID_W-1:0]   bid,
  output logic [1:0]        bresp,

  // AXI read address
  input  logic              arvalid,
  output logic              arready,
  input  logic [ID_W-1:0]   arid,
  input  logic [39:0]       araddr,
  input  logic [7:0]        arlen,
  input  logic [2:0]        arsize,
  input  logic [1:0]        arburst,
  input  logic              arlock,
  input  logic [3:0]        arcache,
  input  logic [2:0]        arprot,
  input  logic [3:0]        arqos,

  // AXI read data
  output logic              rvalid,
  input  logic              rready,
  output logic [ID_W-1:0]   rid,
  output logic [DATA_W-1:0] rdata,
  output logic [1:0]        rresp,
  output logic              rlast,

  // CORE SIDE
  output logic              port_active,

  output logic              ar_valid,
  output logic [ID_W-1:0]   ar_id,
  output logic [39:0]       ar_addr,
  output logic [7:0]        ar_len,
  output logic [2:0]        ar_size,
  output logic [1:0]        ar_burst,
  output logic              ar_lock,
  output logic [3:0]        ar_cache,
  output logic [2:0]        ar_prot,
  output logic [3:0]        ar_qos,
  input  logic              ar_pop,

  output logic              wp_valid,
  output logic [ID_W-1:0]   wp_id,
  output logic [39:0]       wp_addr,
  output logic [7:0]        wp_len,
  output logic [2:0]        wp_size,
  output logic [1:0]        wp_burst,
  output logic              wp_lock,
  output logic [3:0]        wp_cache,
  output logic [2:0]        wp_prot,
  output logic [3:0]        wp_qos,
  output logic [4:0]        wp_index,
  output logic [3:0]        wp_beats,
  output logic              wp_first,
  output logic              wp_last,
  input  logic              wp_grant,

  output logic [DATA_W-1:0] wd_data,
  output logic [STRB_W-1:0] wd_strb,
  input  logic              wd_pop,

  input  logic              r_push,
  input  logic [ID_W-1:0]   r_id,
  input  logic [DATA_W-1:0] r_data,
  input  logic [1:0]        r_resp,
  input  logic              r_last,
  output logic              r_credit,

  input  logic              b_push,
  input  logic [ID_W-1:0]   b_id,
  input  logic [1:0]        b_resp,
  output logic              b_slot_free
);

  niu_port_unit #(
    .ID_W          (ID_W),
    .DATA_W        (DATA_W),
    .R_QUEUE_DEPTH (R_QUEUE_DEPTH),
    .B_SLOTS       (B_SLOTS)
  ) u_unit (
    .*
  );

endmodule
