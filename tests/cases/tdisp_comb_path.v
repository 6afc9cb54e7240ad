// ============================================================================
// tdisp_comb_path.v : bad netlist, TDISP input straight to a response
// ============================================================================

module hazel_atc (tdisp_valid, tdisp_state, dma0_rsp_status, dma1_rsp_ppn);
  input        tdisp_valid;
  input  [1:0] tdisp_state;
  output       dma0_rsp_status;
  output       dma1_rsp_ppn;

  BUFx2_ASAP7_75t_R u_leak (.A(tdisp_valid), .Y(dma0_rsp_status));
  TIELOx1_ASAP7_75t_R u_tie (.L(dma1_rsp_ppn));
endmodule
