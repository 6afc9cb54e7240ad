# ============================================================================
# scan.tcl : hazel_atc flops swapped for scan flops
# ============================================================================
source [file dirname [info script]]/setup.tcl

# Flops kept off the chains: the reset synchronizers, whose asynchronous-reset
# flop has no scan twin, and the first stage of each data synchronizer in the
# APB bridge, which must see nothing but the foreign signal
set scan_exemptions {
  u_*reset*.stage*            DFFASRHQN*
  u_apb_regs.u_*_sync.stage1* DFFHQN*
}
swap_scan_flops $scan_exemptions

save_stage 1_scan
