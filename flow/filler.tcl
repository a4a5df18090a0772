# Filler
# Decap first, where it fits, then plain filler. Both go in before detailed
# routing so that the router sees their shapes. Each Vt flavour's rows take
# filler of the same implant.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
