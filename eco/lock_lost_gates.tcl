# Revision 0x7B05 of pcs_port as a gate list on release 1.4's own nets, for
# the spare cells (eco/spare_eco.tcl). Equivalence of the final netlist with
# the synthesized patch (eco/rtl.patch) checks it.
#
# lock_lost is set by a nonzero lock_loss_step, held until a read of STATUS,
# and cleared by the port reset. rsp_rdata[11] takes lock_lost on a read of
# STATUS, after the old cone's own read and reset gating.
#
# Release 1.4's nets used here, found by simulation of its netlist:
#   u_port_regs/_206_       req_valid & !req_write & !rst
#   u_port_regs/_252_       req_addr[7:2] == 0
#   u_port_regs/_296_       req_addr[1] & !req_addr[0]
#   u_port_regs/_095_       old next state of rsp_rdata[11]
#   u_port_regs/net2217     rst, buffered beside the register block
#   lock_loss_step[1:0]     the two lanes' loss count, ahead of the hold
# The spare flop's QN is !lock_lost, written @QN below.

set eco_flop {
  name lock_lost
  d eco_lock_lost_d
  near {u_port_regs/rsp_rdata\[11\]$_SDFF_PP0_}
}

# name type output {pin net ...}, mapped in this order: the gates beside the
# two registers first, the lock loss gate, which joins the lanes' nets, last
set eco_gates {
  {rdata_11_old_n   inv  eco_rdata_11_old_n     {A u_port_regs/_095_}}
  {rdata_11         oai  eco_rdata_11_d         {A1 @QN A2 eco_status_read_n B eco_rdata_11_old_n}}
  {lock_d           nor  eco_lock_lost_d        {A u_port_regs/net2217 B eco_lock_next_n}}
  {status_address   nand eco_status_address_n   {A u_port_regs/_252_ B u_port_regs/_296_}}
  {read_n           inv  eco_read_n             {A u_port_regs/_206_}}
  {status_read      nor  eco_status_read        {A eco_status_address_n B eco_read_n}}
  {status_read_n    inv  eco_status_read_n      {A eco_status_read}}
  {lock_next_n      inv  eco_lock_next_n        {A eco_lock_next}}
  {lock_next        oai  eco_lock_next          {A1 @QN A2 eco_status_read B eco_no_loss}}
  {no_loss          nor  eco_no_loss            {A lock_loss_step[0] B lock_loss_step[1]}}
}

# Pins cut from their old net and joined to a net of the patch
set eco_cuts {
  {u_port_regs/rsp_rdata\[11\]$_SDFF_PP0_ D eco_rdata_11_d}
}

# Revision straps to move: ID bit 0 for 0x7B05
set eco_strap_bits {0}
