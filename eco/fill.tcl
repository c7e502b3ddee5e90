read_db $::env(INPUT_DB)

# the flow's fill cells, in the order of its threshold list
set fill_masters {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
check_placement
write_db $::env(OUTPUT_DB)
