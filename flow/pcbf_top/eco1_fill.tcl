# Fill of ECO 1's final database, in a session of its own after the final report (ECO1_ODB,
# ECO1_DEF). In the ECO's own session the filler placer had not ended after 25 minutes; alone it
# fills the top in seconds. Fillers have no nets, so the final netlist and SPEF stand.

read_db $::env(ECO1_ODB)
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
  DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
global_connect
check_placement
write_db $::env(ECO1_ODB)

# The DEF for the GDS, without routing obstructions, as ORFS's final report writes it
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO1_DEF)
