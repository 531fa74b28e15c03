# RVT, the threshold that synthesis maps to, so that a patch mapped from
# changed RTL lands on the spares cell for cell. An AOI22 and an inverter
# make the mux that the kit lacks. The flop is a scan flop and goes on a
# chain, so a register that a fix adds is covered by the shift test.
set spare_mix {
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 3
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
}

# an even grid over the logic between the stacks
spare_grid grid 8 8

# four more in each of the parse, edit and output units
spare_unit parse {u_parse.*}
spare_unit edit {u_back.u_edit.*}
spare_unit output {u_back.u_output.*}
