source flow/common.tcl
open_stage 7_place

# The lane's list with one register renamed, as a new synthesis could leave it
set renamed [lreplace $crossing_holds 0 0 {output_side.read_held_n_at_write_q[0]$_DFF_P_/D}]
check_crossing_pins $renamed
