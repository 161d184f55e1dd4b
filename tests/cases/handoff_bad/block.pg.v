module etsch_niu (clk_core,
    noc_rsp_tag,
    pa_rdata,
    ring_out_valid,
    VDD,
    VSS);
 input clk_core;
 input [3:0] noc_rsp_tag;
 output [1:0] pa_rdata;
 output ring_out_valid;
 inout VDD;
 inout VSS;

 BUFx2_ASAP7_75t_R output1 (.A(noc_rsp_tag[0]),
    .Y(ring_out_valid),
    .VDD(VDD),
    .VSS(VSS));
endmodule
