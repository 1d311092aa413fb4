set from_db $::env(FLOW_DIR)/7_final.odb
source flow/setup.tcl
set handoff $::env(HANDOFF_DIR)

# abstract; its obstructions are laid anew from the keep-out and the reserved tracks
write_abstract_lef $handoff/xcm_abstract.lef

# netlist and constraints as signed off
write_verilog $handoff/xcm.v
