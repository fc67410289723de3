# Detailed routing and fill of an ECO's database, in a session of its own
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(ECO_DB_IN)

detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 14 -verbose 1

# Fill
set fillers {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies {VDD VSS}
write_db $::env(ECO_DB_OUT)
