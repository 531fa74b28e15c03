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

# most clusters in the update and action columns, where a fix is most likely
spare_column update u_c u_m 8
spare_column action u_a0 u_a1 7
spare_column key u_k0 u_k1 5
spare_column port u_t "" 5
